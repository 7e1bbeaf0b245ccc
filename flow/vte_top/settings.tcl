# ==========================================================================
# settings.tcl
# Layout settings of the top
# ==========================================================================

# --------------------------------------------------------------- floorplan --
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054

# Two rows of three tiles around the spine channel, with the register port
# and test control in the full rows of the north strip.
set tile_master      vte_tile
set tile_channel     12.0
set spine_channel    12.0
set north_strip      20.0
set south_strip      10.0
# The west strip's rows reach past the second M5 strap pair at 5.7 um, so
# that their rails are fed at both ends. Fed at the edge alone, the rail of
# the short row beside the spine's clock buffers dropped 2.6% of VDD.
set west_strip       7.3
set east_strip       6.0
set macro_halo       1.0

# Tiles stand on a whole number of sites and of M5 tracks, so that their
# M5 pins lie on the top's tracks.
set macro_grid       0.432

# The clock controller stays at the middle of the spine. Only named cells
# join a group, while the logic and repair buffers between them go free, so
# a group is kept to a small cluster. A north-strip group for the register
# port spread its registers along the die's width and lost 2.6 ns.
#                   group          instances          area
set placement_regions {
                    clock_control  {^u_clk_ctrl\.}     spine_centre
}
set spine_centre_width 60.0

# The scan input stages of the tile-pair chains: plain registers on the
# pairs' clock branches, which the scan swap and stitch leave off the top's
# own chain. Each is placed beside the scan_in pin that feeds it, and the
# pin above the tile pin that it drives.
set scan_stage_registers {^scan_stage_p[0-2]_q\[\d+\]}

set tap_master       TAPCELL_ASAP7_75t_L
set tap_pitch        40.0

# Stream pins sit on the west and east edges across the spine. The clock
# and reset sit at the middle of the north edge, inside the register port's
# span, and the scan pins take the rest of that edge.
set pin_hor_layer    M4
set pin_ver_layer    M5
set pin_min_distance -
#                side   ports                 span   width
set pin_groups {
                 left   {wgt_* tok_*}         spine  120.0
                 right  {res_*}               spine  120.0
                 top    {clk rst_n}           centre  20.0
                 top    {reg_*}               centre 240.0
                 top    {scan_* test_mode}    edge       -
}

# --------------------------------------------------------------------- pdn --
# M7 straps cross the tiles and pick up their M6 supply pins. M8 and M9
# carry only the mesh that the bumps feed, VDD and VSS alternating. Each
# rail's bumps stand in every other row, up to 93 um from the die's edge,
# so the tiles' current runs that far along M9 to reach one. The layer
# rules allow M9 no wider than 2.0 um, so each net's M9 strap is a group of
# three, 2.0 um wide with centres 5.0 um apart: 6.0 um of metal per net
# every 50 um, which costs no signal track. (With the straps 1 or 2 um
# apart, the grid generator drew only one of each group's neighbours.) A
# bump, 12 um across the group, feeds all three. M8 takes a strap pair
# every 12.5 um, 2 um wide: with the tiles' own power counted, the drop at
# 25 um was estimated at 1.7% of VDD against 1.6%.
set rail_width         0.018
set supply_pin_layers  M9

#                  layer width spacing pitch  offset
set core_straps {
                   M5    0.120 0.072   5.400  0.300
                   M6    0.288 0.096   5.400  0.513
                   M7    0.544 0.256  10.800  2.000
                   M8    2.000  4.250 12.500  5.000
                   M9    2.000 23.000 50.000  7.500
                   M9    2.000 23.000 50.000 12.500
                   M9    2.000 23.000 50.000 17.500
}

# The default via arrays break the V6 and V8 spacing rules, so those
# connections get a cut pitch.
#                  lower upper cut_pitch
set core_connections {
                   M5    M6    -
                   M6    M7    0.078
                   M7    M8    -
                   M8    M9    0.114
}

#                  grid  masters   lower upper cut_pitch
set macro_connections {
                   tiles vte_tile  M6    M7    0.078
}

