.. ==========================================================================
.. integration.rst
.. Notes for integrating the VTE into the chip
.. ==========================================================================

=======================
VTE Integration Notes
=======================

1 Design
========

The VTE is delivered as one hardened block, ``vte_top``, of 1,034.37 x
487.08 um in ASAP7, for a 1.35 GHz core clock. It holds six copies of the
hardened tile ``vte_tile`` (332.36 x 222.48 um) in two rows of three around
a central channel, and 174 SRAM macros. The chip connects to its stream
ports, its register port, one supply pair on bumps over the whole outline
and its scan chains. The ports and registers are specified in the VTE
Interface Specification.

``make views`` builds the hand-off set: the GDS, the LEF abstract, Liberty
views and SPEF for the slow, typical and fast corners, the finished netlist
and the constraints of the three modes. Positions and delays below are read
from the finished layout of commit c49c4c6 (run 007, finished DEF md5
d7e9d900), unless a figure names another run. The tile is signed off, the
top is open on one row of the sign-off command's own (runs 008 and 009), and
section 10 lists what is open. The top's scan input stages (section 8.2)
were added after those runs. The top was laid out again with them in run
010, and the pin table of section 2 and the figures of sections 8 to 10
that name run 010 are from that layout. The tile is unchanged.

2 Placement and pins
====================

The block is placed upright (R0), so that its pin edges follow the chip's
data flow: weights and tokens enter on the west edge, results leave on the
east edge, and the clock, reset, register port and test pins sit on the
north edge. The south edge has no pins. Positions are in the block's own
coordinates, with the origin at its south-west corner.

The pin groups are placed as the following table gives, read from the
finished layout of run 010. The exact shapes
are in the LEF abstract.

========================  =====  =====  ===============================================
Pins                      Edge   Layer  Position along the edge (um)
========================  =====  =====  ===============================================
``wgt_*``, ``tok_*``      west   M4     y = 228.8 to 254.0, ``wgt_tlast`` at 178.5
``res_*``                 east   M4     y = 232.1 to 244.9
``clk``, ``rst_n``        north  M5     x = 507.3 and 507.4
``reg_*``                 north  M5     x = 397.3 to 637.2 (``reg_clk`` at 435.2)
``scan_clk_*``            north  M5     x = 437.5 to 441.2
``test_mode``             north  M5     x = 434.3
``scan_en``               north  M5     x = 43.2
``scan_in``               north  M5     x = 0.8 to 1,009.2
``scan_out``              north  M5     x = 26.2 to 860.0
========================  =====  =====  ===============================================

Each tile-pair ``scan_in`` pin is placed above the ``scan_in`` pin of the
tile that its scan input stage drives, and the stage stands beside it.

The layout holds the stream pins within 120 um centred on the central
channel, ``clk`` and ``rst_n`` within 20 um at the middle of the north edge
and the register port within 240 um there. The scan and test pins may lie
anywhere on the north edge clear of the M5 supply straps. Signals inside
the block use M1 to M7, and M8 and M9 carry only the supply mesh. The
abstract obstructs every layer that the block occupies, so no chip signal
is routed over it.

3 Supply
========

3.1 Grid
--------

The block has one supply pair, VDD and VSS, and no ring. Its supply pins are
the M9 straps, which run the full height of the block. The grid is built of
the layers in the following table.

=====  ==========  ==========================================================
Layer  Direction   Straps
=====  ==========  ==========================================================
M1-M2  along rows  0.018 um followpins on every row
M5     vertical    0.120 um, VDD and VSS every 5.4 um
M6     horizontal  0.288 um, VDD and VSS every 5.4 um
M7     vertical    0.544 um, VDD and VSS every 10.8 um, also over the tiles,
                   where they pick up the tiles' M6 supply pins
M8     horizontal  2.0 um, a VDD and a VSS strap 4.25 um apart every 12.5 um
M9     vertical    groups of three 2.0 um straps with centres 5.0 um apart,
                   a VDD group and a VSS group every 50 um
=====  ==========  ==========================================================

The M9 groups are 12 um across. VSS groups are centred at x = 12.5 + 50k um
(k = 0 to 20) and VDD groups at x = 37.5 + 50k um (k = 0 to 19). The east
edge cuts one VDD strap (x = 1,032.5 um) from its group, and that strap has
no bump.

