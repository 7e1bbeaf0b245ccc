.. ==========================================================================
.. design_review.rst
.. Findings of the plan reviews and their cover
.. ==========================================================================

=====================
VTE Design Review
=====================

1 Scope
=======

The plan was reviewed twice before design work, by reading it against the
requirements. The scan input stages that were added to the top after
release 1.1 were reviewed once more in the same way (section 5). Each
finding below gives the failing case, its severity, the change that
followed (or the reason for none) and the test or run that covers it. A
cover marked *open* has no test or run yet.

2 First review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - At 64 tokens about 45% of the MAC cycles read operands from the Q, K
       and V banks, which the planned operand network did not reach.
     - serious
     - Row operand from 18 banks, shared operand from the weight, K and V
       banks, and a separate read path for the vector unit.
     - Benches against the model (``tb/vte_tile_tb.sv``, ``tb/vte_tb.sv``);
       the bank-conflict assertion in ``vte_tile_mem``.
   * - R2
     - The last head's attention at 128 tokens runs the merge unit beside a
       busy MAC array, with more SRAM accesses than the MLP.
     - minor
     - The MLP stays the IR load; the bench also bounds the attention window
       and its IR is reported beside it.
     - Run 005: sign-off's power and drop runs over both windows of the
       bench's workload frame (``signoff/vte_tile.attention.toml`` for the
       last head's attention): attention 32.3 mW, MLP 32.7 mW, and in both
       windows VDD 0.73% and VSS 0.68% against 0.8%, worst at the same
       clock buffer. The frame has five tokens, so the 128-token case of
       the finding is not run.
   * - R3
     - From 128 tokens at ``r`` = 16, layer 6 has 32 tokens and only 15 even
       candidates, so a stale list entry would be merged and the weight
       schedule would slip.
     - serious
     - ``r_l = min(r, ceil(T_l/2) - 1)`` in every unit and the model, and a
       valid bit on every list entry.
     - Tile bench runs at ``T`` = 1, 3 (with stream gaps) and 33 with
       ``r`` = 16, and 2 and 3 as layers of the workload frame; ``T`` = 2,
       3, 32, 40, 64 and 128 (one and twelve layers) as long runs
       (``make long-runs``).
   * - R4
     - At 65 tokens, MLP groups of 32 leave a group of one token, which
       stalls 9,216 cycles on slice loads.
     - minor
     - ``ceil(T/32)`` groups of near-equal size.
     - Model; the sign-off bench's 33-token frame merges to 17 tokens, one
       group, so two groups run only as long runs: 33 tokens without
       merging, 64 tokens and 128 tokens of one layer
       (``make long-runs``).
   * - R5
     - About 90 registers on ``reg_clk`` had no scan clock, so they would
       leave the chains or stall a top chain.
     - serious
     - A fifth multiplexer puts them on ``scan_clk_top`` in test mode, and
       the ``reg_rst_n`` synchronizer is bypassed.
     - ``make check-shift`` on the finished netlists: the 13 tile chains and
       the 40 top chains shift, the 75 ``reg_clk`` flops on
       ``scan_clk_top`` included (run 005)
   * - R6
     - ``rst_n`` falling just after an edge with ``wgt_tready`` high clears
       the input register while the source retires the beat.
     - serious
     - ``wgt_tready``, ``tok_tready`` and ``res_tvalid`` are gated after
       their port registers by the asynchronously asserted reset.
     - Top bench monitors in every run check that no handshake completes
       while ``rst_n`` is low; the gates are timed within one core period
       of the pin, the partners' budgets included.
   * - R7
     - A core reset right after the core acknowledges shortens the
       acknowledge to one core cycle, so the port acknowledges during reset
       or serves a write twice.
     - serious
     - ``reg_ack`` is never raised during a core reset, a pending request is
       served after it, and the acknowledge is taken on two successive
       ``reg_clk`` samples.
     - Top bench run ``reset_handshake``: a core reset at 48 points of a
       register write.
   * - R8
     - One ``scan_en`` with a 1.6 ns budget cannot be timed in shift against
       edges 1 ns apart.
     - serious
     - ``scan_en`` is held by case analysis in shift, timed in capture, and
       changed only after a full period with every scan clock low.
     - Run 005: the tile's sign-off times ``scan_en`` in capture through
       its fanout tree and meets setup and hold in every mode (slack 51 of
       51 items). Runs 006 and 007: at the top, sign-off meets capture
       setup and hold, ``scan_en`` included, and flat timing across both
       levels meets capture setup (25.8 ps in run 006, 425.7 ps in run
       007; -27.3 ps in run 005); ``make check-shift``
   * - R9
     - The kit's SRAM view charges every clock edge, so 168 free-running
       macros draw about 610 mW.
     - serious
     - A clock gate per SRAM, enabled by its registered chip enable.
     - Run 005: over the tile's MLP window, sign-off's power run gives the
       29 SRAMs 6.7 mW of the tile's 32.7 mW (6.7 mW of 32.3 mW over the
       attention window), against about 100 mW free-running
   * - R10
     - The 12 um central channel has about 550 east-west tracks against
       about 480 long wires.
     - serious
     - One 128-bit downstream bus and one 32-bit upstream bus.
     - Runs 005 to 008: the top's global route still overflows by one
       track on one M5 gcell edge at (661.2, 232.0) um (capacity 3, usage
       4), and detailed routing clears it with no violation. The edge
       holds tile 4's ``clk`` and ``wgt_valid`` pins, 0.288 um apart on
       the tile's edge. Three attempts at the top left it in place (run
       008): another gcell origin, the M7 straps moved, and no derating of
       M5. Open until the tile's pins are spread at its next revision.
   * - R11
     - SRAM input hold at FF misses by about 2 ps on 3,900 inputs, and about
       30 ps behind a clock gate.
     - serious
     - The SRAM clock gate branches about three levels above the leaves.
     - Run 005: 22 of the 29 SRAMs lead the registers at their pins (by up
       to 51 ps) and 7 lag by up to 19 ps; 20 hold buffers remain on SRAM
       inputs, and hold buffers are 4.41% of the tile's cell area (1.94% at
       the top, run 008)
   * - R12
     - The 12 um pin channels get no taps from the kit's script, while every
       cell needs a tap within 30 um.
     - serious
     - Taps placed by the project's own script; the floorplan check holds
       the 30 um rule.
     - ``scripts/check_floorplan.tcl`` on the placed tile and top, seen to
       fail on a layout with its taps removed
   * - R13
     - The plan's own registers alone take 67% of the cell area assumed for
       the tile.
     - minor
     - The tile is sized from about 7,500 um² of cells and the top at about
       1,020 x 480 um; the first synthesis fixes the figures.
     - First synthesis record in ``runs/``.

