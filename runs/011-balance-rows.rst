.. ==========================================================================
.. 011-balance-rows.rst
.. The clock controller's balance rows spread, and the release run at 2c65024
.. ==========================================================================

==========================================================================
Run 011: the balance rows spread, and the release run at 2c65024
==========================================================================

Run 010 left the top SIGNOFF FAIL on one check, ``ir``: 1.684% on VDD and
1.860% on VSS against 1.6%, at the balance buffers of the clock
controller's branches, whose rows stood stacked at their multiplexers in
the middle of the central channel. This record covers the change that
spread those rows, the release run that judged it, the cause of the drop
that the release run still found, and a fix of that cause checked on a
development layout. The tile is unchanged: its finished DEF and GDS are
the same bytes as in runs 008 to 010 (md5 ec2aa9bd... and babf1947...).

1 Change
========

Commit 2c65024 changes the top's layout flow in two places.

Balance rows
  Each branch's row of balance buffers runs from its multiplexer along
  the central channel toward the centroid of its loads, one buffer every
  4 um (``balance_buffer_pitch``), and turns back halfway where the loads
  stand nearer than the row is long. The branches' rows start offset by a
  share of the pitch. Sending the rows east and west in turn, as tried in
  run 010 on a development layout, had met the drop, but the rows whose
  loads lay the other way drove wires of up to 116 um back across the
  row, and the tree's latency grew by about 34 ps at SS, which the
  derates charged on the stream ports' windows.

Window balance in the ECO
  The two weight ready registers take setup and hold from ``wgt_tvalid``
  through the same cells, so the ECO balances their windows at its end.
  Centring now compares the ends' shortfalls from their margins from the
  worst up, so that one end can be centred while the other cannot move;
  the end registers try their own drive and threshold twins; and the lag
  buffers and data-pin pads come from finer lists, in steps of a few ps
  instead of about 25 ps.

2 The release run
=================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a clean
clone at commit 2c65024 with an empty build folder: both levels from RTL
to GDS at four layout threads (about 15 minutes), then the tile's whole
sign-off, then the top's, with the project's own checks beside them.
``make long-runs`` and ``make handoff check-handoff`` followed in the same
clone, beside the top's sign-off. The tile's finished DEF and GDS are the
same bytes as in run 010; the top's are new (DEF md5 a9d66ab7..., GDS md5
38ae03bc...). The same layouts came out of a build in the working tree
beforehand, byte for byte.

The tile's verdict::

    SIGNOFF PASS vte_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.002549 ns;  hold/func/FF 0.004995 ns
    drop/VDD       0.72643 % (at most 0.8);  total 34.52 mW
    mutants        all 26 of 30, control 16 of 20

The top's verdict::

    PASS  slack        72 of 72 items passed, 3537 s
    PASS  sdc          34 of 34 items passed, 4202 s
    FAIL  ir           0 of 2 items passed, 5000 s
            fail drop/VDD: 1.6836 % (at most 1.6), 11.8 mV at clkbuf_balance_s0_1 (483.732, 242.73)
            fail drop/VSS: 1.7623 % (at most 1.6), 12.3 mV at clkbuf_balance_top_1 (483.678, 243)
    PASS  drc          3 of 3 items passed, 7758 s
    SIGNOFF FAIL vte_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS    0.003647 ns, wgt_tvalid to u_dn_bus.wgt_ready_pin$_DFF_P_/D
    hold/func/FF     0.00278 ns, wgt_tvalid to u_dn_bus.wgt_ready_q$_DFF_P_/D
    mutants          all 27 of 30, control 19 of 20

The top's timing passes in every mode and corner with the spread rows,
and ``sdc`` passes as in run 010, but the drop still fails, by less on
VSS. The top is not signed off, and this run is not tagged as a release.

The top's figures against run 010, from sign-off:

=================================  ===========================  ===========================
Figure                             Run 010 (33902a5)            Run 011 (2c65024)
=================================  ===========================  ===========================
``ir``                             FAIL, 1.684% and 1.860%      FAIL, 1.684% and 1.762%
Setup, func SS                     +3.055 ps (``tok_tdest[0]``  +3.647 ps (``wgt_tvalid``
                                   to ``wgt_ready_q``)          to ``wgt_ready_pin``)
Hold, func FF                      +3.614 ps (``wgt_tvalid``    +2.780 ps (``wgt_tvalid``
                                   to ``wgt_ready_pin``)        to ``wgt_ready_q``)
Setup, shift SS                    +210 ps                      +231 ps
Setup, capture SS                  +119 ps (``scan_en`` to      +69.9 ps (``scan_en`` to
                                   tile 3)                      tile 1)
