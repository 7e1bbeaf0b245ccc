# ==========================================================================
# vte_top.test.sdc
# Top resets and functional ports in scan test
# ==========================================================================

# ---------------------------------------------------------------- resets --
# Test mode bypasses both reset synchronizers, so the tester's resets reach
# the synchronous resets directly. They are bounded like the scan pins, by
# the scan period less the 1.6 ns that the tester keeps outside.
set_max_delay 2400 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ------------------------------------------------------ functional ports --
# The tester holds the stream and register port inputs steady and ignores
# their outputs throughout scan test, so only the scan pins are timed here.
set outside [at_mean_arrival scan_clk_top]
functional_port_delays $outside $outside
set_false_path -from $functional_inputs
set_false_path -to   $functional_outputs
