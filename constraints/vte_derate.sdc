# ==========================================================================
# vte_derate.sdc
# On-chip variation derates for every level and mode
# ==========================================================================

# ----------------------------------------------------------------- cells --
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------- macros --
# The SRAM views are typical only, so the macros take 10% each way in place
# of the 5% that the slow and fast corners of the cells already carry.
foreach sram {fakeram_256x128 fakeram7_128x64} {
  set cells [get_lib_cells -quiet */$sram]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late  1.10 $cells
  }
}
