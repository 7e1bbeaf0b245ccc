# ==========================================================================
# settings.tcl
# Layout settings of the tile
# ==========================================================================

# --------------------------------------------------------------- floorplan --
set utilization      0.66
set aspect_ratio     1.5
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054

set bank_master      fakeram_256x128
set small_master     fakeram7_128x64
set macro_halo       2.0

# The SRAMs' M4 pins sit on the M4 track pitch from the macro's origin. The
# core height is a whole number of rows and of these tracks, so the north
# row can stay flush with the core's edge and keep its pins on tracks.
set pin_track_pitch  0.048
set macro_grid       2.160
set central_band_min 30.0

# Banks west to east, in face-to-face pairs. Each expression finds one pair,
# taken in name order. The north row holds the two token sets and Q, which
# feed the MAC rows and the vector unit from the central band. The south row
# holds the shared operand's banks, the weights between K and V, with the
# key sums at the ends.
set north_row_banks {
  {g_bank\[(0|3)\]\.}
  {g_bank\[(1|4)\]\.}
  {g_bank\[(2|5)\]\.}
  {g_bank\[1[23]\]\.}
  {g_bank\[(6|9)\]\.}
  {g_bank\[(7|10)\]\.}
  {g_bank\[(8|11)\]\.}
}
set south_row_banks {
  {g_bank\[1[89]\]\.}
  {g_bank\[1[45]\]\.}
  {g_bank\[2[23]\]\.}
  {g_bank\[2[45]\]\.}
  {g_bank\[2[67]\]\.}
  {g_bank\[1[67]\]\.}
  {g_bank\[2[01]\]\.}
}

set placement_regions {}

set tap_master       TAPCELL_ASAP7_75t_L
set tap_pitch        40.0

# Pins enter through the mouths of the south row's pin channels. Their
# spacing spreads them over every mouth, since each channel also carries
# the wires of its two SRAMs. The 198 pins fit at 0.25 um once the M5
# straps are kept clear.
set pin_hor_layer    M4
set pin_ver_layer    M5
set pin_min_distance 0.25

# --------------------------------------------------------------------- pdn --
# M5 straps run over the SRAMs and pick up their M4 rails. The M6 straps
# are the supply pins of the tile.
set rail_width         0.018
set supply_pin_layers  M6

#                  layer width spacing pitch offset
set core_straps {
                   M5    0.120 0.072   5.400 0.300
                   M6    0.288 0.096   5.400 0.513
}

#                  lower upper cut_pitch
set core_connections {
                   M5    M6    -
}

#                  grid  masters                            lower upper cut_pitch
set macro_connections {
                   srams {fakeram_256x128 fakeram7_128x64}  M4    M5    -
}

set supply_layer_rc {}

# ------------------------------------------------------------------- place --
set signal_layers    M2-M6
set clock_layers     M4-M6
set place_density    0.50

# Every tile port is registered beside its pin.
set port_registers_at_pins 1

# Scan enable tree, leaves first. Each level's buffers drive at most the
# given number of loads. The root stands at the middle of the top level,
# so that the trunks are short, and repeaters bring the port to it.
#                        cell                  fanout
set scan_enable_levels {
                         BUFx4_ASAP7_75t_L     24
                         BUFx8_ASAP7_75t_L     12
                         BUFx12f_ASAP7_75t_L   6
                         BUFx16f_ASAP7_75t_L   4
}
set scan_enable_root           BUFx16f_ASAP7_75t_L
set scan_enable_repeater       BUFx12f_ASAP7_75t_L
set scan_enable_repeater_pitch 80.0

# Synthesis maps to LVT and RVT. SLVT is kept for timing repair.
set repair_only_cells {*_ASAP7_75t_SL}
set repair_uses_slvt  1

# --------------------------------------------------------------------- cts --
set clock_buffers     BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew    25

# Each SRAM's clock gate moves this many tree buffers up from where the
# tree builder balanced it, so that the macro leads the registers at its
# pins by about 20 ps at FF.
set sram_clock_lift   2

# Hold inside the tile reads a few ps worse in flat timing at the top.
set hold_margin       8
set tree_hold_repair  1

# ------------------------------------------------------------------- route --
# The tile's overflow after repair lies on the horizontal layers of the
# central band, one or two tracks a gcell and most on M4, so the horizontal
# layers keep less back than the vertical ones.
#                         layers adjustment
set route_layer_adjustments {
                          M2     0.05
                          M3     0.10
                          M4     0.00
                          M5     0.10
                          M6     0.05
}

# A few tracks over capacity at single gcells beside pins are left to the
# detailed router, which clears them. Any more stops the stage before it.
set route_overflow_limit 40

# A route that has not closed within this many seconds stops with its
# violations left, for the reports to show.
set detail_route_time_limit 3600

# Slew repair on routed wires keeps this share of each limit in hand, in
# percent, since sign-off extracts the wires on its own.
set slew_margin      10

# --------------------------------------------------------------------- eco --
# The last setup misses on extracted wires are repaired with a few ps in
# hand, in ps. Hold takes hold_margin, as in the stages before.
set eco_setup_margin 3

# ------------------------------------------------------------------ finish --
# Each threshold's rows need fillers of their own implant.
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                         FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_only_cells [concat $filler_cells TAPCELL_ASAP7_75t_L]