Hold, capture FF                   +10.6 ps                     +12.5 ps
Power, workload window             217.4 mW                     217.4 mW
Cell area                          1,865.4 um²                  1,846.5 um²
Wire length                        324,967 um                   324,068 um
Mutants, all and control           27 of 30, 19 of 20           27 of 30, 19 of 20
Coverage, lines and branches       99.09%, 98.25%               99.09%, 98.25%
SLVT share, hold buffers           0.1%, 3.44%                  0.1%, 3.61%
=================================  ===========================  ===========================

The ``sdc`` check, before the scan input stages (run 009) and now::

    OPEN  sdc          33 of 34 items passed, 2465 s
            fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 36 more:
            [0.282, 2.046] ns against the mean clock arrival at SS (min at most 0,
            max at least 1.6) [open: tool: ...]

    PASS  sdc          34 of 34 items passed, 4202 s

Chains, from ``make scan-report`` in the release clone: 12 pair chains of
2,459 flops, 27 of 2,457 and the top's own of 2,538 (3.19% apart), with
39 scan input stages outside the chains and 31,949 of 98,385 scan flops
(32.5%) on each pair's shift edge, as in run 010.

3 Why the drop still fails
==========================

The worst points are again at the clock controller, at the first buffers
of the rows of ``s0`` and ``top`` (483.7, 242.7) um. The finished layout
shows why: the rows of ``p0``, ``s0``, ``s1``, ``top`` and ``reg`` run west
one buffer every 4 um as planned, but the 22 buffers of ``p1`` and ``s2``,
whose loads lie east, stand in a cluster of about 2 by 4 um at (483.8 to
486.2, 238.9 to 243.0) um, beside the other rows' first buffers.

Printing their locations through the clock tree stage gave the cause. The
rows are placed as planned (``p1`` from x = 492.3 to 516.3 um), and the
repair's legalizing moves them back west. The channel east of the
multiplexers, x = 487 to 547 um, is the area of the clock controller's
placement group (``spine_centre``), and the legalizer keeps every cell
that is not a member of the group out of it, so that area holds no cell
at all but the controller's own (its density is 0% from x = 490 to 540 um
at every stage). The nearest free sites lay west of the multiplexers,
among the other rows. Setting the rows dont_touch for the repair did not
keep them in place.

The fix: a balance buffer that stands inside its multiplexer's group area
joins that group (``in_group_area`` in ``flow/cts.tcl``). With it the rows
of ``p1`` and ``s2`` stand where they were put, from x = 492.4 to 522.6 um,
and the tile's layout does not change (its clock tree stage gives the same
DEF).

The fix is commit 5f60136. Its layout of the top (finished DEF md5
fb798108...) was built in the working tree and checked with sign-off's
slack, power and drop checks alone (``signoff run signoff/vte_top.toml
--only slack,power,ir -j 8``, with the tile's sign-off report of the
release run, whose tile is the same bytes)::

    PASS  power        4 of 4 items passed, 1672 s
    PASS  slack        72 of 72 items passed, 1810 s
    PASS  ir           2 of 2 items passed, 2921 s
    figures: power_mw=217.38 period_ns=0.74 setup_slack_ns=0.002972 hold_slack_ns=0.003216

    drop/VDD pass 1.4183 % (at most 1.6), 9.93 mV at clkbuf_balance_s0_14 (478.332, 242.73)
    drop/VSS pass 1.5407 % (at most 1.6), 10.8 mV at _07144_ (483.381, 242.46)

=================================  ===========================  ===========================
Figure                             Run 011 release (2c65024)    Development (5f60136)
=================================  ===========================  ===========================
Drop, VDD and VSS                  1.684% and 1.762%            1.418% and 1.541%
Setup, func SS                     +3.647 ps                    +2.972 ps (``tok_tdest[1]``
                                                                to ``wgt_ready_pin``)
Hold, func FF                      +2.780 ps                    +3.216 ps (``wgt_tvalid``
                                                                to ``wgt_ready_pin``)
Setup, shift SS                    +231 ps                      +203 ps
Setup, capture SS                  +69.9 ps                     +96.1 ps
Hold, shift and capture FF         +12.4 and +12.5 ps           +11.1 and +6.1 ps
Power, workload window             217.4 mW                     217.4 mW
ECO's windows, weight ready ends   22.5 ps                      78.8 ps
=================================  ===========================  ===========================

