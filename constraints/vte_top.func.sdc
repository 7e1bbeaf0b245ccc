# ==========================================================================
# vte_top.func.sdc
# Top constraints in functional mode
# ==========================================================================

# ---------------------------------------------------------------- clocks --
create_clock -name clk     -period 740   [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk reg_clk}]

# ------------------------------------------------------------------ mode --
# Test mode and scan enable are low in functional operation, so every clock
# multiplexer passes clk or reg_clk and every flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vte_top.common.sdc]

# ---------------------------------------------- clk, reg_clk: port budgets --
functional_port_delays [at_mean_arrival clk] [at_mean_arrival reg_clk]

# ---------------------------------------------------------------- resets --
# rst_n is asserted asynchronously, so its paths into the synchronizers
# are bounded rather than clocked, by one core period.
set_max_delay 740 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The same period bounds rst_n to wgt_tready, tok_tready and res_tvalid,
# which fall with it, the partners' port budgets included: a partner sees
# the drop before the first clk edge at which the registers behind the
# ports take their reset branch, so it retires no beat that the reset
# clears. The ready and valid gates sit at the west and east edges, some
# 760 um of wire from the rst_n pin at the north centre.

# rst_n also clears the register port's copy of the core reset at once, so
# reg_ack falls, and reg_rdata shows the response held before, without a
# reg_clk edge. The host samples them on reg_clk, so those paths get one
# reg_clk period, the port budget included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {reg_ack reg_rdata[*]}]

# reg_rst_n gets the register port's inside share of its period, so its
# release lands with the same margin as reg_req.
set_max_delay 6000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ---------------------------------------------------- clk and reg_clk --
# The two clocks are asynchronous. Crossing words are held stable while
# their request or acknowledge passes a two-flop synchronizer, so each path
# is bounded by one core period, well inside the synchronizer's latency,
# and its hold check is dropped.
set_max_delay 740 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ------------------------------------------------------------ scan pins --
# Scan data moves only in shift. With scan_en held low every SI pin is
# idle, so the scan ports carry no functional path and are timed in the
# test modes alone. They keep the tester's 1.6 ns against clk here only so
# that no port goes without a delay. The scan input stages behind the
# tile-pair scan_in pins run on clk in this mode, and their paths into the
# tiles stay timed at the core period, since the tile's timing views keep
# their scan_in arcs.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 1600 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0    [get_ports scan_in[*]]
set_output_delay {*}$outside -max 1600 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0    [get_ports scan_out[*]]
set_false_path -from [get_ports scan_in[*]]
set_false_path -to   [get_ports scan_out[*]]