3.2 Bump map
------------

Sign-off feeds the block at the bump positions in the following table, as
``scripts/bump_sources.py`` writes them into the top's sign-off
configuration from the finished DEF. Bumps sit at a 50 um pitch, VDD and
VSS in alternate rows, and each row is shifted by half a pitch, so that
every bump lands on a strap group of its own net.

=====  ======================================  ==================================  =====
Net    Rows (y, um)                            Columns (x, um)                     Bumps
=====  ======================================  ==================================  =====
VDD    43.54, 143.54, 243.54, 343.54, 443.54   37.5 to 987.5, every 50 (20)        100
VSS    93.54, 193.54, 293.54, 393.54           12.5 to 1,012.5, every 50 (21)      84
=====  ======================================  ==================================  =====

Each bump is taken as joined to all three straps of its group, so the
analysis holds only for a bump pad that covers the whole 12 um group. A
narrower pad would feed fewer straps (run 006). The sources list one point
on each strap of a group at the bump's row, 300 for VDD and 252 for VSS.

3.3 Meeting the chip's grid
---------------------------

The chip's bumps must land on the block's strap groups. With the block's
origin at (X, Y) in the chip, its VDD bumps are at (X + 37.5 + 50k,
Y + 43.54 + 100m) for k = 0 to 19 and m = 0 to 4, and its VSS bumps at
(X + 12.5 + 50k, Y + 93.54 + 100m) for k = 0 to 20 and m = 0 to 3. X and Y
are chosen to put these points on the chip's 50 um bump grid.
The analysis feeds the block from these bumps alone and takes no current
through its edges, where the M8 and M9 straps end.

3.4 Drop budget
---------------

Static drop is limited to 3% per rail at 1.25 times the heaviest load of
each mode, which is 2.4% at the workload's own power, since drop is linear
in current. The tile takes 0.8% of it and the top 1.6%, because the drops of
the two levels add. The functional load is the MLP window of the sustained
workload with all tiles running, and the shift load is half of the scan
flops toggling. The measured drops are given in the following table. All of
them are estimates, since the SRAMs have typical-only views.

=========  =====  =====  =====  =====  ================================================
Mode       Level  VDD    VSS    Share  Source
=========  =====  =====  =====  =====  ================================================
func       tile   0.73%  0.68%  0.8%   sign-off, run 014, commit 04a997d
func       top    1.35%  1.39%  1.6%   sign-off, run 014, commit 04a997d
func       sum    2.08%  2.07%  2.4%
shift      tile   0.31%  0.24%  0.8%   own check, run 014, commit 04a997d
shift      top    0.33%  0.62%  1.6%   own check, run 014, commit 04a997d
shift      sum    0.64%  0.86%  2.4%
=========  =====  =====  =====  =====  ================================================

The workload draws 217.88 mW over the top's MLP window, the two-token
frame's, of which each tile draws 34.5 mW over its own MLP window
(specification, section 9.4).

The analysis takes every bump as an ideal source, so the 3% covers the block
alone, from the bump down. By the shares, nothing of it is left for the
chip. Drop in the bumps, the package and the chip's own supply network is
outside this budget and belongs to the chip's own. Against the measured
figures, the chip's side could add up to 0.32% on VDD and 0.33% on VSS at
the workload's power in the functional mode (1.76% and 1.54% in shift)
before the total reaches 3% at 1.25 times the load.

4 Clocks and modes
==================

The block has six clock pins, listed in the following table with the modes
that use each. A clock that its mode does not use is held low, as the mode
changes below need anyway.

==================  =========  ===============  ====================================
Clock               Frequency  Modes            Use
==================  =========  ===============  ====================================
``clk``             1.35 GHz   func             core, all tiles and the top
``reg_clk``         100 MHz    func             register port, asynchronous to
                                                ``clk``
``scan_clk_top``    250 MHz    shift, capture   the top's chain in shift, every
                                                register in capture
``scan_clk_p0``     250 MHz    shift            tiles 0 and 3, rising at 1 ns
``scan_clk_p1``     250 MHz    shift            tiles 1 and 4, rising at 2 ns
``scan_clk_p2``     250 MHz    shift            tiles 2 and 5, rising at 3 ns
==================  =========  ===============  ====================================

