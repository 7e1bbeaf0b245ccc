.. ==========================================================================
.. 012-reset-bounds.rst
.. The register port's response, the one-period reset bound, and c2f5447
.. ==========================================================================

==========================================================================
Run 012: the register port's response, the one-period reset bound
==========================================================================

This record covers four repairs of the top and the release run that
judged them at commit c2f5447: ``reg_rdata`` at a core reset, the bound
of ``rst_n`` to the stream handshakes, coverage and test-mode timing in
CI, and the open list's row for the top's static drop. The tile's RTL and
layout are unchanged: its finished DEF is the same bytes as in runs 008 to
011 (md5 ec2aa9bd...).

1 Changes
=========

Register port (commit 1332348)
  ``reg_rdata`` was loaded at the edge at which the registered acknowledge
  sample was high, one edge after that sample had seen the core reset,
  while ``reg_ack`` was masked by the raw reset at once. A core reset
  falling after the last edge before ``reg_ack`` rose (case A), or after
  the edge at which it rose but before the host could see it (case B),
  showed the response of the write that the reset undid with ``reg_ack``
  low. The port now keeps the new response apart and shows it through the
  term that shows ``reg_ack`` until the first edge at which the host can
  see the acknowledge, and holds it from that edge if the reset left
  ``reg_ack`` visible there. The top bench's new ``reset_response`` test
  sweeps the reset over edges 2 to 8 of a write of ``TOKENS``. On the old
  port it failed at edges 4 and 5, the two cases::

      ERROR at 1048.300 ns: rst_n after edge 4: reg_rdata changed from 00000080 to 00000021 at edge 6 with reg_ack low
      ERROR at 1438.300 ns: rst_n after edge 5: reg_rdata changed from 00000080 to 00000021 at edge 6 with reg_ack low

  and it passes on the new one.

Reset bound (commit bac5fdc)
  ``rst_n`` to ``wgt_tready``, ``tok_tready`` and ``res_tvalid`` is bound
  at one core period with the partners' budgets included (740 ps, the
  general ``rst_n`` bound), where it had two. Plain repair under the new
  bound left 11 LVT buffers some 60 um apart on the way west and missed
  by 107.6 ps at ``wgt_tready``. Each side now gets a string of SLVT
  inverters from the pin, 100 um apart, kept from repair, and the gates
  stand at their pins (``flow/reset_trunk.tcl``).

  ========================  ==============  ==============  ==============
  Finish stage, SS          ``wgt_tready``  ``tok_tready``  ``res_tvalid``
  ========================  ==============  ==============  ==============
  Plain repair              -107.6 ps       -41.1 ps        +26.6 ps
  Same cells as SLVT        -46.0 ps        +14.2 ps        +30.9 ps
  Repeater strings          +50.4 ps        +120.1 ps       +161.1 ps
  ========================  ==============  ==============  ==============

Stream capture clock and ECO (commit 4c73320)
  With the port's new registers and the strings in, the tree's west
  drivers came out 100 to 150 um from the stream capture registers, and
  the bare wires to their lead leaves took 81 ps at SS and 64 at FF (30
  and 18 in the layout of run 011). The lead fell about 50 ps short, the
  port paths took hold buffers, and the first layouts missed setup on the
  stream ports by 46 to 63 ps with 100 ends in the ECO's window balance.
  Lead groups far from their driver are now fed by strings of clock
  buffers, and the ECO's balance also takes the register ends that setup
  repair left short, scores a cell found on one end's paths by that end
  alone, and finds a data-pin pad as the driver of the end's net (two
  scans of every hold cell per try had made each try quadratic).

CI (commit 3226ea5)
  Both levels' function runs add ``coverage``, and each level's finished
  layout is timed in shift and capture at both corners
  (``flow/modes.tcl``); the routing check fails on negative slack there
  that ``signoff/pending`` does not list. It was seen to fail on a copy of
  the reports with the top's capture hold at FF set to -3.2 ps and a mode
  summary removed.

