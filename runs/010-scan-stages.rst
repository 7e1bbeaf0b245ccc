.. ==========================================================================
.. 010-scan-stages.rst
.. Scan input stages at the top, the top's closure and release 1.2
.. ==========================================================================

==========================================================================
Run 010: scan input stages at the top, closure, and release 1.2
==========================================================================

Run 009 left the top SIGNOFF OPEN on one check, ``sdc``. The 39 scan
inputs of the tile-pair chains ran from their north pins straight into
tiles 0 to 2, so the top had no register on ``scan_clk_p0`` to
``scan_clk_p2``, and the shift constraints counted those budgets from the
tile's ``clk`` pin plus the tile's insertion delay. That gave a minimum
input delay of 282 ps at SS where the specification's scan pin budget
allows 0::

    OPEN  sdc          33 of 34 items passed, 2465 s
            fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 36 more:
            [0.282, 2.046] ns against the mean clock arrival at SS (min at most 0,
            max at least 1.6) [open: tool: ...]

The row was listed as a fault of the command, but the reading was right:
the chip would have had to hold scan data 282 ps past the clock at the
tile. This run records the design change that gives each of those inputs
a register of the top, the closure that it needed, and the release run.
The tile is unchanged. Its finished DEF and GDS come out as the same bytes
as in runs 008 and 009 (DEF md5 ec2aa9bd..., GDS md5 babf1947...).

1 Design change
===============

Each tile-pair scan input gets a rising-edge register of the top
(``scan_stage_p0_q`` to ``scan_stage_p2_q``, commit 540a8c6), with no reset
and no scan multiplexer, beside its north pin, driving the tile's
``scan_in``. The stages of a pair take the pair's clocks (``scan_clk_pk``
in shift, ``scan_clk_top`` in capture, ``clk`` in function) through a
multiplexer of their own with the pair branch's inputs and selects. On the
pair branch itself the stages' leaves at the north edge had made the tree
build one subtree for them and the tiles' clock pins, which delayed the
tile pins by about 23 ps at SS and, with them, the latency of the whole
tree by about 60 ps. The scan swap and stitch leave the stages out by
name, so chain 39 keeps its 2,538 flops. Each pair chain is one flop
longer: 27 chains of 2,457 and 12 of 2,459. The new stage's bit is the
last loaded and the last unloaded, ``scan_in`` is held low in capture and
that bit is masked (interface specification, section 2; integration
notes, section 8).

The shift constraints now give all 40 chains their budgets from
``at_mean_arrival`` of their own clock alone; the tile-insertion reference
and its table are gone. Flat timing cuts the tiles' ``clk`` pins in shift
as in the other modes.

2 Closure
=========

The first layout with the stages on the pair branches missed capture
setup by 716 ps and FF hold at the stream inputs by 32 ps. Each miss had
its own cause.

``scan_en`` in capture
  Left to repair, ``scan_en`` had grown a chain of small buffers from its
  pin at the north-west corner along the top's registers to tile 2, 2.2 ns
  long against the 1.45 ns that capture leaves. The top now builds the
  tile's location-based tree for it, with the clock multiplexers' selects
  on its root: worst capture setup on ``scan_en`` +144 ps at SS in flat
  timing.

Tree latency
  With the stages on the pair branches the tree's latency rose by about
  60 ps and the stream capture registers lost their lead against the mean.
  With multiplexers of their own (s0 to s2) the tiles' pins came back to
  within 9 ps of run 009's, and the mean to within 11 ps.

Ready registers
  The remaining 11 ps left the four stream ready registers short of SS
  setup from ``tok_tdest[1]`` and ``wgt_tvalid`` by up to 14 ps. A lead
  moves a register earlier and costs setup, so these registers are clocked
  behind a lag buffer of their own instead (``lag_registers``).

Extraction
  Sign-off's slack check then failed by 0.6 ps of setup on tile 2's
  ``sts_busy`` path across the die and by 3.8 ps of capture hold into tile
  2, where the flow's ECO had seen 80 ps and 15 ps of slack. The same
  layout timed in the layout tool with sign-off's SPEF gave sign-off's
  figures (-0.5 ps), so the difference is the extraction, not the timer:
  the layout tool's own extraction reads long wires up to about 20 ps
  faster. The top's ECO now times its routed wires on OpenROAD's
  extraction of the route stage's DEF (``flow/extract.tcl``), as sign-off
  does; the tile keeps its own.

