# ==========================================================================
# vte_top.toml
# Sign-off configuration of the top level
# ==========================================================================

include = "signoff/vte_top.limits.toml"
design  = "designs/vte_top.json"
patience = 4

# ----------------------------------------------------------------- files --
[files]
synth = "build/vte_top/synth/vte_top.v"
def   = "build/vte_top/finish/vte_top.def"
gds   = "build/vte_top/vte_top.gds"

# ----------------------------------------------------------------- modes --
[[mode]]
name = "func"
sdc  = ["constraints/vte_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vte_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vte_top.capture.sdc"]

# ---------------------------------------------------------------- macros --
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/common/fakeram7_128x64_model.sv"]

[[macro]]
name = "vte_tile"
lef  = "build/vte_tile/views/vte_tile.lef"
gds  = "build/vte_tile/vte_tile.gds"
lib  = { slow = "build/vte_tile/views/vte_tile_slow.lib", fast = "build/vte_tile/views/vte_tile_fast.lib", typical = "build/vte_tile/views/vte_tile_typical.lib" }

# ------------------------------------------------------------------ scan --
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ------------------------------------------------------------- structure --
# No register field uses bits 13 to 15 or 21 to 31 of the write data, and
# the weight stream's slices follow beat counts, so wgt_tlast is not read.
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]", "wgt_tlast"]
reason = "register fields leave these write-data bits unused, and wgt_tlast is not used by the design, as the interface specification states"

# --------------------------------------------------------------- mutants --
# The tile is hardened and signed off at its own level, where its own bench
# and mutant check cover it; here it runs as written.
[[mutants.keep]]
module = "vte_tile"
reason = "the tile is a hardened block with its own mutant check at its own level"

# Four mutants survive the check with the default draw (run 010). None
# changes the value or the order of an output under inputs that the
# specifications allow, and each is listed here with what it does:
#
#   vte_top.sv:256, scan_stage_p2_q[2] inverted at the scan_in pin of
#     u_tile2: the tile's RTL does not read scan_in, so no input reaches an
#     output through a scan input stage. The scan shift check on the
#     finished netlist (make check-shift) covers the stages.
#   vte_clk_mux.sv:18, the select of u_clk_mux_s1 (test_mode) stuck at 0:
#     the stages of pair 1 then stay on clk in test mode. They clock
#     nothing that the RTL reads, for the same reason, and the scan shift
#     check traces each stage to its own pair's multiplexer.
#   vte_res_router.sv:123, up2_valid loses its reset: a reset of the
#     router lasts at least two edges (specification, section 8.3; the
#     bench's resets in capture hold rst_n low for eight edges of
#     scan_clk_top), and the second edge clears up2_valid from the
#     cleared up1_valid. Only a reset that covers a single edge, with
#     results on the upstream bus, would leave one stray word.
#   vte_res_router.sv:80, 'calc_layers != 4'd0' inverted for calc_tokens:
#     the result length then ignores the merges and is too long. Tile 0,
#     which holds 20 credits when its drain starts, gets up to 16 credits
#     past its last word; the router still counts them as reserved, and
#     tile 0, drained first in every frame, spends them on its first words
#     of the next frame, so no word is lost or misplaced. Tiles 1 to 5 are
#     drained with only the four words of credit left meanwhile: slower,
#     in order, and the specifications set no result rate.
#
# Release 1.1's draw had a third survivor of this kind, scan_in[28]
# inverted at u_tile2, before the stages were added. The second frame of
# the workload run catches the router mutants at vte_res_router.sv:203 and
# :75, and the test_mode run the mutant that drops the test bypass of the
# core's reset synchronizer (vte_rst_sync.sv:28).

# ------------------------------------------------------------- crossings --
# Synthesis builds the test bypass of the register port's reset synchronizer
# as an OA222 that keeps the redundant term (reg_rst_n or the synchronized
# reset). With test_mode low that term never decides the output, because
# reg_rst_n low clears the synchronizer's flops at once and its release
# passes them two edges later.
[[crossing]]
scheme = "other"
from   = ["reg_rst_n"]
to     = ["u_reg_port.port_state", "u_reg_port.cross_req", "u_reg_port.ack_q", "u_reg_port.ack_shown", "u_reg_port.ack_missed", "u_reg_port.rdata_held", "u_reg_port.rdata_new"]
modes  = ["func"]
reason = "reg_rst_n reaches these flops only through a redundant term of the synchronizer's bypass multiplexer, which cannot change the synchronized reset while test_mode is low"