The clock controller sits at the middle of the central channel. ``clk``
reaches it on one trunk, and one multiplexer for each branch chooses the
clock of the top's registers and of each tile pair. Three more
multiplexers, with the same inputs and selects as the pair branches, clock
each pair's scan input stages at the top, so that the tree builds the
stages' leaves at the north edge apart from the tiles' clock pins. A
further multiplexer puts
the register port's ``reg_clk`` registers on ``scan_clk_top`` in test mode.
The mode pins choose the branch clocks as the following table gives.

===========  =============  ===========  =============  ==================  ================
Mode         ``test_mode``  ``scan_en``  Top branch     Tile pair k         Register port
===========  =============  ===========  =============  ==================  ================
``func``     0              0            ``clk``        ``clk``             ``reg_clk``
``shift``    1              1            scan_clk_top   ``scan_clk_pk``     scan_clk_top
``capture``  1              0            scan_clk_top   ``scan_clk_top``    scan_clk_top
===========  =============  ===========  =============  ==================  ================

Each multiplexer is an AND-OR gate of the kit with no glitch protection, so
its select may change only while both of its clock inputs are low. For that
reason ``scan_en`` changes only after a full scan period (4 ns) with every
scan clock low, and ``test_mode`` changes only while ``clk``, ``reg_clk``
and every scan clock are low. The chip therefore stops ``clk`` and
``reg_clk`` low around a change of ``test_mode``.

The clock insertion delays of the block, from its clock pin to its
registers, are given in the following table. They are the clock tree paths
of the Liberty views at zero input slew. Every port arc of the views is
referred to the clock pin, so the chip balances the block as a macro with
this latency.

===========  ==============  ==============  ==============
Clock        SS (ps)         TT (ps)         FF (ps)
===========  ==============  ==============  ==============
``clk``      576 to 751      447 to 596      373 to 508
``reg_clk``  699 to 740      541 to 573      451 to 476
===========  ==============  ==============  ==============

5 Frame sequence
================

A frame is run by the host and the two stream sources as follows.

1. Write ``TOKENS``, ``LAYERS``, ``MERGE`` and the three shift registers.
2. Send each tile's tokens on the token stream with ``tok_tdest`` set to the
   tile, 12 beats a token, with ``tok_tlast`` on the last beat of each tile.
3. Once every token beat has been taken, write START to ``CONTROL``. All
   six tiles start in the same cycle.
4. Keep the weight stream running. The VTE takes the slices it has room
   for, two ahead of the computation, and the order continues across frames.
5. Take the results: tile 0 to tile 5, ``T_L`` tokens each, ``res_tlast`` on
   each tile's last beat. ``STATUS.BUSY`` falls after the last beat.

A tile's tokens for the next frame may be sent once the START write has
been acknowledged. They wait until the tile has sent its results. Beats
sent earlier are written into the frame that is about to start (VTE
Interface Specification, section 5).

6 Weight stream
===============

The weight source must know the token count of every layer, because the MLP
weights are sent once for each group of tokens. With ``T_0`` tokens and
merge setting ``r``:

* ``r_l = min(r, ceil(T_l/2) - 1)`` and ``T_(l+1) = T_l - r_l``
* ``G_l = ceil(T_(l+1)/32)`` MLP groups in layer ``l``, since the MLP runs
  after the merge
* layer ``l`` takes ``12 + 24*G_l`` slices of 768 beats

The slice order and beat layout are in section 5 of the VTE Token-Merging
Encoder Specification. The weights of one frame are the same for all six
tiles. ``wgt_tlast`` is not read, and slices follow the beat count alone.

7 Resets
========

7.1 Domains
-----------

The block has two reset domains, listed in the following table. Both resets
are active low, asserted asynchronously and released through a two-flop
synchronizer on their own clock, which test mode bypasses. Behind the
synchronizers every register has a synchronous reset, so each reset acts
only while its clock runs.

===============  =============  ===================================================
Reset            Clock          Logic reset
===============  =============  ===================================================
``rst_n``        ``clk``        the top's core logic, the six tiles and the
                                register port's copy of the core reset
``reg_rst_n``    ``reg_clk``    the register port's handshake
===============  =============  ===================================================

Neither reset needs the other, and each may be asserted at any time in the
functional mode. The effect of each one alone at the ports is given in the
VTE Interface Specification, section 6.

