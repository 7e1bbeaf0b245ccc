# ==========================================================================
# synth.tcl
# Synthesis script for either level
# ==========================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- library --
# The first file sets the time unit, so the cells come ahead of the macros.
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
# Each tied output gets its own tie cell, so the scan outputs that the
# RTL ties low can be taken over by the chains.
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------- design --
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Registers pair by name with the RTL for the sign-off checks, and every
# register holds its own value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off helper for port budgets.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------ build --
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ---------------------------------------------------------------- reports --
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# ------------------------------------------------------------- cell count --
set results [open $out_dir/results.rpt]
set figures [dict create]
foreach line [split [read $results] \n] {
  if {[regexp {^(cells|registers|area) ([0-9.]+)$} $line -> name value]} {
    dict set figures $name $value
  }
}
close $results
set count [open $out_dir/cell_count.txt w]
puts $count [format "%-10s %8s %10s %12s" level cells registers area_um2]
puts $count [format "%-10s %8d %10d %12.1f" $top [dict get $figures cells] \
  [dict get $figures registers] [dict get $figures area]]
close $count
