# ==========================================================================
# vte_top.shift.sdc
# Top constraints in scan shift
# ==========================================================================

# ---------------------------------------------------------------- clocks --
# The top and the three tile pairs shift on their own edges, 1 ns apart.
create_clock -name scan_clk_top -period 4000 -waveform {0 2000}    [get_ports scan_clk_top]
create_clock -name scan_clk_p0  -period 4000 -waveform {1000 3000} [get_ports scan_clk_p0]
create_clock -name scan_clk_p1  -period 4000 -waveform {2000 4000} [get_ports scan_clk_p1]
create_clock -name scan_clk_p2  -period 4000 -waveform {3000 5000} [get_ports scan_clk_p2]
set scan_clocks [get_clocks {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2}]
set_clock_uncertainty -setup 25 $scan_clocks
set_clock_uncertainty -hold  10 $scan_clocks

# ------------------------------------------------------------------ mode --
# Test mode puts every branch on its scan clock, and scan_en is held high
# for the whole of shift, since the protocol changes it only after a full
# period with every scan clock low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] vte_top.common.sdc]

# ------------------------------------------------------------- scan pins --
# Each chip chain shifts on the clock of the tile pair it runs through, or
# on scan_clk_top for the top's own chains. Every pair chain starts at a
# scan input stage of the top, on its pair's clock branch and beside its
# pin, and the tree balances those stages with the top's other registers.
# Each pair clock therefore reaches registers that the top can see, and all
# 40 chains take the tester's budget from the mean clock arrival of their
# own clock alone: scan_in on the stages, scan_out from the last flop of
# the pair's second tile against the same reference.
for {set pair 0} {$pair < 3} {incr pair} {
  set outside [at_mean_arrival scan_clk_p$pair]
  set first [expr {$pair * $tile_chains}]
  set last  [expr {$first + $tile_chains - 1}]
  for {set bit $first} {$bit <= $last} {incr bit} {
    set_input_delay  {*}$outside -max 1600 [get_ports scan_in[$bit]]
    set_input_delay  {*}$outside -min 0    [get_ports scan_in[$bit]]
    set_output_delay {*}$outside -max 1600 [get_ports scan_out[$bit]]
    set_output_delay {*}$outside -min 0    [get_ports scan_out[$bit]]
  }
}

set outside [at_mean_arrival scan_clk_top]
for {set bit [expr {3 * $tile_chains}]} {$bit < $scan_bits} {incr bit} {
  set_input_delay  {*}$outside -max 1600 [get_ports scan_in[$bit]]
  set_input_delay  {*}$outside -min 0    [get_ports scan_in[$bit]]
  set_output_delay {*}$outside -max 1600 [get_ports scan_out[$bit]]
  set_output_delay {*}$outside -min 0    [get_ports scan_out[$bit]]
}
set_input_delay {*}$outside -max 1600 [get_ports scan_en]
set_input_delay {*}$outside -min 0    [get_ports scan_en]

source [file join [file dirname [info script]] vte_top.test.sdc]