Weight ready windows
  On that extraction the two weight ready registers could not meet SS
  setup and FF hold together: their setup and hold paths from
  ``wgt_tvalid`` share two legs of single-drive OR cells whose slow
  falling edge at SS costs about three times their delay at FF. At the
  end of the ECO these ends are now balanced move by move: their windows
  (setup slack plus 2.2 times hold slack, the trade of a lag or hold
  buffer) are widened by the drive and threshold of the cells on their
  paths, which took their sum from -25 to +33 ps, and then centred by the lag
  buffers' masters and a delay buffer before each data pin, with every
  other end kept above its margin. The ECO puts 0.1% of the top's cells
  on SLVT this way.

The top's figures against run 009, from sign-off:

=================================  ========================  ===========================
Figure                             Run 009 (2ab3299)         Run 010 (33902a5)
=================================  ========================  ===========================
``sdc``                            OPEN, 39 pair inputs      PASS, 34 of 34 items
                                   at [0.282, 2.046] ns
Setup, func SS                     +3.653 ps                 +3.055 ps (``tok_tdest[0]``
                                                             to ``wgt_ready_q``)
Hold, func FF                      +2.411 ps                 +3.614 ps (``wgt_tvalid``
                                                             to ``wgt_ready_pin``)
Setup, shift SS                    met                       +210 ps
Setup, capture SS                  met                       +119 ps (``scan_en`` to
                                                             tile 3)
Hold, capture FF                   +3.447 ps                 +10.6 ps
Power, workload window             216.6 mW                  217.4 mW
Drop, VDD and VSS                  1.302% and 1.460%         1.684% and 1.860% (FAIL)
Synthesized cells                  6,536                     6,663
Mutants, all and control           28 of 30, 19 of 20        27 of 30, 19 of 20
Coverage, lines and branches       99.09%, 98.25%            99.09%, 98.25%
SLVT share, hold buffers           0.0%, 1.94%               0.1%, 3.44%
=================================  ========================  ===========================


3 The release run
=================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a clean
clone at commit 33902a5 with an empty build folder: both levels from RTL
to GDS at four layout threads, then the tile's whole sign-off, then the
top's, with ``make -k CHECK_STAGE=finish checks`` beside them. ``make
handoff check-handoff`` and ``make long-runs`` followed in the same clone.
The tile's finished DEF and GDS are the same bytes as in run 009 (md5
ec2aa9bd... and babf1947...); the top's are new (DEF md5 96366fb3..., GDS
md5 458aa400...).

The tile's verdict::

    SIGNOFF PASS vte_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.002549 ns;  hold/func/FF 0.004995 ns
    drop/VDD       0.72643 % (at most 0.8);  total 34.52 mW
    mutants        all 26 of 30, control 16 of 20

The top's verdict::

    PASS  slack        72 of 72 items passed, 1868 s
    FAIL  ir           0 of 2 items passed, 2378 s
            fail drop/VDD: 1.684 % (at most 1.6), 11.8 mV at clkbuf_balance_s1_2 (483.516, 241.11)
            fail drop/VSS: 1.8596 % (at most 1.6), 13 mV at clkbuf_balance_top_10 (483.516, 240.84)
    PASS  clocks       27 of 27 items passed, 2689 s
    PASS  sdc          34 of 34 items passed, 2690 s
    PASS  mutants      3 of 3 items passed, 1494 s
            note: survivor 4 (all): rtl/common/vte_clk_mux.sv:18: u_clk_ctrl.u_clk_mux_p0.sel stuck at 0 at pin A of u_clk_ctrl.u_clk_mux_s1.u_sel_inv
            note: survivor 6 (all): rtl/top/vte_top.sv:256: scan_stage_p2_q[2] inverted at pin scan_in of u_tile2
    PASS  drc          3 of 3 items passed, 4330 s
    SIGNOFF FAIL vte_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top but ``ir`` passes, ``sdc`` among them, with no
pending row left for it. The drop's worst points are at the balance
buffers of the clock branches in the middle of the central channel, the
same spot as in run 009 (1.30% and 1.46% there). The three branches of the
scan input stages add about 47 BUFx12f buffers there, since each branch's
row of balance buffers is placed at its multiplexer and the rows stand
stacked. The top is therefore not signed off, and this run is not tagged
as a release.

A first fix was tried on the development layout: each branch's row placed
4 um per buffer along the channel, east and west in turn. It moved the
branches' clock arrivals, and the ECO's balance then left ten stream ends
up to 10 ps short of their margins (``wgt_ready_q`` -4.3 ps of setup).
Sign-off's power and drop checks on that development layout (``signoff
run --only power,ir``, with the tile's report of this run for its power)
gave 217.4 mW with drops of 1.353% on VDD and 1.501% on VSS, within 1.6%,
so the stacked rows are the cause. That layout was not checked further at
sign-off, and its flow changes are not committed. Spreading the rows and
closing the stream ports again with the ECO's balance is the next step.

