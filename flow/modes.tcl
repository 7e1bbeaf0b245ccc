# ==========================================================================
# modes.tcl
# Finished layout timed in one test mode
# ==========================================================================

source flow/lib.tcl

set mode $::env(MODE)
set ::clock_tree_built 1
load_stage finish

# ---------------------------------------------------------------- timing --
# The finish stage's extraction, with the constraints read again on it so
# that port budgets count from the extracted clock arrivals
read_spef $build_dir/finish/$level.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file finish_${mode}_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file finish_${mode}_hold.rpt]
write_summary finish_$mode