7.2 Sequencing
--------------

At power-on, both resets are asserted with ``clk`` and ``reg_clk`` running
and are released in either order. The sequence of each domain is as
follows.

* ``rst_n`` must be low across at least two rising edges of ``clk``. The
  stream readies and ``res_tvalid`` are gated by the raw pin, and their
  registers clear at the second edge. A shorter pulse lets a stale ready or
  valid show again once ``rst_n`` rises. The top-level testbench holds it
  for 20 cycles.
* The core leaves reset at the third ``clk`` edge after ``rst_n`` rises,
  and ``wgt_tready`` and ``tok_tready`` can rise after the fourth or fifth
  edge. ``reg_ack`` stays low until two ``reg_clk`` edges after ``rst_n``
  rises.
* After a core reset the weight source restarts at the first beat of the
  first slice of a frame, and the token source loads every tile again before
  the next START (VTE Interface Specification, section 3.2).
  The configuration registers hold their reset values and must be written
  again.
* A register request that is outstanding at a core reset is performed after
  the reset. A START left outstanding therefore starts a frame with the
  reset configuration, so the host does not assert ``rst_n`` with a START
  outstanding.
* ``reg_rst_n`` needs ``reg_clk`` running. The port takes a new request from
  the third or fourth ``reg_clk`` edge after ``reg_rst_n`` rises, or the
  fifth after a ``reg_rst_n`` low across a single edge.

7.3 Resets in test mode
-----------------------

In test mode both synchronizers are bypassed, so ``rst_n`` and
``reg_rst_n`` reach the synchronous resets directly and act at the edges of
``scan_clk_top``. The core reset is applied only with ``scan_en`` low. The
design does not reset in shift, so ``rst_n`` must stay high while
``scan_en`` is high. In the finished netlist the scan flops take their scan
inputs in shift and never see the reset. The same holds for ``reg_rst_n``.
Shift leaves chain data in every register, the register port's ``reg_clk``
flops included, so the reset in capture that ends a scan test takes both
``rst_n`` and ``reg_rst_n`` low before the chip returns to ``func``.

8 Scan test
===========

8.1 Protocol
------------

A scan test runs as follows.

1. Stop ``clk`` and ``reg_clk`` low, hold every scan clock low, and raise
   ``test_mode`` and ``scan_en`` together (shift).
2. Shift with the four shift clocks at a 4 ns period, each high for 2 ns.
   ``scan_clk_top`` rises at 0 ns, ``scan_clk_p0`` at 1 ns, ``scan_clk_p1``
   at 2 ns and ``scan_clk_p2`` at 3 ns of each period.
3. Hold every scan clock low for a full period, lower ``scan_en``
   (capture), and pulse ``scan_clk_top``, which clocks every register.
   The pair clocks are not used in capture and may stay low. Every bit of
   ``scan_in`` is held low in capture, because the scan input stages take
   it at the capture pulse.
4. Hold every scan clock low for a full period, raise ``scan_en`` and shift
   the response out while the next pattern shifts in.

The tester drives ``scan_in`` and reads ``scan_out`` of each chain against
that chain's own shift clock. ``rst_n`` and ``reg_rst_n`` stay high during
shift (section 7.3). The last bit of a load into a tile-pair chain is the
one that its scan input stage holds, and the last bit of an unload is the
stage's capture of ``scan_in``. That bit carries no response of the design,
and the tester masks it, as the 2,457th or 2,459th bit out of the chain
(section 8.2). The top's own chain (bit 39) has no stage and no masked bit.

8.2 Chains
----------

The block has 40 chip-level chains, one for each bit of ``scan_in`` and
``scan_out``. Each tile has 13 chains, and a chip-level chain never crosses
a shift phase. Bit 13k + i passes the scan input stage of tile pair k and
then runs through chain i of tile k and then of tile k + 3, as the
following table gives. The lengths of the tile chains and of the top's
own chain are from the scan shift check on the finished netlists (tile
chains in runs 005 and 006, the top's own chain at commit b463f2b, run
005), and each tile-pair chain adds its stage to its two tile chains. The
scan shift check (``make check-shift``) found these lengths on the
finished netlists of run 010: 12 pair chains of 2,459 flops, 27 of 2,457
and the top's chain of 2,538.

