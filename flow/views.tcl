# ==========================================================================
# views.tcl
# Abstract and timing view of the placed tile
# ==========================================================================

source flow/lib.tcl

set corner $::env(CORNER)

read_libraries
read_db $build_dir/place/$level.odb

# The slow library's driving cell would be counted into every arc of the
# view, so the constraints are read without it.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

source $::env(KIT_RC)
estimate_parasitics -placement

# ----------------------------------------------------------------- views --
file mkdir $build_dir/views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}
write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
