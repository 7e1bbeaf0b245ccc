# ==========================================================================
# finish.tcl
# Filler cells, final checks and the final netlist
# ==========================================================================

source flow/lib.tcl

set ::clock_tree_built 1
load_stage eco

# ------------------------------------------------------------------ fill --
# Decap-free fill, so that no new metal meets the routed wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------ save --
save_stage finish

# Fillers and taps carry no logic, so the netlist leaves them out.
write_verilog -remove_cells $physical_only_cells $build_dir/finish/$level.v
write_sdc $build_dir/finish/$level.sdc

# ---------------------------------------------------------------- reports --
# A layout with shorts or opens can't be extracted, and its reports then
# rest on the global-route estimate and say so. Port budgets are read
# again on the extracted clock wires, as sign-off reads them.
set parasitics extracted
if {[catch {read_extracted $build_dir/finish/$level.spef} message]} {
  puts "parasitics estimated from global routes, extraction refused: $message"
  estimate_parasitics -global_routing
  set parasitics estimated
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file finish_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file finish_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_file finish_electrical.rpt]
report_utilization [report_file finish_utilization.rpt]
write_summary finish [dict create router_violations [drc_count [report_file eco_drc.rpt]] parasitics $parasitics]
