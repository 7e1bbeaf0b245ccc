# ==========================================================================
# vte_tile.shift.sdc
# Tile constraints in scan shift
# ==========================================================================

# ---------------------------------------------------------------- clocks --
# The tile's clock pin carries its pair's shift clock in this mode.
set clk_period 4000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------------ mode --
# Scan enable is high for the whole of shift, so every flop takes its scan
# input and every register clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] vte_tile.common.sdc]
