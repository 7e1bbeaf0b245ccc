.. ==========================================================================
.. 014-balance-lanes.rst
.. The clock balance lanes, the ECO's touch-up rounds, and 04a997d
.. ==========================================================================

==========================================================================
Run 014: the clock balance lanes and the ECO's touch-up rounds
==========================================================================

This record covers the top's new layout, which spreads the clock
controller's balance buffers over the central channel and touches up the
ECO's routed result on its own extraction, and the release run that
judged it at commit 04a997d. The RTL of both levels and the tile's layout
are unchanged: the tile's finished DEF is the same bytes as in runs 008 to
013 (md5 ec2aa9bd...).

1 Changes
=========

Balance lanes (commit 27673f2)
  The clock controller's eight branches carry about 100 BUFx12f balance
  buffers, each about 10 uW at the workload. Each branch's row ran from
  its multiplexer toward its loads and turned back halfway, and all rows
  stood on the few rows of the multiplexers: in run 013 five of them stood
  within 2 um on one row, and sign-off's static drop read VDD 1.862% and
  VSS 2.010% there. Each branch now takes a lane of its own, the way out
  and the way back one row each, and the lanes are spread evenly over the
  rows of the central channel at the controller (36 rows at x = 488 um),
  so that no two branches share a supply rail. The rows' pitch along the
  channel (4 um) and their direction are as before.

ECO touch-up (commits 4013d3e, f040b25, 04a997d)
  The ECO judges the nets that it routes again by their placement. With
  the lanes, some stream ends' routed wires read up to 18 ps slower at SS
  than that estimate, and the flow's finish stage read -6.1 ps of setup
  (``wgt_tdata[8]``) and -4.4 ps of hold at FF (``bus0_data[38]`` to
  ``bus1_data[38]``). The top now takes up to three touch-up rounds after
  the ECO's routing, each on the extraction of the routed layout: hold
  buffers come off paths under 2 ps of setup while their ends keep 15 ps
  of hold, the cells on the paths of the ends under 2 ps of setup or 5 ps
  of hold try their other thresholds (a swap keeps every wire), scored
  against 2 ps of setup and 15 ps of hold, and hold legs get their pads.
  The nets that changed are routed again. The 15 ps of hold cover
  sign-off's extraction, which reads the stream ends' hold at FF up to
  12 ps below the flow's: it finds the string of clock buffers that feeds
  the lead registers slower at FF on the capture side. The routing steps
  of the ECO are a procedure that both parts share; the tile takes no
  touch-up, and its layout is the same bytes.

Open list (commit 8d1572d)
  ``vte_top:ir`` and ``route.vte_top.setup_wns_slow_ps`` leave
  ``signoff/pending``; the ``tool:`` row of the top's direct proof is
  restated (section 4).

2 The layouts
=============

Each layout of the top below was built from the same tile, and judged at
the finish stage (SS and FF, the flow's extraction) and, where a row says
so, by sign-off's ``slack`` check (with ``power`` and ``ir`` in the first
row) on the development build:

==================================================  ===========  ===========  ======  ======  ===========================
Layout                                              Setup        Hold FF      Hold    ECO     Sign-off
                                                    (flow)       (flow)       cells   time
==================================================  ===========  ===========  ======  ======  ===========================
Lanes alone, the ECO of run 013                     -6.1 ps      -4.4 ps      4.08%   279 s   setup +0.1, hold +3.5 ps;
                                                                                              drop 1.350% and 1.389%
Touch-up by threshold swaps alone                   -5.3 ps      -0.4 ps      —       345 s   not run
Touch-up rounds, 2 ps of setup and hold (4013d3e)   +2.0 ps      +2.2 ps      4.05%   320 s   hold -2.3 ps (3 ends)
Hold margin of 5 ps in the rounds (f040b25)         +2.0 ps      +3.1 ps      4.05%   277 s   hold -2.7 ps (3 ends)
Hold guard of 15 ps, picks at 2 and 5 ps (04a997d)  +2.1 ps      +3.1 ps      4.07%   304 s   setup +4.8, hold +3.0 ps
==================================================  ===========  ===========  ======  ======  ===========================

