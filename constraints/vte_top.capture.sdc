# ==========================================================================
# vte_top.capture.sdc
# Top constraints in scan capture
# ==========================================================================

# ---------------------------------------------------------------- clocks --
# The tester drives the four scan clocks in phase.
create_clock -name scan_clk_top -period 4000 -waveform {0 2000} [get_ports scan_clk_top]
create_clock -name scan_clk_p0  -period 4000 -waveform {0 2000} [get_ports scan_clk_p0]
create_clock -name scan_clk_p1  -period 4000 -waveform {0 2000} [get_ports scan_clk_p1]
create_clock -name scan_clk_p2  -period 4000 -waveform {0 2000} [get_ports scan_clk_p2]
set scan_clocks [get_clocks {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2}]
set_clock_uncertainty -setup 25 $scan_clocks
set_clock_uncertainty -hold  10 $scan_clocks

# ------------------------------------------------------------------ mode --
# Test mode puts every branch on the scan clocks.
set_case_analysis 1 [get_ports test_mode]

# scan_en is low through capture but is timed here, so the pair branch
# multiplexers that it steers are held at their scan_clk_top input on their
# own select pins. Every register then captures on scan_clk_top alone.
foreach pair {p0 p1 p2} {
  set_case_analysis 1 [get_pins u_clk_ctrl.u_scan_mux_$pair.u_mux/A2]
  set_case_analysis 0 [get_pins u_clk_ctrl.u_scan_mux_$pair.u_mux/B2]
}

source [file join [file dirname [info script]] vte_top.common.sdc]

# ------------------------------------------------------------- scan pins --
set outside [at_mean_arrival scan_clk_top]
set scan_pins [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$outside -max 1600 $scan_pins
set_input_delay  {*}$outside -min 0    $scan_pins
set_output_delay {*}$outside -max 1600 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0    [get_ports scan_out[*]]

source [file join [file dirname [info script]] vte_top.test.sdc]
