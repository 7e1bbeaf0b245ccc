# ==========================================================================
# route.tcl
# Global route, repair on its wires, detailed route
# ==========================================================================

source flow/lib.tcl

set ::clock_tree_built 1
load_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ------------------------------------------------------------ global route --
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Overflow is allowed here only so that the congestion map gets written.
# The stage stops below, before detailed routing, if more is left than a
# few tracks at single gcells.
global_route -congestion_report_file [report_file route_congestion.rpt] -allow_congestion -verbose

# ------------------------------------------------- repair on global routes --
# The repair's buffers crowd the busiest channels, so the whole design is
# routed again after it rather than only the nets that it touched. Port
# budgets are read again on the routed clock wires.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Slew and load on the global routes, the scan enable tree's included,
# where the level keeps a slew margin
if {[info exists slew_margin]} {
  repair_electrical $slew_margin
}

# Where the level asks for it, the buffers at its ports are kept from
# timing repair, which would take some out to gain setup and leave a port
# that meets logic directly.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  puts "port buffers kept: [keep_port_buffers]"
}

free_repair_cells
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
bar_repair_cells
detailed_placement
global_route -congestion_report_file [report_file route_congestion.rpt] -allow_congestion

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file groute_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file groute_hold.rpt]

set overflow [congestion_overflow [report_file route_congestion.rpt]]
write_summary groute [dict create overflow $overflow]
save_stage groute
if {$overflow > $route_overflow_limit} {
  error "global route leaves an overflow of $overflow tracks, see [report_file route_congestion.rpt]"
}

# ---------------------------------------------------------- detailed route --
detailed_route -output_drc [report_file route_drc.rpt] -droute_time_limit $detail_route_time_limit -verbose 1
set violations [drc_count [report_file route_drc.rpt]]

save_stage route

# ---------------------------------------------------------------- reports --
# Extraction comes after the database is written, since it drops the
# router's patches. A layout with shorts or opens can't be extracted, and
# its reports then rest on the global-route estimate and say so. Port
# budgets are read again on the extracted clock wires, as sign-off reads
# them.
set parasitics extracted
if {[catch {read_extracted $build_dir/route/$level.spef} message]} {
  puts "parasitics estimated from global routes, extraction refused: $message"
  estimate_parasitics -global_routing
  set parasitics estimated
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file route_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file route_hold.rpt]
write_summary route [dict create overflow $overflow router_violations $violations parasitics $parasitics]