# The register port samples the core reset's assertion in one flop each.
# ack_missed must judge reg_ack at the edge at which the host samples it,
# and rdata_held takes the new response at that same edge from the same
# term, so that reg_rdata holds what the host saw with reg_ack.
# A reset that ended just before that edge lets reg_ack show at the next
# one, so a second stage would decide too late. ack_taken takes inputs that
# the same reset clears at once, and is cleared with them. The handshake
# reads both a full reg_clk period later.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reg_port.ack_taken", "u_reg_port.ack_missed", "u_reg_port.rdata_held"]
modes  = ["func"]
reason = "single sampling flops of the core reset's assertion, which the handshake reads a full reg_clk period later, as the host does with reg_ack"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through synchronizers of their own clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.cross_req", "u_reg_port.core_ack"]
modes  = ["func"]
reason = "the register handshake's request and acknowledge each pass a two-flop synchronizer"

# The layout's stitching ends the top's own chain on a held-address flop.
[[crossing]]
scheme = "other"
from   = ["u_reg_port.hold_addr"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_out carries no function in functional mode, where it has a false path and the tester does not read it"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_block.access_rdata"]
modes  = ["func"]
reason = "the access words are held while the request or acknowledge that qualifies them passes its synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs are idle in functional mode"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses both reset synchronizers; the tester drives the resets"