The documents were brought in line with what the design does at resets
(token loads, the take after a short ``reg_rst_n``, the reset column's
timing and four smaller gaps), with no change of RTL.

2 The stream ports' window
==========================

Three layouts were judged at the finish stage (SS, flow extraction):

=========================================  ==========  ===========  ==========
Layout                                     Setup WNS   Hold WNS FF  ECO time
=========================================  ==========  ===========  ==========
Plain flow (new RTL and bound)             -107.6 ps   met          77 s
Strings, lead feeds, old balance           -17.1 ps    met          883 s
Strings, feeds, new balance (c2f5447)      -17.6 ps    met          827 s
Second ECO round on the c2f5447 layout     -10.3 ps    met          +270 s
=========================================  ==========  ===========  ==========

The first row's -107.6 ps is the reset path; its stream ports missed by
up to 63 ps. At c2f5447 the worst end is ``wgt_tdata[111]`` into
``u_dn_bus.bus0_data[111]``, with about ten other stream bits near
-6 ps::

    -17.6 wgt_tdata[111] u_dn_bus.bus0_data[111]$_DFF_P_
     -6.4 wgt_tvalid u_dn_bus.wgt_ready_pin$_DFF_P_
     -6.0 wgt_tdata[81] u_dn_bus.bus0_data[81]$_DFF_P_

A failing bit's FF hold is met by 15 ps with one BUFx2 hold buffer of
13 ps at FF and 32 at SS on its path, so the window between SS setup and
FF hold is short by a few ps once the flow's 5 ps hold margin is kept.
The second ECO round is not in the flow: its 270 s would take CI past
30 minutes, where the release clone's CI run had 219 s to spare. The miss is listed in ``signoff/pending``.

The hold repair to the margin that commit 4c73320 runs ahead of the
balance raised the top's hold buffers to 7.47% of its cell area (157.8
of 2,111.6 um²), over the 7% bar; the same placement's ECO without it
gave 4.11% and -17.1 ps. The cell mix check fails on it, and it is
listed too.

3 The release run
=================

``.ci/run`` ran first in a clean clone at commit c2f5447 with an empty
build folder and ``HOME``: CI PASS in 1,581 s, with the top's ECO at
827 s. Its layouts are the release layouts: the tile's finished DEF is the
same bytes as in runs 008 to 011, and the top's is new (DEF md5
82ad1f61...). ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` then
ran in the same clone, signing off the tile and then the top with the
project's own checks beside them, and ``make long-runs``, ``make handoff
check-handoff``, ``make doc-images`` and ``make scan-report`` followed
beside the tile's sign-off.

The tile's verdict, with the same figures as in run 011::

    SIGNOFF PASS vte_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.002549 hold_slack_ns=0.004995 power_mw=34.521

The top's verdict (7,086 s for both levels)::

    FAIL  parasitics   0 of 3 items passed, 1600 s
            fail SS: 17 of 13426 loaded nets have no or partial parasitics (unrouted or open?): reset_trunk_east_0, reset_trunk_east_1, ...
    FAIL  electrical   18 of 19 items passed, 1608 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: res_tvalid, tok_tready, wgt_tready
    OPEN  slack        70 of 72 items passed, 1608 s
            fail setup/func/SS: -0.00773 ns (at least 0), wgt_tdata[111] to u_dn_bus.bus0_data[111]$_DFF_P_/D; 3 of 6025 endpoints miss
            fail hold/func/FF: -0.00079 ns (at least 0), wgt_tdata[30] to u_dn_bus.bus0_data[30]$_DFF_P_/D; 1 of 6018 endpoints miss
    PASS  sdc          34 of 34 items passed, 1875 s
    PASS  drc          3 of 3 items passed, 4419 s
    SIGNOFF FAIL vte_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, parasitics, electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

and for ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``,
``power`` and ``ir``::

    error run: yosys exited with 1: .../layout/final.v:40300: ERROR: Cannot add cell `\reset_trunk_east_0'
      because a signal with the same name was already created at .../layout/final.v:12543.7-12543.25!

