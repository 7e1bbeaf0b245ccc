.. ==========================================================================
.. 013-stream-window.rst
.. A short core reset at the register port, the stream window, and e077a63
.. ==========================================================================

==========================================================================
Run 013: a short core reset at the register port, the stream window
==========================================================================

This record covers one repair of the register port, the top's new layout
with the port buffers kept at the reset strings' gates, and the release
run that judged both at commit e077a63. The tile's RTL and layout are
unchanged: its finished DEF is the same bytes as in runs 008 to 012 (md5
ec2aa9bd...).

1 Changes
=========

Register port (commit 61d72ce)
  The handshake acted on a sample of the core's acknowledge taken at the
  edge before ``rst_n`` fell. With a reset of four core cycles that falls
  0.2 ns after the edge at which the port samples the acknowledge and
  rises before the next, the port dropped its request at that next edge,
  although the request had stayed up through the reset and the core,
  once out of it, had already performed the access again on the reset
  values. The port then raised the request once more, so the access was
  performed twice and the host saw only the second response. The sample
  (``ack_taken``) is now cleared by the port's view of the core reset, as
  the synchronizer and sample before it are, so the request stays up
  through the reset and is performed once after it. The top bench's
  ``reset_response`` test adds such a reset after each of edges 2 to 8,
  with a write of ``TOKENS`` and with START. On the old port it failed at
  edge 4::

      ERROR at 4218.300 ns: rst_n after edge 4 (4 core cycles): write performed after the reset acknowledged with 00000042, expected 00000080
      ERROR at 6658.300 ns: START met by a reset after edge 4: ERROR set

  and it passes on the new one.

Reset strings and port buffers (commit 86d07fc)
  The reset strings' script no longer takes the buffers of ``wgt_tready``,
  ``tok_tready`` and ``res_tvalid`` out: the gates drive the ports through
  them, and they stand beside the gates. The ECO's hold repair ahead of
  the window balance, which had raised the top's hold buffers to 7.47% of
  its cell area, is taken out.

Weight ready (commit 675a1ce)
  Synthesis had folded ``wgt_tvalid`` six levels deep into the room and
  credit logic, through single-drive OR cells whose delay at SS is about
  four times that at FF. The window of the two weight ready registers
  between SS setup and FF hold was then negative whatever the balance did:
  -7.9 ps of setup and -2.7 ps of hold at the finish stage of the first
  layout below, a window 14 ps short. The ready is now written as
  ``wgt_take`` selecting between two results that the registers and the
  token pins decide, each kept as a net of its own, so that the pin passes
  two gates. The seven top bench tests pass on it in the simulator, and
  the top's mutant check passes with the same four survivors as in run
  012.

Layout (commit c35f3c4)
  * The weight ready registers are led by about 55 ps like the valid and
    take registers; the token ready registers keep their lag buffers.
  * The beat count and credit registers join the west input region. Left
    free on the new netlist, the credits went some 400 um east toward the
    tiles' credit returns, and their paths to the ready registers missed
    setup by 191 ps at the route stage.
  * The ECO's hold repair keeps the ECO's setup margin. Sized to mend hold
    alone, a stream port buffer had left its end 0.8 ps of setup by the
    ECO's estimate, and -6.7 ps once routed.
  * The window balance takes the ends within 12 ps of setup as well as
    those short of the hold margin, and holds them above 12 ps, since the
    routed stream ends read up to 12 ps slower than its estimate.
  * Each pass of the balance works only on the ends still short of a
    margin: on the same routed layout the top's ECO took 389 s in place of
    1,582 s.

2 The layouts
=============

