# ==========================================================================
# vte_tile.capture.sdc
# Tile constraints in scan capture
# ==========================================================================

# ---------------------------------------------------------------- clocks --
# The tile's clock pin carries the top's scan clock in this mode.
set clk_period 4000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

source [file join [file dirname [info script]] vte_tile.common.sdc]