==================  ========================================  ==================  ===============
Bits                Path                                      Shift clock         Flops
==================  ========================================  ==================  ===============
0 to 12             stage, then tile 0 chain i, then tile 3   ``scan_clk_p0``     2,457 or 2,459
13 to 25            stage, then tile 1 chain i, then tile 4   ``scan_clk_p1``     2,457 or 2,459
26 to 38            stage, then tile 2 chain i, then tile 5   ``scan_clk_p2``     2,457 or 2,459
39                  the top's own registers                   ``scan_clk_top``    2,538
==================  ========================================  ==================  ===============

The scan input stages are the rising-edge registers ``scan_stage_p0_q``,
``scan_stage_p1_q`` and ``scan_stage_p2_q`` of the top, 13 bits each. Each
bit is placed beside its ``scan_in`` pin and clocked by its pair's branch
of the clock controller (through the stages' own multiplexer), which
carries ``scan_clk_pk`` in shift, ``scan_clk_top`` in capture and ``clk``
in ``func``. The stages have no
reset and no scan multiplexer, and they are not part of the top's own
chain.

A tile chain holds 1,228 or 1,229 flops, 15,968 a tile. The top's chain
holds its 75 ``reg_clk`` registers and 2,463 registers of its own branch,
all on ``scan_clk_top`` in test mode. It is the longest chain, and the
chains differ by at most 81 flops, 3.2% of the longest, within 5%. A load
therefore takes 2,538 shift cycles, 10.15 us at 4 ns. ASAP7's scan flops
have only a QN output, so the chains invert, and the pattern generator
takes each chain's inversions, those of the stages included, from the
finished netlist. A tile pair's edge clocks 31,949 of the 98,385 scan flops
(32.5%), its 13 stages included, within the 35% that one shift edge may
clock. The spread and the shares are from the scan report of run 010
(``make scan-report``).

8.3 Memories in test
--------------------

Every SRAM has its own clock gate, which is blocked while ``scan_en`` is
high, so no SRAM is clocked in shift (checked by the scan shift check). In
capture an SRAM is clocked when its registered chip enable, loaded by the
shift, holds 1, so patterns that load it with 1 write or read the macro.

9 Timing views and constraints
==============================

9.1 Views
---------

The Liberty views of both levels are written from the finished layout, one
corner a session (SS, TT and FF), on the layout's own extraction. They are
made under the functional constraints of each level, read after extraction
so that the port budgets count from the routed clock arrivals, and without
the driving-cell lines, which would be counted into every arc. ``scan_en``
is left free in the views, since a value held by case analysis gets no arc.
The tile's view then lets the top time ``scan_en`` in capture, and the top's
view carries setup and hold of ``scan_en`` against ``clk`` and ``reg_clk``.
``test_mode`` stays at 0. Shift and capture are not in the views, and the
chip times them with the delivered constraints of those modes.

9.2 Port budgets
----------------

The budgets are the time left to the chip outside each pin. They are
counted from the mean clock arrival at the block's registers, with a
minimum of 0, and are given in the following table.

================================================  ============  ===========
Ports                                             Clock         Outside
================================================  ============  ===========
``wgt_*``                                         ``clk``       408 ps
``tok_*``                                         ``clk``       333 ps
``res_*``                                         ``clk``       296 ps
``reg_*`` other than ``reg_clk``, ``reg_rst_n``   ``reg_clk``   4 ns
``scan_in``, ``scan_out``, ``scan_en``            scan clocks   1.6 ns
================================================  ============  ===========

Timing is at SS, 0.63 V, 100 C for setup and also at FF for hold, with 5%
derates (10% on the SRAMs, whose views are typical only), 25 ps of setup
and 10 ps of hold uncertainty.

In shift each of the 40 chains takes its ``scan_in`` and ``scan_out``
budgets from the mean arrival of its own shift clock alone. For a
tile-pair chain that is the mean over the pair's scan input stages, which
the clock tree balances with the top's other registers in every mode,
without a clock lead, a falling edge or a lockup latch. The pairs'
``scan_out`` budgets therefore count from the stages too, in place of the
ideal clock edge. The path from a stage into the tile's first scan flop is
an ordinary register-to-register path inside the block. It is timed in
shift and also in ``func`` at 740 ps, since the tile's timing views keep
their ``scan_in`` arcs.

9.3 Clock lead of the stream capture registers
----------------------------------------------

The registers that capture the west stream data (``u_dn_bus.bus0_*``
and ``u_dn_bus.wgt_take_q``) hang on leaf buffers of their own and are
clocked about 85 ps at SS ahead of the tree's mean, in place of hold
buffers on their port paths (run 007). Their leaf buffers are fed by a
string of clock buffers where the tree's driver stands more than 40 um
away (run 012). The valid, take and weight ready registers, whose port
paths pass one or two of the arbiter's gates, lead by about 55 ps (run
013). The two token ready registers are clocked up to one buffer behind
their leaf (run 010). The port budgets still count from the mean, and the
view's arcs at those pins include the lead. Sign-off lists these registers as clocked
apart from the mean (a timing offset, with its reason), and times their
slack from their own clock arrival.