3 Second review
===============

The second review worked cases through the plan and found the following.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Capture clocks the top and the three tile pairs from four tester
       pins. A skew of 150 ps between them makes top-to-tile paths take the
       new value.
     - serious
     - In capture every branch carries ``scan_clk_top``, so capture is timed
       on one source.
     - Capture-mode timing; clock controller in the top RTL.
   * - S2
     - After reset, weights and tokens can both be valid with both ready
       signals high, so two beats are taken for one bus slot.
     - serious
     - An arbiter at the west edge in the order frame start, token, weight;
       a beat is acknowledged only when it takes the bus.
     - Top bench ``workload`` run: START with weights and tokens pending.
   * - S3
     - The registered SRAM enables hold passing scan data in shift, so the
       SRAMs are clocked at random, which the shift IR load leaves out.
     - serious
     - Every SRAM clock-gate enable is blocked while ``scan_en`` is high.
     - ``make check-shift`` watches every SRAM clock in shift: no edge
   * - S4
     - A long stall on the result port loses data, since the upstream bus
       has no flow control.
     - serious
     - Result credits from the east edge to the sending tile, with a buffer
       that covers the round trip; ``res_credit`` is a tile port.
     - Top bench ``workload`` run: 1,000 cycles without ``res_tready``.
   * - S5
     - A core reset after ``reg_ack`` clears the core's record, so the still
       pending request is served again.
     - serious
     - The ``reg_clk`` side withdraws its request when it raises ``reg_ack``
       until ``reg_req`` falls; an acknowledged request is never repeated.
     - Top bench run ``reset_handshake``.
   * - S6
     - Two acknowledge samples taken before a core reset still raise
       ``reg_ack`` during the reset, for a write that the reset undid.
     - serious
     - The core reset clears the acknowledge synchronizer and samples in the
       ``reg_clk`` domain asynchronously and blocks ``reg_ack``; the request
       is served after the reset.
     - Top bench run ``reset_handshake``.

4 Checks added at closure
=========================