# The kit's layer rules give M8 and M9 no resistance. They are taken at
# 0.4 ohm a square, as M7 and as sign-off's drop analysis takes them.
set supply_layer_rc {M8 1.0025e-2 M9 1.0025e-2}

# ------------------------------------------------------------------- place --
set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.60

# The registers that take the west stream pins are held at the west end of
# the spine, beside their pins. Left free, the placer drew them along the
# spine toward the next bus stage, up to 250 um from the pins, and the
# input paths missed their budgets by the wire. The beat count and the
# slice credits, which decide the weight ready with wgt_tvalid, stand with
# them: left free, the credits went some 400 um east toward the tiles'
# credit returns, and their paths to the ready registers missed setup by
# up to 191 ps at the route stage.
set input_registers      {^u_dn_bus\.(bus0_|wgt_ready_|tok_ready_|wgt_take_q|beat_q|credits_q|credit_return)}
set input_region_length  20.0

# The stream data registers (lead_registers) are clocked ahead of the tree
# by input_clock_lead ps at SS, on leaf buffers of their own of at most
# input_clock_leaf_fanout registers. Their port paths' window between FF
# hold and SS setup is narrower than the derates leave on about 700 ps of
# latency: with no hold buffer the data takes about 35 ps at FF against 73
# needed, and 108 ps at SS against 191 allowed. A clock lead costs setup at
# about 1.6 times its FF value, where a hold buffer costs 2.5 to 3 times.
# The token ready registers take their port paths through four levels of
# logic and need no lead (see lag_registers below). Sign-off lists the led
# registers as clocked apart.
# The route stage's setup repair took out five stream port buffers once
# the stream paths ran close to setup, which left those ports meeting an
# AO332 directly; the port buffers are kept from repair there. The ECO
# sizes them, and its setup repair removes no buffer.
set keep_port_buffers 1

set lead_registers          {^u_dn_bus\.(bus0_|wgt_take_q|wgt_ready_q|wgt_ready_pin)}
set input_clock_lead        85.0
set input_clock_leaf_fanout 24

# The tree's west drivers can stand 100 to 150 um from these registers,
# and a bare clock wire that long took back about 50 ps of the lead at SS
# and 46 at FF, so that the port paths needed hold buffers and missed SS
# setup by up to 46 ps. A leaf group beyond the reach is fed by a string of
# clock buffers at the pitch, which takes about 0.56 ps/um at SS.
set input_clock_lead_reach      40.0
set input_clock_lead_pitch      60.0
set input_clock_lead_delay      0.56
set input_clock_lead_shortfall  15.0

# The valid, take and weight ready registers take their port paths through
# one or two of the arbiter's gates (the weight ready takes wgt_tvalid as
# the select of its last multiplexer), which held the first two about 27
# and 31 ps above FF hold at the full lead, while they missed SS setup by 9
# and 2 ps. A lead 30 ps smaller moves about 19 ps of that hold slack to
# setup.
set register_clock_leads {
  {^u_dn_bus\.(bus0_valid|wgt_take_q|wgt_ready_q|wgt_ready_pin)\$} 55.0
}

