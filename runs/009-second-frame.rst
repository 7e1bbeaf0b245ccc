.. ==========================================================================
.. 009-second-frame.rst
.. The top bench's second frame and reset-bypass checks, and a whole
.. sign-off run of both levels
.. ==========================================================================

==========================================================================
Run 009: the top bench's second frame, the reset bypass, and sign-off
==========================================================================

Run 008 left six mutants of the top surviving its bench, four of them with
a written reason, two of which only a second frame showed (long run
``workload +next=top_t2``), and it judged the top's own logic over the
four-token frame's MLP, about 1 mW under the two-token frame's. This
record covers the bench changes that followed and the whole sign-off run
that judged them. The RTL, constraints, flow and layouts are those of run
008: both levels' finished DEF and GDS came out as the same bytes.

1 Bench changes
===============

Workload run (top)
  The checked four-token frame is now always followed by a second frame
  (``top_t2``, two tokens, no merge) with no reset between. The first
  frame drains with ``res_tready`` high between its scheduled stalls, so
  the result credits run ahead of the tiles; the second frame's results
  see random stalls and a 1,000-cycle stall inside each of its first two
  tiles. The power window (``mlp_from_ns`` to ``mlp_to_ns``) is now the
  second frame's MLP, where both MAC rows are busy. The long run that gave
  the second frame before now takes ``top_t1`` as its second frame.

``test_mode`` run (top)
  An acknowledged read is held across a reset in capture, and ``reg_ack``
  must show again as soon as ``rst_n`` rises, before any edge; then a
  reset in capture is released with a token beat for the dropped tile 7
  waiting, and ``tok_tready`` must rise after the second or third edge of
  ``scan_clk_top``. Both follow from the bypassed reset synchronizers,
  which the interface specification (section 6) now states with their
  timing.

2 Mutants
=========

Each change was first seen to catch a fault by hand, in the Verilator
bench built as sign-off builds it, with the fault written into a copy of
the RTL:

=========================================================  ================================================
Fault                                                      Result
=========================================================  ================================================
``vte_res_router.sv:203``, the drain end at tile 5 leaves  workload: result beats of tile 0 differ in the
the credit limit open                                      second frame (146 errors)
``vte_res_router.sv:75``, the length calculation starts    workload: 128 result beats missing in the
in its second phase                                        second frame
``vte_rst_sync.sv:28`` at ``u_reg_port.u_core_rst_sync``,  test_mode: ``reg_ack`` stays low after the
bypass removed                                             release in capture
``vte_rst_sync.sv:28`` at ``u_rst_sync``, bypass removed   test_mode: ``tok_tready`` first rises after the
                                                           fourth capture edge
``vte_res_router.sv:80``, the merge count left out of the  passes: tile 0 ends the first frame holding up to
result length                                              16 credits past its last word, which it spends on
                                                           its first words of the next frame; no output
                                                           value or order changes
=========================================================  ================================================