On the first layout the drop's worst points are no longer balance buffers:
VDD at ``clkbuf_lead_feed_0_8`` (3.8, 233.0) um at the west end of the
spine, VSS at ``u_dn_bus.bus2_data[2][2]`` (483.2, 241.9) um, a bus
register at the clock controller; power 217.88 mW. Flat timing on that
layout read the flow's figures (func setup -6.1 ps, hold -4.4 ps). In the
second row every cell on ``wgt_tvalid``'s path into ``bus0_valid`` was
already SLVT, and a hold buffer of 31.5 ps at SS stood on it with 32.6 ps
of hold at FF; only the rounds' removal of hold buffers reaches it. That
row's figures are the touch-up's own, after its swaps; its finish-stage
summary was not kept. In the third and fourth rows sign-off read
``wgt_tdata[101]`` (and ``[12]``, ``[69]``) short of hold at FF, where the
flow read +9.3 ps (fourth row): sign-off puts the lead registers' capture
clock about 15 ps later at FF, along their string of clock buffers. On the
first layout sign-off's worst hold was +3.5 ps; the rounds' moves, judged
against 2 or 5 ps of hold on the flow's extraction, had taken these ends
closer to the edge. Two trials were stopped and are not in the table:
rounds that judged their own changes by placement estimates, which lost
the test modes' routed parasitics (``scan_en`` into the tiles read -92 ps)
and then asked for a hold pad on a net under dont_touch; and a hold guard
of 15 ps that also picked the ends, which took 144 ends and about five
minutes a round.

3 The release run
=================