``make handoff check-handoff``: 30 files, and all 78 read-back figures of
the handed-off SDCs agree with the flow's to 0 ps. ``make long-runs``: 16
of 16 pass, and in all six top runs every weight beat is written by all
six tiles in one cycle, 6 cycles after capture. ``runs/signoff.csv`` is
renewed from this run; sign-off's record step renewed the top's figures
although its verdict is FAIL, and the record check itself was not
applicable.


4 Own checks
============

From ``build/checks/checks.log`` and the reports of the run::

    scan_shift: PASS vte_tile
    scan_shift: chain 5  2457 flops  147 bits compared  147 after capture  on scan_clk_p0, stage scan_stage_p0_q[5]$_DFF_P_ masked on unload
    scan_shift: chain 13  2459 flops  145 bits compared  145 after capture  on scan_clk_p1, stage scan_stage_p1_q[0]$_DFF_P_ masked on unload
    scan_shift: chain 39  2538 flops  66 bits compared  66 after capture  on scan_clk_top
    scan_shift: PASS vte_top
    reset_x: PASS vte_top
    func     slow   setup         7.5          0.0  PASS
    func     fast   hold          2.4          0.0  PASS
    shift    slow   reference scan_clk_p0  mean   742.3  pin   742.4  scan_stage_p0_q[3]$_DFF_P_/CLK  PASS
    shift    slow   setup       283.3          0.0  PASS
    shift    fast   hold          8.5          0.0  PASS
    capture  slow   setup        89.7          0.0  PASS
    capture  fast   hold          7.9          0.0  PASS
    cell_mix: vte_top utilization 98.6%, SLVT 0.1%, hold buffers 3.44%
    VDD           300       2.83        0.405        0.506        2.0   (top, shift)
    VSS           252       4.43        0.633        0.791        2.0   (top, shift)
    equiv.rpt: both parts pass

The scan report (``make scan-report``) gives 12 pair chains of 2,459
flops, 27 of 2,457 and the top's of 2,538, 3.19% apart, and 31,949 of
98,385 scan flops (32.5%) on each pair's shift edge. The direct
equivalence proof of the top, tried once on the netlist with the stages,
ends without an answer after about two minutes (exit 2), as before; its
``tool:`` row is restated. CI's dry run (``.ci/run`` in a clean clone at
33902a5, empty build folder and ``HOME``) passed in 1,364 s, beside this
sign-off run.


5 Seen to fail
==============

The scan shift check on a copy of the finished top netlist with the first
stage of pair 0 rebuilt as a scan flop at the head of chain 39
(``tests/cases/checks/scan_stage_in_top_chain.sed``)::

    scan_shift: FAIL cannot build the simulation: chain 0 has 0 successors after 0 flops
    exit 1

Flat timing in shift at SS with the tiles' ``clk`` pins left uncut
(``tests/cases/checks/flat_shift_uncut.sed`` applied to
``scripts/flat_timing.tcl``), on the same layout::

    shift    slow   reference scan_clk_p0  mean   771.7  pin   771.6  u_tile3/u_vector.issue_word[0][2]$_DFF_P_/CLK  FAIL
    shift    slow   reference scan_clk_p1  mean   767.4  pin   767.4  u_tile4/u_merge.u_similarity.product_high[0][0]$_DFF_P_/CLK  FAIL
    shift    slow   reference scan_clk_p2  mean   787.8  pin   787.8  u_tile2/u_mac.lane_sum[0][0][14]$_DFF_P_/CLK  FAIL
    exit 1

Both on a development layout with the stages, before the closure of
section 2; its stages and chains are those of this run.

6 Not run or still open
=======================

* Top, ``ir``: 1.684% on VDD and 1.860% on VSS against 1.6%, at the
  stacked balance buffers of the clock controller (section 3). The top is
  not signed off.
* ``equiv.vte_top.direct`` stays a ``tool:`` row; the two-part proof and
  sign-off's own equivalence check pass.
* Global-route overflow: one track at the top beside tile 4's ``clk`` and
  ``wgt_valid`` pins, again at (661.2, 232.0) um, and the tile's four;
  detailed routing clears them.
* The top's bench items take about 141 s in all and the tile's about 52 s,
  over sign-off's 40 s advice.
* Surviving mutants with written reasons: eight at the tile, four at the
  top (``signoff/vte_top.toml``), two of them on the scan input stages and
  their multiplexer, which the functional bench cannot see (review finding
  V7).
* The top bench was not changed, so the four-state simulator's warning on
  ``READ_WDATA`` stays, as recorded in run 009.
* The activity-rate measurement has no bound of its own, and the cells are
  off the plan's estimates, as before.