9.4 Exceptions at the ports
---------------------------

The exceptions that reach the block's pins are given in the following
table. Each has its reason in the constraints. A partner sees
``wgt_tready``, ``tok_tready`` or ``res_tvalid`` fall within one core
period of ``rst_n``, its own budget included, and so before the first
``clk`` edge at which a register behind the port takes its reset branch.

=====================================================================  =========  ==========================
Path                                                                   Mode       Bound
=====================================================================  =========  ==========================
``rst_n`` to the synchronizers                                         func       740 ps, no hold check
``rst_n`` to ``wgt_tready``, ``tok_tready`` and ``res_tvalid``         func       740 ps, budgets included
``rst_n`` to ``reg_ack`` and ``reg_rdata``                             func       10 ns, budget included
``reg_rst_n`` to the register port                                     func       6 ns, no hold check
between ``clk`` and ``reg_clk``                                        func       740 ps, no hold check
``scan_in`` and ``scan_out``                                           func       false path
``rst_n`` and ``reg_rst_n``                                            test       2.4 ns, no hold check
stream and register ports                                              test       false path
=====================================================================  =========  ==========================

In shift the tile pairs' ``scan_in`` bits take no reference inside a tile
and no insertion delay of the tile. Their budgets count from the scan input
stages, with a minimum of 0 like every other budget (section 9.2).

10 Open items
=============

Both levels are signed off: their whole sign-off runs (run 014, commit
04a997d) give SIGNOFF PASS. The top meets setup by +4.8 ps and hold by
+3.0 ps over every mode and corner in sign-off, and flat timing by
1.6 ps and 3.5 ps. Its static drop is 1.352% on VDD and 1.389% on VSS
against 1.6%, with the clock controller's balance buffers in a lane of
rows for each branch across the central channel. The top's hold buffers
are 4.06% of its cell area.

The rows of the pending list of the sign-off configuration
(``signoff/pending``) are listed in the following table. A row leaves this
table when its key leaves that list.

==========================================  ==========================================
Key                                         Figure and cause
==========================================  ==========================================
``equiv.vte_top.direct``                    the equivalence checker's direct proof of
                                            the top's finished netlist against its
                                            RTL ends without an answer once scan
                                            flops are in, also on the netlists of
                                            runs 010 to 014. The two-part proof
                                            (synthesized against RTL, finished
                                            against synthesized) passes, and so does
                                            sign-off's own equivalence check
==========================================  ==========================================

Sign-off's extraction reads the hold of the top's stream ends at FF up to
12 ps below the flow's own, since it finds the string of clock buffers to
the lead registers slower at FF (run 014, section 2). The ECO's touch-up
keeps 15 ps of hold there on the flow's figures to cover it.

Beside the list, the top's global route overflows by one track on the M5
gcell edge at (661.2, 232.0) um that holds tile 4's ``clk`` and
``wgt_valid`` pins, 0.288 um apart, also in runs 010 to 014. Detailed
routing clears it with no violation, and the fix is to spread those pins
at the tile's next revision (run 008, section 3). The top's bench items
take about 203 s in all and the tile's 93 s (run 014), over the 40 s that
keeps mutant and gate-level runs short. The register port's acknowledge
sample is cleared at once by a core reset, and a reset that falls within
the setup and hold window of the edge at which the handshake acts on the
sample can step some of its state flops and not others (run 013,
section 5).