Two faults of ``flow/reset_trunk.tcl`` lie behind every failure but the
stream ports' timing. Each string's nets take the names of its
inverters, so the layout netlist holds a wire and a cell of one name
(17 of them, all ``reset_trunk_*``): sign-off's netlist reader stops on
it, and its extraction leaves those nets without parasitics. And the
script takes the port buffers of ``wgt_tready``, ``tok_tready`` and
``res_tvalid`` out, so that the gates drive the pins, where sign-off wants
a buffer at every port. The static drop was therefore not judged on this
layout, and the checks that passed in run 011 on the layout netlist could
not run.

Commit d874d8b names the nets ``reset_trunk_*_net``. The top built from
it gives c2f5447's finished DEF byte for byte once the names are mapped
back (md5 82ad1f61...). Sign-off's run of the failed and open checks on
that layout (``--only parasitics,gatesim,equiv,rtl,structure,crossings,
power,ir,electrical,slack``, with the tile's report of this run)::

    drop/VDD pass 1.3361 % (at most 1.6), 9.35 mV at clkbuf_lead_2 (3.78, 233.01)
    drop/VSS pass 1.3327 % (at most 1.6), 9.33 mV at clkbuf_balance_s0_15 (482.328, 242.46)
    figures: power_mw=218.22 period_ns=0.74 setup_slack_ns=-0.00773 hold_slack_ns=-0.00079

``parasitics``, ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``power``
and ``ir`` pass there, failing only on their now empty rows of the open
list. ``crossings`` then found that the crossing list still named
``reg_rdata``, whose flops are now ``rdata_held`` and ``rdata_new``: 64
paths from ``reg_rst_n`` and 32 from ``rst_n`` into them fell to the plain
reset scheme. Commit 01af824 puts them in the entries that named
``reg_rdata`` and ``ack_missed``, for the same reasons, and the check
passes. So on the same layout the top fails only ``electrical`` and
``slack``, and the cell mix check, and its static drop, which failed in
run 011, passes at 1.336% and 1.333%. That is not a whole run, so the top
is not counted as judged by one.

Both fixes of the strings (nets named apart, the port buffers kept
beside their gates) were also built together on a development tree. Its layout of the top came out at -18.4 ps of setup at SS
(``wgt_tvalid`` into the weight ready registers) and -5.6 ps of hold at FF
at the finish stage, with hold buffers at 8.90%, so the port buffers are
not kept yet: the stream window moves with any change of the placement,
and there was no time left to close it again. The rows of ``signoff/pending``
give each check's cause.

The top's figures against run 011, from sign-off:

=================================  ===========================  ===========================
Figure                             Run 011 (2c65024)            Run 012 (c2f5447)
=================================  ===========================  ===========================
Verdict                            FAIL on ``ir``               FAIL, section 3
Setup, func SS                     +3.647 ps                    -7.73 ps (``wgt_tdata[111]``)
Hold, func FF                      +2.780 ps                    -0.79 ps (``wgt_tdata[30]``)
``rst_n`` to ``wgt_tready``        within 1,480 ps              within 740 ps, +49.8 ps flat
``sdc``, ``drc``, ``lvs``          pass                         pass
Drop, VDD and VSS                  1.684% and 1.762%            1.336% and 1.333% (d874d8b)
Cell area                          1,846.5 um²                  2,112.1 um²
Wire length                        324,068 um                   321,196 um
Synthesized cells                  6,663                        6,829
Hold buffers (own check)           3.61%                        7.47%
=================================  ===========================  ===========================

Chains, from ``make scan-report``: 12 pair chains of 2,459 flops, 27 of
2,457 and the top's own of 2,570 (4.40% apart, within the 5% bar), with 39
scan input stages outside the chains and 31,949 of 98,385 scan flops
(32.5%) on each pair's shift edge. The top's own chain grew by the register
port's response registers.

4 Own checks
============

From the own checks of the release clone::

    scan_shift: chain 5  2457 flops  179 bits compared  179 after capture  on scan_clk_p0, stage scan_stage_p0_q[5]$_DFF_P_ masked on unload
    scan_shift: chain 13  2459 flops  177 bits compared  177 after capture  on scan_clk_p1, stage scan_stage_p1_q[0]$_DFF_P_ masked on unload
    scan_shift: chain 39  2570 flops  66 bits compared  66 after capture  on scan_clk_top
    scan_shift: PASS vte_top
    reset_x: PASS vte_top
    func     slow   setup       -17.7       -110.8  PENDING
    func     fast   hold          3.7          0.0  PASS
    shift    slow   setup       244.1          0.0  PASS
    shift    fast   hold          6.8          0.0  PASS
    capture  slow   setup        43.8          0.0  PASS
    capture  fast   hold          6.8          0.0  PASS
    cell_mix: FAIL vte_top has 7.5% of its cell area in hold buffers
    cell_mix: vte_top utilization 98.6%, SLVT 1.6%, hold buffers 7.47%
    VDD           300       2.84        0.406        0.507        2.0   (top, shift)
    VSS           252       4.35        0.622        0.777        2.0   (top, shift)

Flat timing's worst end at SS in function is ``wgt_tdata[111]`` into
``bus0_data[111]``, and ``rst_n`` to ``wgt_tready`` meets its bound by
49.8 ps. The equivalence reports of both levels (the tile in one step, the
top in two) are those of CI's run in the same clone at the same commit,
which the own checks found current: both pass. The top's direct proof was
tried again on the same netlist: no answer (exit 2) after 151 s, with the
same diagnosis as in runs 010 and 011. Its ``tool:`` row is restated.

``make handoff check-handoff``: 30 files, and all 78 read-back figures of
the handed-off SDCs agree with the flow's to 0 ps, the top's func setup at
SS among them at -17.640 ps. ``make long-runs``: 16 of 16 pass in 164 s,
and in all six top runs every weight beat is written by all six tiles in
one cycle, 6 cycles after capture. ``runs/signoff.csv`` is renewed from
this run.

5 Not run or still open
=======================

* Top, setup at SS on the stream ports (section 2), listed under
  ``route.vte_top.setup_wns_slow_ps``, ``flat_timing.func.slow.setup``
  and ``vte_top:slack``.
* Top, hold buffers at 7.47% of the cell area; the cell mix check fails
  (``cell_mix.vte_top.hold_pct``). An ECO of the same placement without
  the hold repair ahead of the balance gave 4.25% with the new balance
  (setup -19.8 ps and hold -0.9 ps at its own stage), and 4.11% with the
  old one.
* Top, port buffers: ``electrical`` fails on the three ports whose
  buffers the reset strings' script takes out (section 3). The checks
  that the strings' names stopped pass on the layout of d874d8b, in a run
  of those checks alone.
* ``equiv.vte_top.direct`` stays a ``tool:`` row; the two-part proof and
  sign-off's own equivalence check pass.
* Global-route overflow: one track at the top beside tile 4's ``clk`` and
  ``wgt_valid`` pins, and one track on each of five gcell edges at the
  tile; detailed routing clears them.
* The second ECO round of section 2 (-10.3 ps, 270 s) was run by hand on
  a development build and is not in the flow or the tree.
* The bench items take about 141 s at the top and 45 s at the tile, over
  sign-off's 40 s advice. Surviving mutants with written reasons: eight
  at the tile, four at the top.
* The new checks of CI (test-mode timing of the finished layouts) were
  seen to fail on a bad input; the new bench test was seen to fail on the
  old port.