``.ci/run`` ran first in a clean clone at commit 04a997d with an empty
build folder and ``HOME``: CI PASS in 1,306 s, with the top's ECO at about
300 s. (The same dry run at 8d1572d and f040b25 took 1,229 s and 1,275 s.)
Its layouts are the release layouts: the tile's finished DEF is the same
bytes as in runs 008 to 013, and the top's is new (DEF md5 aa3b05ec...),
the same bytes as the last development layout of section 2. ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` then ran in the same
clone, the tile first and then the top, with the project's own checks
beside them, and ``make handoff check-handoff``, ``make scan-report``,
``make long-runs`` and ``make doc-images`` followed beside the sign-off
runs. The verdicts::

    SIGNOFF PASS vte_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=34.521 period_ns=0.74 setup_slack_ns=0.002549 hold_slack_ns=0.004995 ...

    PASS  slack        72 of 72 items passed, 1531 s
    PASS  ir           2 of 2 items passed, 2830 s
    PASS  drc          3 of 3 items passed, 3275 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS vte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=217.88 period_ns=0.74 setup_slack_ns=0.004768 hold_slack_ns=0.002957 ...

The tile's figures are those of runs 011 to 013; its run took about 30
minutes, and the top's, after it, about 55. The top passes every check:
setup is met by 4.8 ps at SS (``tok_tdest[0]`` into
``u_dn_bus.tok_ready_q``) and hold by 3.0 ps at FF (``wgt_tdata[20]`` into
``bus0_data[20]``) over every mode and corner, and its static drop is
1.352% on VDD (at ``clkbuf_lead_feed_0_8``, (3.8, 233.0) um) and 1.389% on
VSS (at ``u_dn_bus.bus2_data[2][2]``, (483.2, 241.9) um) against 1.6%. The
VDD point is at the west end of the spine, and the VSS point is a bus
register at the clock controller, among the lanes. The top's mutant check
catches 27 of 30 and 19 of 20 control mutants, and its coverage is 99.1%
of lines and 98.3% of branches, as in run 013. Both levels are signed off,
and the commit is tagged ``v1.2``.

The top's figures against run 013, from sign-off:

=================================  ===========================  ===========================
Figure                             Run 013 (e077a63, c741baf)   Run 014 (04a997d)
=================================  ===========================  ===========================
Verdict                            FAIL on ``ir`` alone         SIGNOFF PASS
Setup, every mode                  +9.6 ps                      +4.8 ps
Hold, every mode                   +1.8 ps                      +3.0 ps
Drop, VDD and VSS                  1.862% and 2.010%            1.352% and 1.389%
Hold buffers (own check)           4.16%                        4.06%
Power                              217.65 mW                    217.88 mW
=================================  ===========================  ===========================

4 Own checks
============

From the own checks of the release clone::

    scan_shift: PASS vte_tile
    scan_shift: PASS vte_top
    reset_x: PASS vte_top
    func     slow   setup         1.6          0.0  PASS
    func     fast   hold          3.5          0.0  PASS
    shift    slow   setup       265.5          0.0  PASS
    shift    fast   hold          3.7          0.0  PASS
    capture  slow   setup        52.4          0.0  PASS
    capture  fast   hold          3.7          0.0  PASS
    cell_mix: vte_tile utilization 91.9%, SLVT 15.1%, hold buffers 4.41%
    cell_mix: vte_top utilization 98.6%, SLVT 1.7%, hold buffers 4.06%
    VDD           300       2.30        0.329        0.411        2.0   (top, shift)
    VSS           252       4.35        0.622        0.777        2.0   (top, shift)

Flat timing's worst end at SS in function is ``wgt_tdata[2]`` into
``bus0_data[2]`` (+1.6 ps), and its worst hold at FF is
``u_tile5/res_data[15]`` into ``u_res_router.up1_data[2][15]`` (+3.5 ps).
``rst_n`` to ``wgt_tready`` meets its bound by 23.8 ps (``tok_tready``
93.3 ps and ``res_tvalid`` 139.4 ps at the flow's finish stage), with the
ports' buffers in place. The flow's finish stage reads setup +2.1 ps and
hold +3.1 ps in every mode, so no ``route.*`` row is needed. The
equivalence reports of both levels (the tile in one step, the top in two)
pass. The top's direct proof was tried again on the finished netlists of
8d1572d, f040b25 and 04a997d (the last is the release netlist): no answer
(exit 2) after 169 to 190 s each, with the same diagnosis as in runs 010
to 013 (1,802 points, 104 registers of the reference left unknown). Its
``tool:`` row is restated.

Chains, from ``make scan-report``: 12 pair chains of 2,459 flops, 27 of
2,457 and the top's own of 2,569 (4.36% apart, within the 5% bar), with
39 scan input stages outside the chains, as in run 013.

``make handoff check-handoff``: all 78 read-back figures of the handed-off
SDCs agree with the flow's to 0 ps. ``make long-runs``: 16 of 16 pass.
``runs/signoff.csv`` is renewed from this run.

5 Not run or still open
=======================

* ``equiv.vte_top.direct`` stays a ``tool:`` row; the two-part proof and
  sign-off's own equivalence check pass.
* Sign-off's extraction reads the stream ends' hold at FF up to 12 ps
  below the flow's (section 2). The touch-up's guard of 15 ps covers it on
  this layout; why the two extractions differ on the lead registers'
  clock string was not found.
* The acknowledge sample's clear reaches the handshake's state flops
  within an edge: a core reset that falls within their setup and hold
  window of the edge at which the port acts on the sample can step some of
  them and not others. Found by reasoning; no test reaches it.
* Global-route overflow: one track at the top beside tile 4's ``clk`` and
  ``wgt_valid`` pins, and one track on each of five gcell edges at the
  tile; detailed routing clears them.
* The bench items take about 203 s at the top and 93 s at the tile,
  over sign-off's 40 s advice. Surviving mutants with written reasons:
  eight at the tile, four at the top, the same as in run 013.
* The layouts of section 2 other than the last were built on development
  trees and are not kept.
