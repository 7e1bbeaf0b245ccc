# ==========================================================================
# vte_tile.func.sdc
# Tile constraints in functional mode
# ==========================================================================

# ---------------------------------------------------------------- clocks --
set clk_period 740

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------------ mode --
# Scan enable is low in functional operation, so every flop takes its
# functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vte_tile.common.sdc]