[[crossing]]
scheme = "static"
from   = ["wgt_*", "tok_*", "res_tready", "reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes  = ["shift", "capture"]
reason = "the tester holds the stream and register inputs steady in the test modes"

# ---------------------------------------------------------------- timing --
# The stream data registers at the west pins are clocked ahead of the
# tree's mean on purpose (flow/vte_top/settings.tcl, input_clock_lead),
# so that their port paths meet FF hold without the hold buffers that the
# SS setup window can't hold. The valid, take and weight ready registers
# lead by less. The two token ready registers take their port paths
# through the arbiter's logic and may be clocked one buffer behind their
# leaf (lag_registers), which the ECO keeps or takes out by their setup
# and hold. Their slack is timed from their own clock arrival like any
# other register's.
[[timing.offset]]
name   = ["u_dn_bus.bus0_*", "u_dn_bus.wgt_take_q*", "u_dn_bus.wgt_ready_q*", "u_dn_bus.wgt_ready_pin*", "u_dn_bus.tok_ready_q*", "u_dn_bus.tok_ready_pin*"]
reason = "the stream data capture registers are clocked about 85 ps (SS) ahead of the tree on leaf buffers of their own, in place of hold buffers on their port paths: the derates on some 700 ps of latency leave their window between FF hold and SS setup narrower than the hold buffers' delay at SS; the valid, take and weight ready registers lead by about 55 ps; the two token ready registers, whose port paths pass four to six levels of the arbiter's logic, are clocked up to one buffer (about 25 ps at SS) behind their leaf where the ECO finds their setup short"

# ----------------------------------------------------------------- power --
# The MLP window of the workload run's second frame, two tokens with both
# MAC rows busy, is the functional load; the SRAMs'
# power follows their gated clocks, and rests on their typical-only views.
# The supplies are fed at the bumps, 50 um apart over the whole outline.
[power]
workload = "test=workload"
from_ns  = "mlp_from_ns"
to_ns    = "mlp_to_ns"

# Generated by scripts/bump_sources.py from build/vte_top/finish/vte_top.def
[power.sources]
VDD = [["M9", 32.500, 43.540], ["M9", 37.500, 43.540], ["M9", 42.500, 43.540], ["M9", 82.500, 43.540], ["M9", 87.500, 43.540], ["M9", 92.500, 43.540], ["M9", 132.500, 43.540], ["M9", 137.500, 43.540], ["M9", 142.500, 43.540], ["M9", 182.500, 43.540], ["M9", 187.500, 43.540], ["M9", 192.500, 43.540], ["M9", 232.500, 43.540], ["M9", 237.500, 43.540], ["M9", 242.500, 43.540], ["M9", 282.500, 43.540], ["M9", 287.500, 43.540], ["M9", 292.500, 43.540], ["M9", 332.500, 43.540], ["M9", 337.500, 43.540], ["M9", 342.500, 43.540], ["M9", 382.500, 43.540], ["M9", 387.500, 43.540], ["M9", 392.500, 43.540], ["M9", 432.500, 43.540], ["M9", 437.500, 43.540], ["M9", 442.500, 43.540], ["M9", 482.500, 43.540], ["M9", 487.500, 43.540], ["M9", 492.500, 43.540], ["M9", 532.500, 43.540], ["M9", 537.500, 43.540], ["M9", 542.500, 43.540], ["M9", 582.500, 43.540], ["M9", 587.500, 43.540], ["M9", 592.500, 43.540], ["M9", 632.500, 43.540], ["M9", 637.500, 43.540], ["M9", 642.500, 43.540], ["M9", 682.500, 43.540], ["M9", 687.500, 43.540], ["M9", 692.500, 43.540], ["M9", 732.500, 43.540], ["M9", 737.500, 43.540], ["M9", 742.500, 43.540], ["M9", 782.500, 43.540], ["M9", 787.500, 43.540], ["M9", 792.500, 43.540], ["M9", 832.500, 43.540], ["M9", 837.500, 43.540], ["M9", 842.500, 43.540], ["M9", 882.500, 43.540], ["M9", 887.500, 43.540], ["M9", 892.500, 43.540], ["M9", 932.500, 43.540], ["M9", 937.500, 43.540], ["M9", 942.500, 43.540], ["M9", 982.500, 43.540], ["M9", 987.500, 43.540], ["M9", 992.500, 43.540], ["M9", 32.500, 143.540], ["M9", 37.500, 143.540], ["M9", 42.500, 143.540], ["M9", 82.500, 143.540], ["M9", 87.500, 143.540], ["M9", 92.500, 143.540], ["M9", 132.500, 143.540], ["M9", 137.500, 143.540], ["M9", 142.500, 143.540], ["M9", 182.500, 143.540], ["M9", 187.500, 143.540], ["M9", 192.500, 143.540], ["M9", 232.500, 143.540], ["M9", 237.500, 143.540], ["M9", 242.500, 143.540], ["M9", 282.500, 143.540], ["M9", 287.500, 143.540], ["M9", 292.500, 143.540], ["M9", 332.500, 143.540], ["M9", 337.500, 143.540], ["M9", 342.500, 143.540], ["M9", 382.500, 143.540], ["M9", 387.500, 143.540], ["M9", 392.500, 143.540], ["M9", 432.500, 143.540], ["M9", 437.500, 143.540], ["M9", 442.500, 143.540], ["M9", 482.500, 143.540], ["M9", 487.500, 143.540], ["M9", 492.500, 143.540], ["M9", 532.500, 143.540], ["M9", 537.500, 143.540], ["M9", 542.500, 143.540], ["M9", 582.500, 143.540], ["M9", 587.500, 143.540], ["M9", 592.500, 143.540], ["M9", 632.500, 143.540], ["M9", 637.500, 143.540], ["M9", 642.500, 143.540], ["M9", 682.500, 143.540], ["M9", 687.500, 143.540], ["M9", 692.500, 143.540], ["M9", 732.500, 143.540], ["M9", 737.500, 143.540], ["M9", 742.500, 143.540], ["M9", 782.500, 143.540], ["M9", 787.500, 143.540], ["M9", 792.500, 143.540], ["M9", 832.500, 143.540], ["M9", 837.500, 143.540], ["M9", 842.500, 143.540], ["M9", 882.500, 143.540], ["M9", 887.500, 143.540], ["M9", 892.500, 143.540], ["M9", 932.500, 143.540], ["M9", 937.500, 143.540], ["M9", 942.500, 143.540], ["M9", 982.500, 143.540], ["M9", 987.500, 143.540], ["M9", 992.500, 143.540], ["M9", 32.500, 243.540], ["M9", 37.500, 243.540], ["M9", 42.500, 243.540], ["M9", 82.500, 243.540], ["M9", 87.500, 243.540], ["M9", 92.500, 243.540], ["M9", 132.500, 243.540], ["M9", 137.500, 243.540], ["M9", 142.500, 243.540], ["M9", 182.500, 243.540], ["M9", 187.500, 243.540], ["M9", 192.500, 243.540], ["M9", 232.500, 243.540], ["M9", 237.500, 243.540], ["M9", 242.500, 243.540], ["M9", 282.500, 243.540], ["M9", 287.500, 243.540], ["M9", 292.500, 243.540], ["M9", 332.500, 243.540], ["M9", 337.500, 243.540], ["M9", 342.500, 243.540], ["M9", 382.500, 243.540], ["M9", 387.500, 243.540], ["M9", 392.500, 243.540], ["M9", 432.500, 243.540], ["M9", 437.500, 243.540], ["M9", 442.500, 243.540], ["M9", 482.500, 243.540], ["M9", 487.500, 243.540], ["M9", 492.500, 243.540], ["M9", 532.500, 243.540], ["M9", 537.500, 243.540], ["M9", 542.500, 243.540], ["M9", 582.500, 243.540], ["M9", 587.500, 243.540], ["M9", 592.500, 243.540], ["M9", 632.500, 243.540], ["M9", 637.500, 243.540], ["M9", 642.500, 243.540], ["M9", 682.500, 243.540], ["M9", 687.500, 243.540], ["M9", 692.500, 243.540], ["M9", 732.500, 243.540], ["M9", 737.500, 243.540], ["M9", 742.500, 243.540], ["M9", 782.500, 243.540], ["M9", 787.500, 243.540], ["M9", 792.500, 243.540], ["M9", 832.500, 243.540], ["M9", 837.500, 243.540], ["M9", 842.500, 243.540], ["M9", 882.500, 243.540], ["M9", 887.500, 243.540], ["M9", 892.500, 243.540], ["M9", 932.500, 243.540], ["M9", 937.500, 243.540], ["M9", 942.500, 243.540], ["M9", 982.500, 243.540], ["M9", 987.500, 243.540], ["M9", 992.500, 243.540], ["M9", 32.500, 343.540], ["M9", 37.500, 343.540], ["M9", 42.500, 343.540], ["M9", 82.500, 343.540], ["M9", 87.500, 343.540], ["M9", 92.500, 343.540], ["M9", 132.500, 343.540], ["M9", 137.500, 343.540], ["M9", 142.500, 343.540], ["M9", 182.500, 343.540], ["M9", 187.500, 343.540], ["M9", 192.500, 343.540], ["M9", 232.500, 343.540], ["M9", 237.500, 343.540], ["M9", 242.500, 343.540], ["M9", 282.500, 343.540], ["M9", 287.500, 343.540], ["M9", 292.500, 343.540], ["M9", 332.500, 343.540], ["M9", 337.500, 343.540], ["M9", 342.500, 343.540], ["M9", 382.500, 343.540], ["M9", 387.500, 343.540], ["M9", 392.500, 343.540], ["M9", 432.500, 343.540], ["M9", 437.500, 343.540], ["M9", 442.500, 343.540], ["M9", 482.500, 343.540], ["M9", 487.500, 343.540], ["M9", 492.500, 343.540], ["M9", 532.500, 343.540], ["M9", 537.500, 343.540], ["M9", 542.500, 343.540], ["M9", 582.500, 343.540], ["M9", 587.500, 343.540], ["M9", 592.500, 343.540], ["M9", 632.500, 343.540], ["M9", 637.500, 343.540], ["M9", 642.500, 343.540], ["M9", 682.500, 343.540], ["M9", 687.500, 343.540], ["M9", 692.500, 343.540], ["M9", 732.500, 343.540], ["M9", 737.500, 343.540], ["M9", 742.500, 343.540], ["M9", 782.500, 343.540], ["M9", 787.500, 343.540], ["M9", 792.500, 343.540], ["M9", 832.500, 343.540], ["M9", 837.500, 343.540], ["M9", 842.500, 343.540], ["M9", 882.500, 343.540], ["M9", 887.500, 343.540], ["M9", 892.500, 343.540], ["M9", 932.500, 343.540], ["M9", 937.500, 343.540], ["M9", 942.500, 343.540], ["M9", 982.500, 343.540], ["M9", 987.500, 343.540], ["M9", 992.500, 343.540], ["M9", 32.500, 443.540], ["M9", 37.500, 443.540], ["M9", 42.500, 443.540], ["M9", 82.500, 443.540], ["M9", 87.500, 443.540], ["M9", 92.500, 443.540], ["M9", 132.500, 443.540], ["M9", 137.500, 443.540], ["M9", 142.500, 443.540], ["M9", 182.500, 443.540], ["M9", 187.500, 443.540], ["M9", 192.500, 443.540], ["M9", 232.500, 443.540], ["M9", 237.500, 443.540], ["M9", 242.500, 443.540], ["M9", 282.500, 443.540], ["M9", 287.500, 443.540], ["M9", 292.500, 443.540], ["M9", 332.500, 443.540], ["M9", 337.500, 443.540], ["M9", 342.500, 443.540], ["M9", 382.500, 443.540], ["M9", 387.500, 443.540], ["M9", 392.500, 443.540], ["M9", 432.500, 443.540], ["M9", 437.500, 443.540], ["M9", 442.500, 443.540], ["M9", 482.500, 443.540], ["M9", 487.500, 443.540], ["M9", 492.500, 443.540], ["M9", 532.500, 443.540], ["M9", 537.500, 443.540], ["M9", 542.500, 443.540], ["M9", 582.500, 443.540], ["M9", 587.500, 443.540], ["M9", 592.500, 443.540], ["M9", 632.500, 443.540], ["M9", 637.500, 443.540], ["M9", 642.500, 443.540], ["M9", 682.500, 443.540], ["M9", 687.500, 443.540], ["M9", 692.500, 443.540], ["M9", 732.500, 443.540], ["M9", 737.500, 443.540], ["M9", 742.500, 443.540], ["M9", 782.500, 443.540], ["M9", 787.500, 443.540], ["M9", 792.500, 443.540], ["M9", 832.500, 443.540], ["M9", 837.500, 443.540], ["M9", 842.500, 443.540], ["M9", 882.500, 443.540], ["M9", 887.500, 443.540], ["M9", 892.500, 443.540], ["M9", 932.500, 443.540], ["M9", 937.500, 443.540], ["M9", 942.500, 443.540], ["M9", 982.500, 443.540], ["M9", 987.500, 443.540], ["M9", 992.500, 443.540]]
VSS = [["M9", 7.500, 93.540], ["M9", 12.500, 93.540], ["M9", 17.500, 93.540], ["M9", 57.500, 93.540], ["M9", 62.500, 93.540], ["M9", 67.500, 93.540], ["M9", 107.500, 93.540], ["M9", 112.500, 93.540], ["M9", 117.500, 93.540], ["M9", 157.500, 93.540], ["M9", 162.500, 93.540], ["M9", 167.500, 93.540], ["M9", 207.500, 93.540], ["M9", 212.500, 93.540], ["M9", 217.500, 93.540], ["M9", 257.500, 93.540], ["M9", 262.500, 93.540], ["M9", 267.500, 93.540], ["M9", 307.500, 93.540], ["M9", 312.500, 93.540], ["M9", 317.500, 93.540], ["M9", 357.500, 93.540], ["M9", 362.500, 93.540], ["M9", 367.500, 93.540], ["M9", 407.500, 93.540], ["M9", 412.500, 93.540], ["M9", 417.500, 93.540], ["M9", 457.500, 93.540], ["M9", 462.500, 93.540], ["M9", 467.500, 93.540], ["M9", 507.500, 93.540], ["M9", 512.500, 93.540], ["M9", 517.500, 93.540], ["M9", 557.500, 93.540], ["M9", 562.500, 93.540], ["M9", 567.500, 93.540], ["M9", 607.500, 93.540], ["M9", 612.500, 93.540], ["M9", 617.500, 93.540], ["M9", 657.500, 93.540], ["M9", 662.500, 93.540], ["M9", 667.500, 93.540], ["M9", 707.500, 93.540], ["M9", 712.500, 93.540], ["M9", 717.500, 93.540], ["M9", 757.500, 93.540], ["M9", 762.500, 93.540], ["M9", 767.500, 93.540], ["M9", 807.500, 93.540], ["M9", 812.500, 93.540], ["M9", 817.500, 93.540], ["M9", 857.500, 93.540], ["M9", 862.500, 93.540], ["M9", 867.500, 93.540], ["M9", 907.500, 93.540], ["M9", 912.500, 93.540], ["M9", 917.500, 93.540], ["M9", 957.500, 93.540], ["M9", 962.500, 93.540], ["M9", 967.500, 93.540], ["M9", 1007.500, 93.540], ["M9", 1012.500, 93.540], ["M9", 1017.500, 93.540], ["M9", 7.500, 193.540], ["M9", 12.500, 193.540], ["M9", 17.500, 193.540], ["M9", 57.500, 193.540], ["M9", 62.500, 193.540], ["M9", 67.500, 193.540], ["M9", 107.500, 193.540], ["M9", 112.500, 193.540], ["M9", 117.500, 193.540], ["M9", 157.500, 193.540], ["M9", 162.500, 193.540], ["M9", 167.500, 193.540], ["M9", 207.500, 193.540], ["M9", 212.500, 193.540], ["M9", 217.500, 193.540], ["M9", 257.500, 193.540], ["M9", 262.500, 193.540], ["M9", 267.500, 193.540], ["M9", 307.500, 193.540], ["M9", 312.500, 193.540], ["M9", 317.500, 193.540], ["M9", 357.500, 193.540], ["M9", 362.500, 193.540], ["M9", 367.500, 193.540], ["M9", 407.500, 193.540], ["M9", 412.500, 193.540], ["M9", 417.500, 193.540], ["M9", 457.500, 193.540], ["M9", 462.500, 193.540], ["M9", 467.500, 193.540], ["M9", 507.500, 193.540], ["M9", 512.500, 193.540], ["M9", 517.500, 193.540], ["M9", 557.500, 193.540], ["M9", 562.500, 193.540], ["M9", 567.500, 193.540], ["M9", 607.500, 193.540], ["M9", 612.500, 193.540], ["M9", 617.500, 193.540], ["M9", 657.500, 193.540], ["M9", 662.500, 193.540], ["M9", 667.500, 193.540], ["M9", 707.500, 193.540], ["M9", 712.500, 193.540], ["M9", 717.500, 193.540], ["M9", 757.500, 193.540], ["M9", 762.500, 193.540], ["M9", 767.500, 193.540], ["M9", 807.500, 193.540], ["M9", 812.500, 193.540], ["M9", 817.500, 193.540], ["M9", 857.500, 193.540], ["M9", 862.500, 193.540], ["M9", 867.500, 193.540], ["M9", 907.500, 193.540], ["M9", 912.500, 193.540], ["M9", 917.500, 193.540], ["M9", 957.500, 193.540], ["M9", 962.500, 193.540], ["M9", 967.500, 193.540], ["M9", 1007.500, 193.540], ["M9", 1012.500, 193.540], ["M9", 1017.500, 193.540], ["M9", 7.500, 293.540], ["M9", 12.500, 293.540], ["M9", 17.500, 293.540], ["M9", 57.500, 293.540], ["M9", 62.500, 293.540], ["M9", 67.500, 293.540], ["M9", 107.500, 293.540], ["M9", 112.500, 293.540], ["M9", 117.500, 293.540], ["M9", 157.500, 293.540], ["M9", 162.500, 293.540], ["M9", 167.500, 293.540], ["M9", 207.500, 293.540], ["M9", 212.500, 293.540], ["M9", 217.500, 293.540], ["M9", 257.500, 293.540], ["M9", 262.500, 293.540], ["M9", 267.500, 293.540], ["M9", 307.500, 293.540], ["M9", 312.500, 293.540], ["M9", 317.500, 293.540], ["M9", 357.500, 293.540], ["M9", 362.500, 293.540], ["M9", 367.500, 293.540], ["M9", 407.500, 293.540], ["M9", 412.500, 293.540], ["M9", 417.500, 293.540], ["M9", 457.500, 293.540], ["M9", 462.500, 293.540], ["M9", 467.500, 293.540], ["M9", 507.500, 293.540], ["M9", 512.500, 293.540], ["M9", 517.500, 293.540], ["M9", 557.500, 293.540], ["M9", 562.500, 293.540], ["M9", 567.500, 293.540], ["M9", 607.500, 293.540], ["M9", 612.500, 293.540], ["M9", 617.500, 293.540], ["M9", 657.500, 293.540], ["M9", 662.500, 293.540], ["M9", 667.500, 293.540], ["M9", 707.500, 293.540], ["M9", 712.500, 293.540], ["M9", 717.500, 293.540], ["M9", 757.500, 293.540], ["M9", 762.500, 293.540], ["M9", 767.500, 293.540], ["M9", 807.500, 293.540], ["M9", 812.500, 293.540], ["M9", 817.500, 293.540], ["M9", 857.500, 293.540], ["M9", 862.500, 293.540], ["M9", 867.500, 293.540], ["M9", 907.500, 293.540], ["M9", 912.500, 293.540], ["M9", 917.500, 293.540], ["M9", 957.500, 293.540], ["M9", 962.500, 293.540], ["M9", 967.500, 293.540], ["M9", 1007.500, 293.540], ["M9", 1012.500, 293.540], ["M9", 1017.500, 293.540], ["M9", 7.500, 393.540], ["M9", 12.500, 393.540], ["M9", 17.500, 393.540], ["M9", 57.500, 393.540], ["M9", 62.500, 393.540], ["M9", 67.500, 393.540], ["M9", 107.500, 393.540], ["M9", 112.500, 393.540], ["M9", 117.500, 393.540], ["M9", 157.500, 393.540], ["M9", 162.500, 393.540], ["M9", 167.500, 393.540], ["M9", 207.500, 393.540], ["M9", 212.500, 393.540], ["M9", 217.500, 393.540], ["M9", 257.500, 393.540], ["M9", 262.500, 393.540], ["M9", 267.500, 393.540], ["M9", 307.500, 393.540], ["M9", 312.500, 393.540], ["M9", 317.500, 393.540], ["M9", 357.500, 393.540], ["M9", 362.500, 393.540], ["M9", 367.500, 393.540], ["M9", 407.500, 393.540], ["M9", 412.500, 393.540], ["M9", 417.500, 393.540], ["M9", 457.500, 393.540], ["M9", 462.500, 393.540], ["M9", 467.500, 393.540], ["M9", 507.500, 393.540], ["M9", 512.500, 393.540], ["M9", 517.500, 393.540], ["M9", 557.500, 393.540], ["M9", 562.500, 393.540], ["M9", 567.500, 393.540], ["M9", 607.500, 393.540], ["M9", 612.500, 393.540], ["M9", 617.500, 393.540], ["M9", 657.500, 393.540], ["M9", 662.500, 393.540], ["M9", 667.500, 393.540], ["M9", 707.500, 393.540], ["M9", 712.500, 393.540], ["M9", 717.500, 393.540], ["M9", 757.500, 393.540], ["M9", 762.500, 393.540], ["M9", 767.500, 393.540], ["M9", 807.500, 393.540], ["M9", 812.500, 393.540], ["M9", 817.500, 393.540], ["M9", 857.500, 393.540], ["M9", 862.500, 393.540], ["M9", 867.500, 393.540], ["M9", 907.500, 393.540], ["M9", 912.500, 393.540], ["M9", 917.500, 393.540], ["M9", 957.500, 393.540], ["M9", 962.500, 393.540], ["M9", 967.500, 393.540], ["M9", 1007.500, 393.540], ["M9", 1012.500, 393.540], ["M9", 1017.500, 393.540]]