# The two token ready registers take their port paths through four to six
# levels of the arbiter's logic. With the scan input stages' branches on
# the clock trunk, the tree's mean arrival moved about 12 ps later at SS
# against them, and they missed SS setup from tok_tdest by up to 14 ps.
# Each is clocked behind a lag buffer of its own between its
# leaf and its clock pin (about 25 ps at SS and 11 ps at FF), and the ECO
# may take that buffer as any master of lag_buffers, down to about 10 ps
# at SS, to balance the register's setup and hold. The list runs in steps
# of a few ps, since the window between setup and hold at these registers
# is narrower than one step of the first list (about 25 ps).
set lag_registers {^u_dn_bus\.tok_ready_(q|pin)\$}
set lag_buffer    BUFx2_ASAP7_75t_R
set lag_buffers   {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_L
                   BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# scan_en is held by case analysis in the flow's own mode, so it gets a
# tree of its own by location, as in the tile. Left to repair, it grew a
# chain of small buffers from the pin at the north-west corner along the
# top's registers to the tiles, up to 2.2 ns long against the 1.45 ns that
# capture leaves for it. Each level takes clusters of the given number of
# loads, and repeaters bring the port to the root.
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
set scan_enable_direct         {^u_clk_ctrl\.}

# The core reset drops wgt_tready, tok_tready and res_tvalid within one
# core period, the partners' budgets included, which leaves about 330 ps
# for some 740 um of wire. Each side gets a string of inverting repeaters
# from the pin (flow/reset_trunk.tcl), and the gates stand at their pins
# with the ports' buffers.
# Repair, which strung the net with LVT buffers some 60 um apart, then
# keeps off it. SLVT pays here, where the wire is most of the delay.
set reset_trunk_port     rst_n
set reset_trunk_ends     {wgt_tready tok_tready res_tvalid}
set reset_trunk_repeater INVx11_ASAP7_75t_SL
set reset_trunk_pitch    100.0
set reset_trunk_inset    2.0
set reset_trunk_gates    {NOR2 NOR2x2_ASAP7_75t_SL AND2 AND2x4_ASAP7_75t_SL}

# Synthesis maps to LVT and RVT. SLVT is kept for timing repair, which at
# the top only buys speed on paths that wires dominate, so the top's repair
# takes none. Only the ECO's balance of the ready registers' windows below
# may take a few SLVT cells on their port paths.
set repair_only_cells {*_ASAP7_75t_SL}
set repair_uses_slvt  0

# --------------------------------------------------------------------- cts --
set clock_buffers     BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew    25
set hold_margin       5

# The trunk from the clk pin to the clock controller runs as one wire from
# the root buffer to the last buffer before the multiplexers. The tree
# builder's repeaters on it added about 100 ps to every register's latency
# at SS, which the 5% derates charge on every input path twice over.
set direct_clock_trunk 1

# Multiplexers of the clock controller whose branch delays are rebuilt
# behind them, so that the scan clocks pass them too (the match names the
# branch). The scan input stages of each pair (s0 to s2) take the pair's
# clocks through multiplexers of their own, so that their leaves at the
# north edge do not delay the tiles' clock pins, which set the tree's
# latency.
set balanced_muxes    {^u_clk_ctrl\.u_clk_mux_(top|p[0-2]|s[0-2])\.u_mux$}

# The balance buffers of each branch stand in a row from its multiplexer
# toward its loads, this many um apart, and each branch keeps a lane of its
# own across the central channel's rows (flow/cts.tcl). The eight branches
# hold about 100 BUFx12f buffers, each about 10 uW at the workload. Packed
# onto the few rows of the clock controller, they shared supply rails and
# gave the drop's worst point there, up to 2.0% against 1.6%. Rows sent
# east and west in turn drove a wire back across the row where the loads
# lay the other way, and the tree's latency grew by about 34 ps at SS,
# which the derates charge on the stream ports' windows.
set balance_buffer_pitch 4.0

# The register port's multiplexer, whose branch is matched to the top's in
# test mode
set test_balanced_mux {^u_clk_ctrl\.u_clk_mux_(reg)\.u_mux$}

# Scan clock pins, whose rows of repair buffers to the controller are cut
# to a port buffer and a last buffer
set scan_clock_ports  {^scan_clk_(top|p[0-2])$}

# Hold is repaired on global routes only. Repaired here as well, on
# placement estimates, the input ports kept delay cells that the routed
# clocks did not need, and missed setup at the slow corner by them.
set tree_hold_repair  0

# ------------------------------------------------------------------- route --
#                         layers adjustment
set route_layer_adjustments {
                          M2-M7  0.15
}

# A few tracks over capacity at single gcells beside pins are left to the
# detailed router, which clears them. Any more stops the stage before it.
set route_overflow_limit 10

# A route that has not closed within this many seconds stops with its
# violations left, for the reports to show.
set detail_route_time_limit 3600

# ------------------------------------------------------------------ finish --
# Each threshold's rows need fillers of their own implant.
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                         FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_only_cells [concat $filler_cells TAPCELL_ASAP7_75t_L]

# --------------------------------------------------------------------- eco --
# On extracted wires, hold buffers that global-route estimates put on the
# tile-to-top result paths and the stream inputs beyond their need are
# taken out first; the last setup misses are then repaired with a few ps
# in hand. With the vias' resistance extracted, sign-off read the worst
# stream end 1.3 ps slower than this stage, which had stopped 1.2 ps above
# zero against a margin of 3 ps; a margin of 6 ps leaves room for both.
# Hold takes hold_margin, as in the stages before, and its repair keeps
# the setup margin: sized to mend hold alone, a stream port buffer had
# left its end 0.8 ps of setup, and 6.7 ps short once routed.
set eco_trim_hold_surplus 1
set eco_setup_margin      6

# The top's cells take under 4% of its free core, so area is priced low
# in its repairs.
set repair_area_cheap     1

# Hold in the test modes is repaired in the ECO beside the functional mode:
# in shift and capture the register port's registers and the top's own take
# one scan clock through different branches of the clock controller.
set eco_test_modes {
  shift   constraints/vte_top.shift.sdc
  capture constraints/vte_top.capture.sdc
}

# Sign-off's extraction read the register port's paths from its reg_clk
# registers to its core registers up to 11 ps slower at FF in the test
# modes than the route stage's, where they take the scan clock through two
# branches of the clock controller. Register-to-register ends under 15 ps
# of hold there get a delay buffer each, if they keep 100 ps of setup.
set eco_test_hold_allowance   15
set eco_test_hold_buffer      BUFx2_ASAP7_75t_R
set eco_test_hold_setup_guard 100

# The stream ends' windows between SS setup and FF hold are a few tens of
# ps wide, and on sign-off's extraction some came out short by up to 25 ps.
# Where an end misses the hold margin, or setup, after the last setup
# repair, the ECO first widens such ends' windows by the drive
# and threshold of the cells on their paths, each window measured as setup
# slack plus eco_window_ratio times hold slack (a BUFx2 lag trades 25 ps
# of SS setup for 11 ps of FF hold), then centres them by the masters of
# their lag buffers and by a delay buffer of eco_window_pads before a data
# pin. A buffer then goes on the pin of a hold path that keeps
# eco_hold_leg_setup ps of setup (the buffer's SS delay and the margin).
# The stream ends' nets are routed again after the balance, and their
# routed wires read up to 12 ps slower at SS than the balance's estimate
# of them, so the balance takes ends under eco_window_setup_margin of
# setup and holds them above it.
set eco_window_ratio        2.2
set eco_window_setup_margin 12
set eco_window_pads     {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_SL
                         BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set eco_hold_leg_buffer BUFx2_ASAP7_75t_R
set eco_hold_leg_setup  35.0

# Slew is repaired last, with test_mode and scan_en free. Held by case
# analysis, the test control nets had no slew in any repair, and sign-off,
# which reads slew without the case, found 0.45 ns against 0.32 on one.
set eco_slew_margin 10

# Ends that the routed ECO leaves under eco_touch_up_margin ps of setup, or
# hold_margin ps of hold, on its own extraction are touched up there, in up
# to eco_touch_up_rounds rounds (flow/eco.tcl), and their moves keep
# eco_touch_up_hold_guard ps of hold where they find it. The repair
# estimates the nets that it routes again from their placement, and their
# routed wires read up to 18 ps slower at SS. Sign-off's extraction reads
# the stream ends' setup at SS about 5 ps above this extraction's, and
# their hold at FF up to 12 ps below it, since it finds the lead
# registers' clock string slower at FF (wgt_tdata[101]: +9.3 ps here,
# -2.7 ps in sign-off), so hold keeps a wide guard here.
set eco_touch_up_margin     2.0
set eco_touch_up_hold_guard 15.0
set eco_touch_up_rounds     3