The closure of both levels added the checks in the following table for
risks that the findings above left without one. The last column says on
which bad input each was seen to fail, or that it has not been yet.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Risk and what it does
     - Seen to fail
   * - Weight broadcast probe (top bench built with ``BENCH_PROBES``,
       long runs)
     - Every weight beat must be written by all six tiles in one cycle, at
       most 6 cycles after the top's input register (specification,
       section 7). The probe follows each beat from ``wgt_tdata`` into every
       tile's weight banks and prints the latency of the farthest tiles.
     - with a bound of 5 cycles
   * - Reset in shift (every top bench item)
     - The design does not reset in shift (specification, section 8.4). The
       bench fails as soon as ``rst_n`` or ``reg_rst_n`` is low while
       ``scan_en`` is high.
     - the ``test_mode`` run as it stood before the rule, which reset in
       shift
   * - Flat timing reference (``make check-timing``)
     - Port budgets count from the mean clock arrival over the top's own
       registers (specification, section 10), in flat timing as in the
       top's sign-off. The report lists each reference pin with the mean,
       and fails on a reference inside a tile on a clock the top shares.
     - on the top's constraints with the weight inputs' setup budget
       30 ps longer (``tests/cases/checks/flat_weight_budget.sed``): func
       setup at SS -27.2 ps at ``wgt_tdata[35]``, on the layouts of run 008
   * - Equivalence in two parts (``make checks``)
     - The top's finished netlist is proved against its synthesized
       netlist register by register, and the synthesized netlist against
       the RTL, with the tile as a black box, since the direct proof ends
       without an answer once scan flops are in.
     - on a netlist with one AND2 swapped for an OR2
       (``tests/cases/checks/equiv_gate_swap.sed``), and on the direct
       proof's undecided answer
   * - Activity rates (``make activity``)
     - MAC row occupancy, SRAM access rates per macro class and clock-gate
       enable rates of the MLP windows of the workload and long runs, to
       judge whether sign-off's power window is the heaviest
       (specification, section 9.4).
     - a measurement with no bound of its own: it fails on a run that
       fails, times out or prints no window. Seen to fail on the top's
       ``registers`` run given as a workload (``python3
       scripts/activity_rates.py run --name bad_registers --level vte_top
       +test=registers``, with the simulator command of ``make
       activity``): ``activity: FAIL bad_registers printed no window``
   * - Hand-off constraints read-back (``make check-handoff``)
     - Each written SDC, read alone into a clean session on the finished
       database, must give the flow's worst setup and hold slack per mode
       and corner, and through every port, within 0.5 ps.
     - on the top's written func SDC with ``wgt_tvalid``'s setup budget
       30 ps longer (``tests/cases/checks/handoff_input_budget.sed``): the
       read-back differs by 27 to 29 ps at each corner, on the layouts of
       run 008
   * - Second frame of the top's workload run (every sign-off run of the
       top bench)
     - Result length, credits and the drain state carry from one frame to
       the next with no reset between (interface specification, section
       3.3). The checked frame drains with ``res_tready`` high between its
       scheduled stalls, so credits run ahead of the tiles, and a two-token
       frame follows, whose results see random stalls and a 1,000-cycle
       stall inside each of its first two tiles.
     - on the router with its drain end at tile 5 kept from clearing the
       credit limit (``vte_res_router.sv:203``): result beats from tile 0
       differ in the second frame; and with the length calculation started
       in its second phase (``vte_res_router.sv:75``): 128 result beats
       missing. Both in the Verilator bench, by hand, before the sign-off
       run that records them.
   * - Reset bypass in capture (top ``test_mode`` run)
     - In test mode the reset synchronizers are bypassed (interface
       specification, section 6): an acknowledge that the host still holds
       falls with ``rst_n`` in capture and must show again as soon as
       ``rst_n`` rises, before any clock edge; and a token beat waiting
       across the release must see ``tok_tready`` after the second or
       third edge of ``scan_clk_top``.
     - on the register port with its core-reset synchronizer's bypass
       removed (``vte_rst_sync.sv:28`` at ``u_reg_port.u_core_rst_sync``):
       ``reg_ack`` stays low; and on the top with the core's synchronizer
       bypass removed (the same line at ``u_rst_sync``): ``tok_tready``
       first rises after the fourth edge. Both in the Verilator bench, by
       hand, before the sign-off run that records them

5 Review of the scan input stages
=================================