With the east rows in place the weight ready registers' windows widened
(the ECO's view: ``wgt_ready_pin`` +4.8/+4.1 ps and ``wgt_ready_q``
+6.1/+5.1 ps of setup and hold, where the release layout had +3.9/+3.2 and
+5.7/+2.6). The other sign-off checks, the own checks and the hand-off
were not run on this layout: the release run that would judge it did not
fit in this run's time. It is the next step, and release 1.2 waits for
it.

4 Own checks
============

From the own checks of the release clone::

    scan_shift: chain 5  2457 flops  147 bits compared  147 after capture  on scan_clk_p0, stage scan_stage_p0_q[5]$_DFF_P_ masked on unload
    scan_shift: chain 13  2459 flops  145 bits compared  145 after capture  on scan_clk_p1, stage scan_stage_p1_q[0]$_DFF_P_ masked on unload
    scan_shift: chain 39  2538 flops  66 bits compared  66 after capture  on scan_clk_top
    scan_shift: PASS vte_top
    reset_x: PASS vte_top
    func     slow   setup         4.9          0.0  PASS
    func     fast   hold          1.8          0.0  PASS
    shift    slow   setup       291.3          0.0  PASS
    shift    fast   hold          8.5          0.0  PASS
    capture  slow   setup        63.5          0.0  PASS
    capture  fast   hold          8.5          0.0  PASS
    cell_mix: vte_top utilization 98.6%, SLVT 0.1%, hold buffers 3.61%
    VDD           300       2.65        0.378        0.473        2.0   (top, shift)
    VSS           252       4.35        0.622        0.777        2.0   (top, shift)
    equiv.rpt: both parts pass

Flat timing's worst ends at SS in function are ``wgt_tdata[41]`` into
``bus0_data[41]`` (+4.9 ps) and, at FF, ``wgt_tvalid`` into the weight
ready register (+1.8 ps of hold).

The own checks were started a second time by hand beside those of ``make
signoff``, in the same folders. The two runs raced: the second one's
equivalence proofs failed on files the other removed (``the certificate
cannot be written``), and the release run's shift-mode drop check of the
top lost its report as it was moved. Every other own check of the release
run passed in its log, both equivalence parts among them. ``make -k
CHECK_STAGE=finish checks`` was then run alone in the same clone: it redid
the top's shift-mode drop check alone, which passes with the figures
above.

``make handoff check-handoff``: 30 files, and all 78 read-back figures of
the handed-off SDCs agree with the flow's to 0 ps. ``make long-runs``: 16
of 16 pass, and in all six top runs every weight beat is written by all
six tiles in one cycle, 6 cycles after capture. ``runs/signoff.csv`` is
renewed from this run.

The direct equivalence proof of the top was tried again on the finished
netlist of 2c65024: the same verdict as before, no answer (exit 2) after
about three and a half minutes, with 1,812 points paired by name or
behaviour differing in its search and 104 registers of the reference left
unknown. Its ``tool:`` row is restated.

5 Not run or still open
=======================

* Top, ``ir``: 1.684% on VDD and 1.762% on VSS against 1.6% in the
  release run (section 3). The top is not signed off.
* The fix of section 3 passes sign-off's slack, power and drop checks on
  a development layout (1.418% and 1.541%), but the whole sign-off of
  both levels at its commit has not been run, so release 1.2 is not
  tagged.
* ``equiv.vte_top.direct`` stays a ``tool:`` row; the two-part proof and
  sign-off's own equivalence check pass.
* Global-route overflow: one track at the top beside tile 4's ``clk`` and
  ``wgt_valid`` pins, again at (661.2, 232.0) um, and the tile's four;
  detailed routing clears them.
* CI's dry run (``.ci/run`` in a clean clone at 2c65024, empty build folder
  and ``HOME``) passed, but in 2,304 s, beside the tile's sign-off and the
  raced own checks; over the 30 minutes.
* CI's dry run again at 5f60136 on an otherwise idle machine (clean
  clone, empty build folder and ``HOME``): passed in 1,765 s, 35 s inside
  the 30 minutes. The layouts it built are the development layouts of
  section 3 (top DEF md5 fb798108..., tile ec2aa9bd...). The margin is
  small; the stages' times were not broken down.
* The top's bench items take about 195 s in all and the tile's about 78 s,
  over sign-off's 40 s advice; both ran beside other work.
* Surviving mutants with written reasons: eight at the tile, four at the
  top (``signoff/vte_top.toml``), as in run 010.
* The top bench was not changed, so the four-state simulator's warning on
  ``READ_WDATA`` stays.
* The activity-rate measurement has no bound of its own, and the cells are
  off the plan's estimates, as before.
* No check was written in this run, so none was seen to fail; the scan
  shift and flat timing checks' failing cases are in run 010.
