# ==========================================================================
# place.tcl
# Global placement, scan chains, repair and legal placement
# ==========================================================================

source flow/lib.tcl

load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------- first placement --
# The chains are ordered by location, so the cells need places first.
global_placement -skip_io -density $place_density

# ------------------------------------------------------------ scan chains --
source flow/scan_stitch.tcl

# --------------------------------------------------------- timed placement --
global_placement -timing_driven -skip_initial_place -density $place_density

# Every port that switches gets a buffer of its own.
buffer_ports

# ----------------------------------------------------------- scan enable --
# scan_en is held by case analysis, so its net is buffered only on request.
# Where the level gives its tree, the tree is built here by location and
# kept from repair, which would string it into a chain.
if {[info exists scan_enable_levels]} {
  source flow/scan_enable_tree.tcl
  keep_scan_enable_tree 1
}

# ------------------------------------------------------------ slew, load --
estimate_parasitics -placement
repair_design {*}[tool_repair_design_options]

# ---------------------------------------------------------- timing repair --
free_repair_cells
repair_timing -setup
bar_repair_cells

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports --
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file place_setup.rpt]
report_checks -path_delay max -group_path_count 200 -format end \
  > [report_file place_setup_ends.rpt]
report_worst_slack -max > [report_file place_summary.rpt]
report_tns >> [report_file place_summary.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_file place_electrical.rpt]
report_utilization [report_file place_utilization.rpt]
report_design_area
write_summary place

save_stage place