The change that registers the 39 scan inputs of the tile-pair chains at the
top (specification, section 8.4) was reviewed against the requirements and
the design as built, for normal operation, mode changes and budgets
together. Its findings are listed in the following table. The covers name
the release run that laid the top out again with the stages (run 010).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - The top's scan swap turns every plain flop into a scan flop, and the
       stitcher then threads the 39 new SI pins into the top's chain 39
       across shift phases. In shift the stages take chain 39's data, tiles
       0 to 2 shift it, and ``scan_in[0..38]`` reach no flop.
     - serious
     - The scan swap and stitch leave the stages out by name (the top's
       setting ``scan_stage_registers``). The scan shift check follows
       each pair chain through its stage from D to QN and clocks the stage
       by its pair's branch.
     - ``make check-shift`` (``scripts/scan_shift.py``) and the scan report
       (``scripts/scan_report.tcl``) on the finished netlists of run 010.
       The shift check was seen to fail on a netlist with the first stage
       of pair 0 rebuilt as a scan flop at the head of chain 39
       (``tests/cases/checks/scan_stage_in_top_chain.sed``): chain 0 has
       no successor after 0 flops.
   * - V2
     - A stage on the falling edge would take the bit that the tile's first
       flop takes at the same rising edge and add no cycle, so patterns one
       bit longer would load every flop with its neighbour's value. On the
       rising edge the stage adds a cycle and holds the last bit loaded and
       unloaded. A length of 2,459 for every pair chain then holds for 12
       chains only, and the other 27 go from 2,456 to 2,457.
     - serious
     - Rising-edge stages only. Each pair chain is one flop longer (2,457
       or 2,459), and its stage's bit is the last loaded and the last
       unloaded. ``scan_in`` is held low in capture and that bit is masked.
     - ``make check-shift`` in run 010 (chain lengths and the masked last
       bit), and the interface specification, section 2.
   * - V3
     - Flat timing left the tiles' ``clk`` pins uncut in shift, so the mean
       arrival of a pair clock was taken over about 31,949 registers with a
       tile flop as its reference. Its own reference check fails once a
       pair clock reaches a register of the top.
     - serious
     - Flat timing cuts the tiles' ``clk`` pins in shift as in ``func`` and
       ``capture``, so the pair clocks count from the stages as in
       sign-off.
     - The reference check of ``make check-timing``
       (``scripts/flat_timing.tcl``) in run 010, where each pair clock
       counts from one of its stages. It was seen to fail with the cut
       left out in shift (``tests/cases/checks/flat_shift_uncut.sed``):
       each pair clock took a register inside tile 2, 3 or 4 as its
       reference, FAIL.
   * - V4
     - A stage left off the balanced tree is clocked 282 to 446 ps at SS
       ahead of the top's other registers. That fails sign-off's
       port-register clock check in capture (200 ps at 4 ns) and moves the
       mean arrival of ``clk`` 4.4 to 7.0 ps earlier at SS, more than the
       top's slack of +3.65 ps in setup and +2.41 ps in hold. A clock lead
       on the stages would make hold into the tile worse.
     - serious
     - The clock tree balances the 39 stages with the top's other registers
       in every mode. No clock lead, falling edge or lockup latch is used.
     - Sign-off's ``clocks`` and ``slack`` checks of the top in every mode
       in run 010, and flat timing, whose shift references are stages
       within 0.1 ps of their clock's mean arrival. The stages reach their
       pair's clocks through multiplexers of their own, so that their
       leaves do not delay the tiles' clock pins.
   * - V5
     - With a register of the top on each pair clock, the pairs'
       ``scan_out`` budgets count from that register in place of the ideal
       clock edge.
     - minor
     - The specification states the new reference (section 10), and the
       setup and hold of the pairs' ``scan_out`` are checked again.
     - Sign-off timing of ``scan_out`` in shift, in run 010.
   * - V6
     - On unload the stage gives the value that ``scan_in`` had at the
       capture edge, which the test protocol left undefined.
     - minor
     - The protocol holds ``scan_in`` low in capture, and the tester masks
       the last unload bit of each pair chain.
     - The protocol in the interface specification, section 2, and the
       integration notes, section 8.1. ``make check-shift`` in run 010
       checks the last unload bit after a capture pulse with ``scan_in``
       held low.
   * - V7
     - The tile's RTL never reads ``scan_in``, so mutants on the stages
       survive the functional bench.
     - minor
     - None in the design. The survivors are listed with this reason.
     - The mutant notes in ``signoff/vte_top.toml``, and ``make
       check-shift`` on the finished netlists of run 010, which covers the
       stages.