Each layout of the top below was built from the same tile, and judged at
the finish stage (SS and FF, the flow's extraction):

==============================================  ==========  ===========  ===========  ========
Layout                                          Setup WNS   Hold WNS FF  Hold cells   ECO time
==============================================  ==========  ===========  ===========  ========
Port buffers kept, no hold repair ahead         -7.9 ps     -2.7 ps      3.69%        1,582 s
Same, faster balance                            -6.2 ps     -3.2 ps      3.70%        389 s
New weight ready, leads, no input region        -191 ps     (route)      (route)      stopped
With the input region                           -6.7 ps     met          4.16%        59 s
Hold repair keeps the setup margin              -5.9 ps     met          4.15%        120 s
The same with a setup margin of 15 ps           -5.2 ps     -4.9 ps      4.13%        268 s
Balance to 12 ps of setup (e077a63)             -0.2 ps     met          4.16%        236 s
==============================================  ==========  ===========  ===========  ========

In the first two rows the worst ends are the weight ready registers, in
the others the stream data and valid registers. On the layout of the
fifth row sign-off's slack check read -4.1 ps of setup at SS
(``wgt_tvalid`` into ``u_dn_bus.bus0_valid``) and +4.2 ps of hold at FF;
on the last, +9.6 ps and +1.8 ps, in function.

3 The release run
=================

``.ci/run`` ran first in a clean clone at commit e077a63 with an empty
build folder and ``HOME``: CI PASS in 1,317 s, with the top's ECO at
228 s. Its layouts are the release layouts: the tile's finished DEF is
the same bytes as in runs 008 to 012, and the top's is new (DEF md5
a455e99b...), the same bytes as the last development layout of section 2.
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` then ran in the
same clone, with the project's own checks beside it, and ``make
long-runs``, ``make handoff check-handoff``, ``make scan-report`` and
``make doc-images`` followed beside the tile's sign-off. The tile gave
SIGNOFF PASS, with the same figures as in runs 011 and 012::

    SIGNOFF PASS vte_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.002549 hold_slack_ns=0.004995 power_mw=34.521

The top's run at e077a63 was stopped after 38 minutes, when its
``slack`` and ``electrical`` checks had failed on rows of the open list
alone::

    FAIL  electrical   19 of 20 items passed, 1865 s
            fail pending/port_buffers: nothing fails under the pending row vte_top:electrical:port_buffers: remove the row
    FAIL  slack        72 of 73 items passed, 1866 s
            fail pending/*: nothing fails under the pending row vte_top:slack: remove the row

Every other check that had ended by then passed (``lvs``, ``parasitics``,
``gatesim``, ``mutants``, ``power``, ``crossings``, ``sdc`` among them).
Commit c741baf takes those two rows out, and the rows of the own checks
that the layout passes. Both levels' whole sign-off runs were then made
at c741baf in a clone whose build folder was that of e077a63's CI run,
since c741baf changes no input of the flow: the top's (``signoff run
signoff/vte_top.toml -j 7 --record``) and, beside it, the tile's again
(``-j 7 --record``, its report in a folder of its own). The top's
``levels`` check reads the tile's report of the e077a63 run, on the same
GDS and RTL. The verdicts::

    SIGNOFF PASS vte_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  ir           0 of 2 items passed, 3079 s
            fail drop/VDD: 1.8621 % (at most 1.6), 13 mV at clkbuf_balance_s0_16 (478.494, 242.73)
            fail drop/VSS: 2.0104 % (at most 1.6), 14.1 mV at clkbuf_balance_s0_16 (478.494, 243)
    SIGNOFF FAIL vte_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
    figures: power_mw=217.65 setup_slack_ns=0.009592 hold_slack_ns=0.001829 wire_length_um=3.2562e+05

The top's run took 4,836 s beside the tile's. Its ``slack``, ``electrical``
(the three ports' buffers included), ``sdc``, ``drc``, ``lvs``,
``crossings`` (with the acknowledge sample's new clear), ``power`` and
``levels`` checks pass. Setup is met by 9.6 ps and hold by 1.8 ps over
every mode and corner. It fails on its static drop alone. The five
lowest points of VDD are balance buffers of four branches of the clock
controller (``clkbuf_balance_s0_16``, ``s0_3``, ``s1_14``, ``s2_11`` and
``p1_6``) within 2 um of each other on the row at y = 242.7 um, and all
80 cells over 1.6% lie within 20 um of them. The layout of run 012 had its
worst drop elsewhere, at 1.336%. The top is therefore not signed off, and
``vte_top:ir`` joins the open list with this figure and cause.

The top's figures against run 012, from sign-off:

=================================  ===========================  ===========================
Figure                             Run 012 (c2f5447)            Run 013 (e077a63, c741baf)
=================================  ===========================  ===========================
Verdict                            FAIL, run 012 section 3      FAIL on ``ir`` alone
Setup, every mode                  -7.73 ps (``wgt_tdata[111]``)  +9.6 ps
Hold, every mode                   -0.79 ps (``wgt_tdata[30]``)   +1.8 ps
Port buffers                       three missing                all in place
Drop, VDD and VSS                  1.336% and 1.333% (d874d8b)  1.862% and 2.010%
Hold buffers (own check)           7.47%                        4.16%
Power                              218.22 mW (d874d8b)          217.65 mW
=================================  ===========================  ===========================

4 Own checks
============

From the own checks of the release clone::

    scan_shift: chain 39  2569 flops  66 bits compared  66 after capture  on scan_clk_top
    scan_shift: PASS vte_top
    reset_x: PASS vte_top
    func     slow   setup         1.0          0.0  PASS
    func     fast   hold          3.7          0.0  PASS
    shift    slow   setup       288.5          0.0  PASS
    shift    fast   hold          3.7          0.0  PASS
    capture  slow   setup        49.9          0.0  PASS
    capture  fast   hold          3.7          0.0  PASS
    cell_mix: vte_tile utilization 91.9%, SLVT 15.1%, hold buffers 4.41%
    cell_mix: vte_top utilization 98.6%, SLVT 1.2%, hold buffers 4.16%
    VDD           300       2.86        0.408        0.510        2.0   (top, shift)
    VSS           252       4.37        0.624        0.780        2.0   (top, shift)

Flat timing's worst end at SS in function is ``wgt_tdata[64]`` into
``bus0_data[64]`` (+1.0 ps), and ``rst_n`` to ``wgt_tready`` meets its
bound by 29.3 ps (``tok_tready`` 101.1 ps and ``res_tvalid`` 147.0 ps at
the flow's finish stage), with the ports' buffers in place. The flow's
own finish stage reads -0.2 ps of setup at that end, on its own
extraction; it stays in ``signoff/pending``. The equivalence reports of
both levels (the tile in one step, the top in two) pass. The top's direct
proof was tried again on the new netlist: no answer (exit 2) after 130 s,
with the same diagnosis as in runs 010 to 012. Its ``tool:`` row is
restated.

Chains, from ``make scan-report``: 12 pair chains of 2,459 flops, 27 of
2,457 and the top's own of 2,569 (4.36% apart, within the 5% bar), with
39 scan input stages outside the chains. The top's own chain lost the
acknowledge sample, which now has an asynchronous clear.

``make handoff check-handoff``: all 78 read-back figures of the handed-off
SDCs agree with the flow's to 0 ps. ``make long-runs``: 16 of 16 pass.
``runs/signoff.csv`` is renewed from this run.

5 Not run or still open
=======================

* Top, static drop at the workload: VDD 1.862% and VSS 2.010% against
  1.6%, at ``clkbuf_balance_s0_16`` (478.5, 242.7) um. Five BUFx12f
  balance buffers of branches s0, s1, s2 and p1 of the clock controller
  stand within 2 um of each other on that row, and all 80 cells over the
  bar lie within 20 um of them. Listed as ``vte_top:ir``; the fix (the
  balance rows' buffers kept apart where the rows meet) needs a new
  layout and a whole sign-off run, and was not made in this run.
* The flow's own finish stage reads -0.2 ps of setup at SS at
  ``wgt_tdata[64]`` (section 4); sign-off reads +9.6 ps there. Listed as
  ``route.vte_top.setup_wns_slow_ps``.
* ``equiv.vte_top.direct`` stays a ``tool:`` row; the two-part proof and
  sign-off's own equivalence check pass.
* The acknowledge sample's clear reaches the handshake's state flops
  within an edge: a core reset that falls within their setup and hold
  window of the edge at which the port acts on the sample can step some of
  them and not others. Found by reasoning; no test reaches it.
* Global-route overflow: one track at the top beside tile 4's ``clk`` and
  ``wgt_valid`` pins, and one track on each of five gcell edges at the
  tile; detailed routing clears them.
* The bench items take about 173 s at the top and 45 s at the tile, over
  sign-off's 40 s advice. Surviving mutants with written reasons: eight
  at the tile, four at the top, the same as in run 012.
* The layouts of section 2 other than the last were built on development
  trees and are not kept. The new bench test was seen to fail on the old
  port.