In sign-off's draw, the top's mutant check went from 27 of 30 and 17 of
20 (run 008) to 28 of 30 and 19 of 20. The three survivors, each with its
reason in ``signoff/vte_top.toml``, are ``scan_in[28]`` inverted at tile 2
(the tile's RTL does not read it), the router's ``up2_valid`` reset (only
a reset of one edge, which the specification does not allow, leaves a
stray word) and the result length's merge count (above). Run 008's notes
had left two of its six survivors out.

3 The sign-off run
==================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a clean
clone with an empty build folder. The clone was first at commit 94d7cc2,
where make laid out both levels from RTL to GDS at four layout threads
and started the tile's sign-off; that run was stopped when the
``test_mode`` check of section 1 was added. The clone was then moved to
commit 2ab3299, which differs only in the top's bench, the sign-off
configuration's comments and documents, and ``make signoff`` found every
layout stage current (its stamps follow the inputs' content) and ran the
tile's whole sign-off, then the top's, with ``make -k CHECK_STAGE=finish
checks`` beside them, all at 2ab3299. The finished DEF and GDS of both
levels are the same bytes as run 008's (DEF md5 ec2aa9bd... and
d451aa62..., GDS md5 babf1947... and 92e43a87...).

The tile's verdict::

    PASS  bench        9 of 9 items passed, 109 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        51 of 51 items passed, 695 s
    PASS  power        3 of 3 items passed, 1127 s
    PASS  ir           2 of 2 items passed, 1758 s
    PASS  gatesim      12 of 12 items passed, 1831 s
    PASS  drc          3 of 3 items passed, 2491 s
    PASS  mutants      2 of 2 items passed, 2628 s
    SIGNOFF PASS vte_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.002549 ns, wgt_data[6] to bus_data_q[6]$_DFF_P_/D
    hold/func/FF   0.004995 ns, wgt_data[80] to bus_data_q[80]$_DFF_P_/D
    drop/VDD       0.72643 % (at most 0.8), 5.09 mV at clkbuf_6_26__f_clk
    drop/VSS       0.678 % (at most 0.8), 4.75 mV at clkbuf_6_26__f_clk
    total          34.52 mW on the run test=workload, mode func, corner TT
    mutants        all 26 of 30, control 16 of 20 (one of each proved equivalent)

The top's verdict::

    PASS  bench        14 of 14 items passed, 182 s
            note: the runs took 124 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  gatesim      12 of 12 items passed, 489 s
    PASS  power        4 of 4 items passed, 1013 s
    PASS  mutants      3 of 3 items passed, 1541 s
    PASS  ir           2 of 2 items passed, 1949 s
    PASS  slack        72 of 72 items passed, 2159 s
    OPEN  sdc          33 of 34 items passed, 2465 s
            fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 36 more:
            [0.282, 2.046] ns against the mean clock arrival at SS (min at most 0,
            max at least 1.6) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3581 s
    SIGNOFF OPEN vte_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS  0.003653 ns, wgt_tdata[35] to u_dn_bus.bus0_data[35]$_DFF_P_/D
    hold/func/FF   0.002411 ns, u_tile1/res_data[16] to u_res_router.up1_data[1][16]$_DFF_P_/D
    hold/capture/FF 0.003447 ns, u_dn_bus.tile_wgt_valid[5]$_DFF_P_/QN to u_tile5/wgt_valid
    drop/VDD       1.302 % (at most 1.6), 9.11 mV at clkbuf_balance_top_10
    drop/VSS       1.4604 % (at most 1.6), 10.2 mV at clkbuf_0__02807_
    total          216.6 mW on the run test=workload, mode func, corner TT
                   (activity from 225,931 to 235,089 ns, the second frame's MLP)
    mutants        all 28 of 30, control 19 of 20
    coverage       lines 99.09%, branches 98.25%
    final/test=test_mode  passes from seed1, seed2, seed3, ones

Against run 008, the top's power rises from 215.8 to 216.6 mW and its drop
from 1.28% to 1.30% (VDD) and 1.44% to 1.46% (VSS), all within 1.6%, with
the power window on the two-token frame's MLP. Slack is unchanged, since
the layouts are. The hand-off (``make handoff check-handoff``) ran again in
the same clone at 2ab3299: 30 files, and all 78 read-back figures agree
with the flow's to 0 ps.

4 Own checks
============

From ``build/checks/checks.log`` of the run::

    scan_shift: 13 chains of 1228 to 1229 flops, 29 SRAMs watched
    scan_shift: 0 SRAM clock edges in shift
    scan_shift: PASS vte_tile
    scan_shift: 40 chains of 2456 to 2538 flops, 174 SRAMs watched
    scan_shift: chain 0  2458 flops  146 bits compared  on scan_clk_p0
    scan_shift: chain 13  2458 flops  146 bits compared  on scan_clk_p1
    scan_shift: chain 26  2458 flops  146 bits compared  on scan_clk_p2
    scan_shift: chain 39  2538 flops  66 bits compared  on scan_clk_top
    scan_shift: 0 SRAM clock edges in shift
    scan_shift: PASS vte_top
    reset_x: PASS vte_top
    func     slow   setup         2.8          0.0  PASS
    func     slow   hold         21.9          0.0  PASS
    func     fast   setup       131.4          0.0  PASS
    func     fast   hold          3.7          0.0  PASS
    shift    slow   setup       255.0          0.0  PASS
    shift    fast   hold          8.5          0.0  PASS
    capture  slow   setup        82.1          0.0  PASS
    capture  fast   hold          8.5          0.0  PASS
    cell_mix: vte_tile utilization 91.9%, SLVT 15.1%, hold buffers 4.41%
    cell_mix: vte_top utilization 98.6%, SLVT 0.0%, hold buffers 1.94%
    rail      sources    drop_mv     drop_pct    x1.25_pct  limit_pct
    VDD          1302       2.15        0.308        0.385        1.0   (tile)
    VSS          1302       1.68        0.239        0.299        1.0   (tile)
    VDD           300       2.74        0.391        0.489        2.0   (top)
    VSS           252       4.35        0.622        0.777        2.0   (top)
    equiv.rpt: both parts pass

The own checks first ran beside the tile's sign-off while the clone was
at 94d7cc2; their reports were moved aside once the clone was at
2ab3299, and ``make -k CHECK_STAGE=finish checks`` ran them all again
there (exit 0), with the same figures. ``make long-runs`` (``tools/long_runs.sh``
over ``tests/long_runs.txt``) ran in the same clone: 16 of 16 pass, and in
all six top runs every weight beat is written by all six tiles in one
cycle, 6 cycles after capture.

CI's dry run (``.ci/run`` in a clean clone, empty build folder and
``HOME``) passed in 17 min 44 s at bdec9d0, the documents' commit after
2ab3299, on an otherwise idle machine, and in 22 minutes at 2ab3299 beside
this sign-off run.

5 Retried ``tool:`` rows
========================

* ``vte_top:sdc``: ``signoff run --only sdc`` on the release layouts, under
  sign-off 1.6d, gives the same reading as before (39 ports, [0.282,
  2.046] ns against the mean clock arrival at SS), in 1,098 s.
* ``equiv.vte_top.direct``: the same job on the release netlist ends
  without an answer in about three minutes; with the checker's own
  suggestion (``unset_registers: chosen_after_reset``) and ``test_mode``
  held at 0 as well, it ends without one when the search's share of the
  1,800 s budget runs out, at 1,132 s. The two-part proof stands in and
  passes.

6 Not run or still open
=======================

* The top's ``sdc`` row and its early-run twin, and the direct
  equivalence proof of the top, stay open as ``tool:`` rows (section 5).
* Global-route overflow: the top's one track beside tile 4's ``clk`` and
  ``wgt_valid`` pins and the tile's four tracks, all cleared by detailed
  routing (run 008, section 3).
* The top's bench items take 124 s in all and the tile's 52 s,
  over sign-off's 40 s advice; the second frame added about 20 s.
* Surviving mutants with written reasons: eight at the tile, three at the
  top.
* The activity-rate measurement has no bound of its own; it was seen to
  fail on a run that prints no window (``doc/design_review.rst``,
  section 4).
* The 128-token attention window of review finding R2 was not run.
* The four-state simulator warns that ``READ_WDATA`` is used ahead of its
  declaration in ``tb/vte_tb.sv``, where the new ``hold_acknowledged_read``
  task reads it; both simulators accept it, and the declaration is to move
  up at the bench's next change.
