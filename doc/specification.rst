.. ==========================================================================
.. specification.rst
.. VTE encoder specification and plan
.. ==========================================================================

========================================
VTE Token-Merging Encoder: Specification
========================================

1 Design
========

The VTE is the vision transformer encoder of a six-camera edge inference
chip, built in ASAP7 for a 1.35 GHz core clock (740 ps SDC period). Six
identical tiles each run one camera's frame through up to 12 encoder layers
of 192 INT8 channels, three heads of 64 channels and up to 128 tokens. The
tiles run in lockstep on one weight stream that the top broadcasts. After the
attention of every layer a merge unit removes up to 16 tokens by
importance-weighted similarity. The scoring and its overlap with attention
follow *TiMM-ViT: Token-Importance-Aware Token Merging with Multi-Exit
Training and an FPGA-based Vision Transformer Accelerator*, sections 3.1 and
4.2, equation 5 and figures 6 and 7.

The tile (``vte_tile``) is hardened once and placed six times. The top
(``vte_top``) holds the tiles, the weight broadcast, token and result
routing, the register port and test control. Ports and registers are given in
the interface specification (``doc/interface.rst``). Floorplan, clocking and
the derived sizes are in section 8 onwards.

1.1 Main figures
----------------

The main figures of the design are listed below.

==============================  ===========================================
Item                            Value
==============================  ===========================================
Core clock                      1.35 GHz (740 ps SDC period)
Register port clock             100 MHz, asynchronous
Scan clock                      250 MHz, four shift phases 1 ns apart
Tiles                           6, two rows of three
Layers, channels, heads         up to 12, 192, 3 of 64
Tokens per tile                 1 to 128, class token included
Merges per layer                0 to 16
MAC array                       2 rows of ``LANES`` INT8 multipliers
``LANES``                       4, from the first synthesis (the RTL accepts 4, 8 and 16)
Memories per tile               28 x 256x128 and 1 x 128x64, single-port
Projection of 64 tokens         98,304 cycles for a 192x64 slice at 4 lanes
                                (24,576 x 16 / ``LANES``)
==============================  ===========================================

2 Number formats and operators
==============================

Tokens, weights, projection outputs and hidden values are two's complement
INT8. Accumulation is exact in INT32. Every rule below is bit-exact, and the
reference model (``model/vte_model.py``) follows it line by line.

The following operators are used throughout.

==================  =======================================================
Operator            Definition
==================  =======================================================
``sat8(x)``         ``x`` clamped to -128 .. 127
``sat16(x)``        ``x`` clamped to -32768 .. 32767
``rshr(x, s)``      ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, ``x`` for ``s = 0``
``x >>> s``         ``floor(x / 2^s)``
``requant(a, s)``   ``sat8(rshr(a, s))``
``isqrt(v)``        ``floor(sqrt(v))``
``bits(x)``         number of bits of the unsigned value ``x`` (``bits(1) = 1``)
==================  =======================================================

2.1 Projections
---------------

A projection multiplies a row of INT8 inputs with an INT8 weight column and
accumulates in INT32. The output is ``requant(acc, S)``, with the shift ``S``
of the projection kind taken from the frame configuration (``S_Q``, ``S_K``,
``S_V``, ``S_O``, ``S_FC1``, ``S_FC2``). There is no bias: LayerNorm's scale
and offset are folded into the following projection when the model is
exported.

2.2 LayerNorm
-------------

For a token ``x`` of 192 values:

1. ``s1 = sum(x)``, ``s2 = sum(x^2)``, ``v = 192*s2 - s1^2``
2. ``sd = max(1, isqrt(v))``, ``k = bits(sd)``, ``m = floor((2^(k+7) - 1) / sd)``
   (so ``128 <= m <= 255``)
3. ``y[c] = sat8(rshr((192*x[c] - s1) * m, k + 2))``

The output is the normalized value times 32.

2.3 Attention
-------------

For head ``h`` with INT8 ``Q``, ``K`` and ``V`` of ``T`` x 64:

1. Score ``a[i][j] = sum_c Q[i][c]*K[j][c]``, then ``s[i][j] = requant(a[i][j], S_SCORE)``.
2. Row maximum ``m_i = max_j s[i][j]`` and ``t = m_i - s[i][j]`` (0 to 255).
3. ``e = EXP[t mod 8] >> (t div 8)`` with ``EXP = 32768, 30048, 27554, 25268,
   23170, 21247, 19484, 17867`` (``floor(32768 * 2^(-f/8) + 0.5)``).
4. ``sum_i = sum_j e[i][j]`` and ``R_i = floor(2^31 / sum_i)``.
5. Probability ``p[i][j] = min(127, (e[i][j]*R_i) >> 24)``.
6. Attention output ``o[i][c] = sat8(rshr(sum_j p[i][j]*V[j][c], 7))``.

The output projection of head ``h`` is ``z[i] = requant(o[i] . Wo_h, S_O)``,
and the residual becomes ``X[i][n] = sat8(X[i][n] + z[i][n])``, head 0 first.

2.4 MLP
-------

The hidden value is ``GELU[requant(acc, S_FC1)]``, where the table holds
``sat8(floor(16*gelu(x/16) + 0.5))`` for ``x`` = -128 .. 127 and
``gelu(u) = u*(1 + erf(u/sqrt(2)))/2``. The table is generated by
``model/gelu_table.py`` and typed into the RTL from its output. The second
layer accumulates all 768 hidden values exactly, then
``X[i][n] = sat8(X[i][n] + requant(acc, S_FC2))``.

2.5 Size-weighted average
-------------------------

Two tokens ``a`` and ``b`` of sizes ``s_a`` and ``s_b`` average to
``sat8(rshr((s_a*a[c] + s_b*b[c]) * w, 16))`` with
``w = floor(2^16 / (s_a + s_b))``, and the result has size ``s_a + s_b``.
Sizes are at most 128.

3 Merge scoring
===============

The merge unit follows the inverse-square importance-weighted similarity of
the reference document (section 4.2, equation 5), in the integer form below.
Token 0 is the class token. Set A holds the even tokens from 2 upwards, and
set B the odd tokens, all below ``T``. The class token is never a candidate
and never merged.

3.1 Similarity terms
--------------------

1. Key sums ``KS[i][c] = K_0[i][c] + K_1[i][c] + K_2[i][c]`` (16-bit, the head-averaged key up to a constant).
2. ``n_i = sum_c KS[i][c]^2``, ``len_i = max(1, isqrt(n_i))``, ``inv_i = floor(2^22 / len_i)``.
3. Normalized key ``kn[i][c] = clamp(rshr(KS[i][c]*inv_i, 15), -127, 127)``.
4. For ``i`` in A and ``j`` in B: ``c_ij = sum_c kn[i][c]*kn[j][c]`` and
   ``q_ij = (c_ij*|c_ij|) >>> 14``, the signed square of the cosine in Q14.
5. ``d = q_ij + 16`` (epsilon of 2^-10), and the inverse term
   ``u_ij = sat16(trunc(2^20 / d))``, or 32767 where ``d = 0``. ``trunc``
   rounds toward zero.

3.2 Importance and score
------------------------

1. ``impr_i = sum_h p_h[0][i]`` (row importance, the class query's attention to token ``i``).
2. ``unimp_i = sum_h p_h[i][0]`` (column unimportance, token ``i``'s attention to the class token).
3. ``w_i = min(255, floor(16*impr_i / max(1, unimp_i)))`` and ``sq_i = w_i^2``.
4. ``score_ij = sat16(((sq_i + sq_j + 1) * u_ij) >>> 10)``, compared as an
   unsigned 16-bit integer. A negative similarity therefore ranks behind
   every positive one, as in figure 6(c) of the reference document.

3.3 Selection
-------------

Each row ``i`` in A takes the ``j`` in B with the least score, the smallest
``j`` on a tie. The rows are inserted in ascending ``i`` into a list of 16
entries kept in ascending score, where a new entry goes behind entries of
equal score. Each entry has a valid bit. The merge count of a layer is
``r_l = min(r, ceil(T_l/2) - 1)``, and the first ``r_l`` entries are merged.

3.4 Merging
-----------

The pairs are applied in list order. Pair ``(i, j)`` replaces token ``j`` by
the size-weighted average of ``j`` and ``i`` (``a = j``, ``b = i``) and adds
``i``'s size to ``j``'s. Several pairs may name one ``j``. The tokens that are
not the source of a pair then keep their order and are renumbered from 0, so
``T_(l+1) = T_l - r_l``. Sizes start at 1 for every token of a frame.

4 Layer schedule
================

Each layer runs the following steps, and the sequencer, the merge unit, the
token stream generator, the weight stream and the model use the one rule
``r_l = min(r, ceil(T_l/2) - 1)``.

1. LayerNorm 1 of every token into the working set.
2. For each head ``h`` = 0, 1, 2: the K, V and Q projections from the
   working set, K added into the key sums, attention (scores, softmax and the
   weighted sum of V, written over the query rows), then the output
   projection of the head, added into the residual.
3. During the last head, the merge unit computes the normalized keys after
   its K projection, the similarity terms and their inverses during its
   attention (once its Q projection has freed the working set), and the
   scores and the sorted list during its output projection.
4. The token stream generator writes the merged and renumbered tokens from
   the residual set into the other set, which becomes the residual set. This
   copy runs in every layer, also when ``r_l = 0``.
5. LayerNorm 2 and the MLP run on the ``T = T_l - r_l`` merged tokens in
   ``G = ceil(T/32)`` groups. Since the MAC
   rows work on token pairs, the ``ceil(T/2)`` pairs are shared out over the
   ``G`` groups as evenly as possible, the first groups taking one pair more.
   Each group runs LayerNorm 2, twelve FC1 slices and twelve FC2 slices,
   with the MLP weights streamed once for each group. The grouping changes
   only the timing, never a result.

After the last layer the tile sends its ``T_L`` tokens on its result port.

4.1 Cycle budget
----------------

A slice of ``T`` tokens by 192x64 takes ``T*192*64/(2*LANES)`` cycles, which
is 24,576 for ``T = 64`` at 16 lanes and 98,304 at the built 4 lanes. A
layer needs ``(13,824*T + 12*T^2)*16/LANES`` cycles within 10%, an odd ``T``
counting as ``T + 1``. The similarity needs
``16*T^2`` multiply-accumulates, or ``2*T^2`` cycles at 8 a cycle, against
the last head's attention of ``4*T^2*16/LANES`` cycles. The scoring covers ``T^2/4``
pairs at one pair every nine cycles, since the score product is formed one
radix-4 digit a cycle, so it takes ``9*T^2/4`` cycles against the last
output projection of ``384*T*16/LANES`` cycles. Both therefore stay hidden
for every ``T`` up to 128 (at 16 lanes the scoring would fit up to
``T`` = 170).

5 Weight stream
===============

The weight stream is a sequence of slices of 768 beats of 128 bits. Byte
``b`` of a beat is bits ``8b+7 .. 8b``. Matrices are stored input by output
(``Wq[in][out]``). For each layer, the stream holds:

1. For each head ``h``: ``K_h``, ``V_h``, ``Q_h`` and ``O_h``.
2. For each MLP group: ``F1_0`` .. ``F1_11``, then ``F2_(o,c)`` for output
   block ``o`` = 0 .. 2 and, within it, hidden quarter ``c`` = 0 .. 3.

The beat layout of each kind of slice is given in the following table.

==============  ==============  ==================================================
Slice           Beat ``a``      Byte ``b`` of the beat
==============  ==============  ==================================================
``K_h``         ``o*12 + w``    ``Wk[16w + b][64h + o]``, ``o`` < 64, ``w`` < 12
``V_h``         ``o*12 + w``    ``Wv[16w + b][64h + o]``
``Q_h``         ``o*12 + w``    ``Wq[16w + b][64h + o]``
``O_h``         ``o*4 + w``     ``Wo[64h + 16w + b][o]``, ``o`` < 192, ``w`` < 4
``F1_n``        ``o*12 + w``    ``W1[16w + b][64n + o]``
``F2_(o,c)``    ``n*12 + w``    ``W2[192c + 16w + b][64o + n]``
==============  ==============  ==================================================

A tile holds two slices, so the top may send two slices ahead of the
computation. Each tile returns a credit when a slice buffer is free again,
and the weight stream runs on across frames.

6 Tile microarchitecture
========================

The tile contains the following units, one module each. SRAMs, clock gates
and synchronizers sit behind wrappers.

=====================  ===================================================
Unit                   Function
=====================  ===================================================
``vte_mac_array``      2 rows of ``LANES`` INT8 multipliers, an adder tree
                       and INT32 accumulator per row (dot mode), and
                       ``LANES`` accumulators per row (weighted-sum mode)
``vte_vector_unit``    16 lanes: LayerNorm, softmax with two score rows,
                       requantization, GELU table, residual add,
                       size-weighted average
``vte_merge_unit``     key sums, normalized keys, similarity terms,
                       importance, scores, row minimum, sorted list
``vte_token_stream``   skip mask, pair list and token sizes; drives the
                       merge copy
``vte_layer_seq``      layer sequencer and weight slice buffers
``vte_tile_mem``       28 ``vte_sram_256x128``, one ``vte_sram_128x64``, a
                       clock gate per SRAM and the operand read networks
=====================  ===================================================

The two MAC rows work on an even and an odd token, so row 0 reads the even
banks and row 1 the odd banks of a set in the same cycle. The shared operand
comes from the weight banks, or from the K and V banks during attention.

The vector unit's word paths are 16 bytes wide: it reads and writes whole
bank words, and the residual add runs on 16 lanes. Steps that run once a
token or once a score row take fewer lanes, to save area, as the following
table gives. None of them is on the path of a projection, and together they
add under 1% to a layer at 64 tokens.

=====================================  ==================================
Step                                   Channels a cycle
=====================================  ==================================
LayerNorm, sums and normalization      4
Softmax, exponent sum                  1 per row
Softmax, probabilities                 1 per row, as the MAC uses them
Residual add                           16
Size-weighted average (merge copy)     1
=====================================  ==================================

6.1 Memory map
--------------

Every memory is single-port, and the schedule gives each bank at most one
access a cycle. The allocation is given in the following table.

==================  ===========================================================
Banks               Content
==================  ===========================================================
Set 0, banks 0-5    Residual or working tokens. Even tokens in banks 0-2, odd
                    tokens in banks 3-5. Word ``w`` (0 to 11) of token ``t``
                    is in bank ``3*(t mod 2) + (w mod 3)`` at address
                    ``4*(t div 2) + (w div 3)``.
Set 1, banks 0-5    The other role, same layout. The sets swap roles at the
                    merge copy. Set 1 holds the inverse similarity terms
                    during the last head's attention.
Q, K, V             Two banks each, even and odd tokens, 4 words a token.
                    The attention output overwrites the query rows. In the
                    MLP they hold the hidden chunk (even tokens in Q0, K0, V0,
                    odd in Q1, K1, V1).
Key sums, 4 banks   16-bit key sums, 8 words a token. In the MLP they hold the
                    FC2 partial sums (32 tokens x 64 outputs, INT32).
Weights, 6 banks    Two slice buffers of 3 banks, beat ``a`` in bank
                    ``a div 256`` of its buffer at address ``a mod 256``.
128x64              Per token: row importance, column unimportance and size.
==================  ===========================================================

6.2 Pipelining
--------------

Each SRAM input and output is registered beside the macro. The read path of
the macro (218 ps in its typical-only view, with a 10% derate) and the
registers make a read latency of three cycles from the requesting logic. The
operand networks, which fan 128 bits from up to 18 banks to both MAC rows and
the vector unit, are registered once beside the banks. The sorted-list insert
closes in one cycle from a registered score: 16 parallel 16-bit compares,
then shift or hold.

7 Top
=====

The top joins the six tiles by two buses in its central channel. The
downstream bus (128 bits with a valid, a beat type and a tile select)
carries weights, tokens and frame starts from the west edge. Each cycle one
beat takes the bus, in the order frame start, token, weight. The weight
broadcast registers each beat at the west edge and delivers it to all six
tiles with equal latency, so every tile writes the same beat in the same
cycle, at most 6 cycles after the top input register. Weight flow control
is by slice credits, so no ready signal crosses the die in one cycle.
Tokens are loaded only between frames, while the addressed tile is idle.

The broadcast latency is counted from the edge at which the input register
captures a beat to the edge at which the weight bank's macro writes it, as
the following table gives.

=====  ===========================================================
Edge   Register loaded
=====  ===========================================================
0      west-edge bus register (input register)
1      trunk stage
2      column stage
3      tile port register of the top
4      tile port register of the tile
5      write bus register and the SRAM's pin registers
6      SRAM macro write
=====  ===========================================================

With its slice probes built in (section 12), the top testbench follows
every weight beat to its write in each tile. In the ``reg_reset``,
``throughput`` and ``workload`` runs it measured 6 cycles for every beat and
every tile, the farthest tiles (2 and 5) included, with all six tiles
writing in the same cycle. The figure holds on the RTL and in gate-level
simulation of the finished netlist of commit 5d28f10, and in all six top
long runs at commit 2e254a6 (run 008), so the requirement is met with no
cycle to spare.

The upstream side carries results as 32-bit words with a valid, a last flag
and the source tile to the east edge, where the result port widens them to
128-bit beats. The tiles are drained in order from tile 0 to tile 5, and a
tile sends a word only against a credit from the east edge. The credits
never exceed the free space of the result buffer, so back-pressure on
``res_tready`` stops the tiles without loss.

The register port is a four-phase handshake in the ``reg_clk`` domain,
synchronized into the core domain, where the access is performed. The
acknowledge returns through a synchronizer and is taken only when two
successive ``reg_clk`` samples see it. The ``reg_clk`` side withdraws its
request once it raises ``reg_ack``, until ``reg_req`` falls, so an
acknowledged request is never repeated. A core reset clears the acknowledge
samples in the ``reg_clk`` domain asynchronously and holds ``reg_ack`` low,
so a request that was not acknowledged before the reset is served after it.

The top's test control consists of the clock controller and the reset
bypasses (section 8) and a scan input stage on each of the 39 scan inputs
of the tile-pair chains (section 8.4).

8 Clocks, resets and test
=========================

8.1 Clocks
----------

The clocks are listed in the following table.

==================  ==========  ============================================
Clock               Period      Use
==================  ==========  ============================================
``clk``             740 ps      core, all tiles and the top's core logic
``reg_clk``         10 ns       register port handshake, asynchronous
``scan_clk_top``    4 ns        shift of the top, capture of everything
``scan_clk_p0``     4 ns        shift of tiles 0 and 3, rising at 1 ns
``scan_clk_p1``     4 ns        shift of tiles 1 and 4, rising at 2 ns
``scan_clk_p2``     4 ns        shift of tiles 2 and 5, rising at 3 ns
==================  ==========  ============================================

The clock multiplexers sit together in the clock controller at the centre
of the central channel. ``clk`` reaches them on one trunk from its pin, and
each multiplexer drives one branch: the top's registers, the three tile
pairs, and the scan input stages of each pair (section 8.4). A pair's
stages take its clocks through a multiplexer of their own with the same
inputs and selects, so that the tree builds their leaves at the north edge
apart from the tiles' clock pins, which set the tree's latency.
In ``func`` every branch carries ``clk``. In ``shift`` the
branches carry ``scan_clk_top`` and the three pair clocks. In ``capture``
every branch carries ``scan_clk_top``, so capture is timed on one source and
no skew between tester channels reaches a path. A fifth multiplexer puts the
``reg_clk`` registers on ``scan_clk_top`` in test mode.

8.2 Modes
---------

The modes are given in the following table.

===========  ===============  ===========  =================================
Mode         ``test_mode``    ``scan_en``  Clocks
===========  ===============  ===========  =================================
``func``     0                0            ``clk``, ``reg_clk``
``shift``    1                1            four scan clocks, 1 ns apart
``capture``  1                0            ``scan_clk_top`` on every branch
===========  ===============  ===========  =================================

``scan_en`` is held by case analysis in ``shift`` and timed in ``capture``.
The test protocol changes ``scan_en`` only after a full period with every
scan clock low, so no phase sees it change between the staggered edges, and
the branch multiplexers switch while their inputs are low.

8.3 Resets
----------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
a synchronizer of their own clock. Test mode bypasses both synchronizers.
Behind them every register has a synchronous reset, because ASAP7's scan
flops have no asynchronous reset. The synchronous resets act only at a clock
edge, so ``wgt_tready``, ``tok_tready`` and ``res_tvalid`` are also gated
after their port registers by the asynchronously asserted ``rst_n``, and
that path is timed. A reset of one domain alone resets only that domain.
``rst_n`` must be low across at least two rising edges of ``clk``: the
gated readies and ``res_tvalid`` follow the raw pin at once, but their port
registers clear only at the second edge, so a shorter pulse lets a stale
ready or valid show again when ``rst_n`` rises.

8.4 Scan
--------

Scan chains never cross a shift phase. A chip-level chain is either a top
chain or a scan input stage followed by chain ``i`` of tile ``k`` and chain
``i`` of tile ``k+3``, so the 1 ns stagger never meets a hold check between
phases. Each tile has ``SCAN_CHAINS`` chains balanced within 5%, and the
top's own chains are cut to the chip chain length (two tile chains and a
stage) within 5%. Flops are swapped for scan flops after the floorplan and
stitched by location after a first global placement. ASAP7's scan flops have only a QN output, so chains
invert. A pair holds a third of the tile flops, so no shift edge clocks more
than 35% of the scan flops while the top has its own phase.

Each of the 39 chip scan inputs of the tile-pair chains passes a scan input
stage of the top before it enters ``scan_in`` of tile ``k``. Bits ``13k``
to ``13k+12`` belong to tile pair ``k``. The stages are plain rising-edge
registers without reset or scan multiplexer, listed in the following
table. Each bit is placed beside its ``scan_in`` pin on the north edge and
clocked by its pair's branch of the clock controller, which carries
``scan_clk_pk`` in ``shift``, ``scan_clk_top`` in ``capture`` and ``clk``
in ``func``.

=====================  ====  ====================  ==========================
Register               Bits  Input                 Drives
=====================  ====  ====================  ==========================
``scan_stage_p0_q``    13    ``scan_in[12:0]``     ``scan_in`` of ``u_tile0``
``scan_stage_p1_q``    13    ``scan_in[25:13]``    ``scan_in`` of ``u_tile1``
``scan_stage_p2_q``    13    ``scan_in[38:26]``    ``scan_in`` of ``u_tile2``
=====================  ====  ====================  ==========================

The flow's scan swap and stitch leave the stages out by name (the setting
``scan_stage_registers`` of the top), so they never join the top's own
chain. Each tile-pair chain is therefore one flop longer than its two tile
chains, 2,457 or 2,459 flops, while the top's own chain stays at 2,538, the
longest. The stage holds the bit shifted in at the last shift edge, so it
is the last bit loaded, and it gives the last bit unloaded. In capture it
takes the value of ``scan_in`` at the capture edge, so the test protocol
holds ``scan_in`` low in capture and the tester masks the last unload bit
of each tile-pair chain. The top's own chain has no stage and no masked
bit. Each pair's edge clocks 31,949 of the 98,385 scan flops (32.5%), its
stages included. The clock tree balances the stages with the top's other
registers in every mode, and no clock lead, falling edge or lockup latch is
used.

``scan_en`` reaches the top's scan flops and the tiles' ``scan_en`` pins
through a buffer tree that the flow builds by location, as in the tile,
with the clock multiplexers' selects on its root. Capture leaves it about
1.45 ns at SS to the tiles, after the tester's 1.6 ns and the tile's own
setup.

Clock gates on registers use the ICG cell with its test enable on
``scan_en``. Each SRAM has its own clock gate, enabled by its registered
chip enable while ``scan_en`` is low, with its test enable low, so an SRAM
is clocked only when it is accessed and never in shift.

The design does not reset in shift. ``rst_n`` and ``reg_rst_n`` may be
asserted only while ``scan_en`` is low. While ``scan_en`` is high the scan
flops take their scan inputs, because the synchronous resets sit in their
D path behind the scan multiplexer, and both resets must be held high. The
state after a reset asserted in shift is undefined. The tester therefore
applies a reset in capture, where test mode bypasses both synchronizers and
every branch carries ``scan_clk_top``, and gives one more after the last
pattern, before it returns to ``func``, since the shifted state is not a
functional one. That closing reset takes both ``rst_n`` and ``reg_rst_n``
low, because shift leaves chain data in the register port's ``reg_clk``
flops as well as in the core.

9 Floorplan and power
=====================

9.1 Tile
--------

Utilization is counted as standard cells plus macros over the core area, as
the placer reports it. The tile's macros take 39,687 um² (28 x 16.72 x 84 um
and 16.72 x 21.6 um). With about 7,500 um² of cells after scan, tree and
repair, 66% gives about 71,500 um², or about 327 x 218 um at 1.5:1. The
first synthesis fixes the figure (section 11).

The SRAMs stand upright (R0 and MY only, since their pins are on one side in
M4) in a north and a south row of 14, in face-to-face pairs around pin
channels. Seven pairs of 16.72 um macros with a 12 um channel take about
318 um, which sets the width. The datapath occupies the central band, with
the eighteen row-operand banks nearest the MAC rows and the vector unit.
The weight banks sit nearest the pin edge. All tile signal pins lie on the
spine edge (south in R0) and enter through the mouths of the south row's
pin channels. The 128x64 sits in the central band beside the merge unit.
The pin channels are narrower than the 14 um below which the kit's tap
script leaves rows without taps, so taps are placed by the project's own
script, and the floorplan check holds every cell within 30 um of a tap.
Signals use M1 to M6. The grid is M1 and M2 followpins with M5 and M6
straps, M5 crossing the SRAMs' M4 rails, and supply pins on M6.

Figures 1 to 4 are drawn from the GDS of commit 2e254a6 (run 008) by ``make
doc-images``. Signal wires are coloured by layer (M2 blue, M3 green, M4
orange, M5 cyan, M6 pink, M7 yellow), and supply metal has colours of its
own (followpins and the M5 and M6 straps grey, M7 gold, M8 white, M9 red).
Cell rows are dark grey with the cells' M1 in brown, SRAMs are purple and
tile outlines white.

.. figure:: images/vte_tile_whole.png
   :width: 100%

   Figure 1. The tile as routed (332 x 222 um).

.. figure:: images/vte_tile_detail.png
   :width: 100%

   Figure 2. The north end of a pin channel between two south-row SRAMs
   (18 x 12 um), with the M4 wires to the SRAMs' pins, the cell rows and
   the M5 and M6 straps.

9.2 Top
-------

The top has two rows of three tiles with channels of at most 12 um and a
north strip of about 20 um: three tiles of 327 um and two channels give
about 1,010 um, and two rows of 218 um, a channel and the strip about
470 um, so the die is about 1,020 x 480 um (2.1:1). The south row is placed
mirrored (MX), so both rows face the central channel, which is the spine of
the two buses. The input registers sit at its west end, the result
registers at its east end, the register port and test control in the full
rows of the north strip, and the clock controller at the centre of the
spine. Top signals use M1 to M7 (M7 also over the tiles); M8 and M9 carry
only the supply mesh, fed by bumps at 50 um pitch, alternating VDD and VSS,
over the whole outline.

.. figure:: images/vte_top_whole.png
   :width: 100%

   Figure 3. The top as routed (1,034 x 487 um).

.. figure:: images/vte_top_detail.png
   :width: 100%

   Figure 4. The west end of the central channel (24 x 16 um), between the
   corners of a south and a north tile and under one group of three M9
   straps.

9.3 Power and drop
------------------

Static drop is limited to 3% per rail at 1.25 times the heaviest load.
Drop is linear in current, so the limit is 2.4% at the workload's own
power, shared as 0.8% for the tile and 1.6% for the top, since the drops of
the two levels add. The functional load is the MLP phase with all tiles
running, and the shift load is half of the scan flops toggling. SRAM power
is 3 mW per 256x128 and 2 mW per 128x64 at one access per cycle, scaled by
the access rate that the workload measures. The kit's 256x128 view charges
1.345 pJ on each clock edge whatever the chip enable (3.63 mW at 1.35 GHz),
so the per-SRAM clock gates are what makes the power run follow the access
rate. Figures that rest on the SRAMs' typical-only views are estimates.

9.4 Functional load window
--------------------------

The power check counts activity over a window of four MLP slices, F1_10 to
F2_(0,1), which holds FC1 and FC2 work and no LayerNorm. The window must be
at least as heavy as the MLP of any frame. Its rates were measured over
every MLP of the workload run and of the long runs at 64 and 128 tokens by a
probe bound into each tile of the RTL testbench. MAC occupancy is the
fraction of cycles in which a row takes the operands of a real token. SRAM rates are accesses per cycle per macro at the macro pins,
and the 128x64 is not accessed in the MLP. The rates of the first MLP group
of each case are given in the following table.

=======================================  ======  =========  =====  =====  =======  =======
Window                                   Tokens  Cycles     Row 0  Row 1  Reads    Writes
=======================================  ======  =========  =====  =====  =======  =======
Workload frame, first layer              3       24,664     0.996  0.498  0.0223   0.0046
Workload frame, second layer             2       12,376     0.993  0.993  0.0267   0.0091
64-token frame                           48      147,544    0.999  0.999  0.0269   0.0010
128-token frame, first layer             112     172,120    0.999  0.999  0.0269   0.0009
64-token frame, whole MLP                48      1,779,752  0.994  0.994  0.0268   0.0009
128-token frame, first layer, whole MLP  112     4,152,398  0.994  0.994  0.0268   0.0008
=======================================  ======  =========  =====  =====  =======  =======

The clock gates of the same windows are enabled for the following mean
fractions of cycles. The groups hold the 29 SRAM macro clocks, the 29 SRAM
output registers, the 9 write buses, the 8 operand registers, the 5 MAC
stages and the vector unit's LayerNorm, gather and average registers. The
256 score-row gates stay off in the MLP.

=======================================  =====  ======  =====  ========  ======  ======
Window                                   SRAM   Output  Bus    Operands  MAC     Vector
=======================================  =====  ======  =====  ========  ======  ======
Workload frame, first layer              0.026  0.022   0.014  0.078     0.797   0.007
Workload frame, second layer             0.035  0.026   0.028  0.093     0.794   0.007
64-token frame                           0.027  0.026   0.003  0.094     0.800   0.007
128-token frame, first layer             0.027  0.026   0.003  0.094     0.800   0.007
64-token frame, whole MLP                0.027  0.026   0.003  0.094     0.795   0.008
128-token frame, first layer, whole MLP  0.027  0.026   0.003  0.094     0.796   0.008
=======================================  =====  ======  =====  ========  ======  ======

The first layer of the workload frame keeps three tokens after merging, so
row 1 has no token in its second pair and idles for half the window, and
the banks are read 17% less often than in a full frame. Its slices are
short, so the 768 beats of each weight slice arrive five times as often
per cycle. That window is therefore lighter than a full frame in MAC
occupancy, reads and operand loads, and heavier only in writes. The second
layer of the same frame keeps both rows busy with two tokens, within 0.7%
of a full frame, and its slices of 3,094 cycles write the weight banks nine
times as often. It is the heaviest MLP window measured, and the one of the
two workload windows that meets the rule above. An idle row saves little
power, since its multipliers still take a new weight every cycle (the MAC
array draws 1.85 mW in both workload windows), while the SRAMs' views
charge about 4.1 mW for each access a cycle. The power check takes its
workload only from the bench's runs, which hold no full frame, so a full
frame's power is estimated from its rates: about 0.9 mW less in the SRAMs
than the second-layer window, for a few hundredths of a milliwatt more in
the MAC array.

Power and drop at the two workload windows are given in the following
table, with the top's run in each case taking every tile at the tile's
power of the same window. The tile's worst drop is at the same leaf buffer
of the clock tree in both windows (``clkbuf_6_26__f_clk``, 304.2 x
186.6 um), which switches every cycle in any window, so the heavier window
raises the tile's power by 1.8 mW (1.0 mW of it in the SRAMs) but not its
worst drop. The top's worst drop is at the clock buffers in the middle of
the spine (483.7 x 241.7 um) in both windows.

=========================================  ========  ========  ========
Window                                     Power     VDD drop  VSS drop
=========================================  ========  ========  ========
Tile, workload frame, first layer          32.7 mW   0.726%    0.678%
Tile, workload frame, second layer         34.5 mW   0.726%    0.678%
Top, four-token frame, tiles at 32.7 mW    205.0 mW  1.326%    1.389%
Top, two-token frame, tiles at 34.5 mW     216.8 mW  1.363%    1.433%
=========================================  ========  ========  ========

In the heavier window the two levels add up to 2.09% on VDD and 2.11% on
VSS, against 2.4%. The rates come from ``make -f Makefile -f
scripts/activity.mk activity`` at commit d2b6233. Power and drop come from
``signoff run`` with ``--only power,ir`` on the layouts of commit 5d28f10,
with the windows of the second layer and of the two-token frame given in
ns (275,521 to 284,680 in the tile's run, 319,859 to 329,018 in the top's)
and the tiles' power given to the top's run as a fixed figure. All are
estimates, since the SRAMs have typical-only views.

Sign-off takes the tile's window from the second layer of its workload
frame (fixed times, valid while the tile's RTL and testbench are
unchanged). The top's power run takes each tile at the tile's own sign-off
power, and its own logic over the window that its workload run prints
(``mlp_from_ns`` to ``mlp_to_ns``): the MLP of the two-token frame that
follows the checked four-token frame in the same run, with both rows
busy. From the two measured top runs above, the top's own logic draws
about 8.8 mW in the four-token window and 9.8 mW in the two-token one, so
sign-off judges the top over the heavier of the two. Sign-off's own run
over that window on the release layouts (run 014, commit 04a997d) gives
217.88 mW, with drops of 1.352% on VDD and 1.389% on VSS. The clock
controller's balance buffers, about 100 BUFx12f of its eight branches,
stand in a lane of rows of their own for each branch, spread across the
central channel, so that no two branches share a supply rail; packed onto
the controller's few rows they gave up to 2.0% there.

10 Timing
=========

Each SRAM input and output is registered beside the macro. The SRAM's clock
gate branches from the tree about three levels above the leaf registers, so
the macro sees the clock about 20 ps before the registers at its pins even at
the fast corner. This lead meets the SRAM input hold (50 ps plus 10 ps of
uncertainty) without delay cells. Long paths are cut in the RTL until the
placed slack at the slow corner, with scan flops, clock gates, 5% OCV and
25 ps uncertainty, is within about 5% of the period. The base threshold is
LVT with RVT for recovery, and SLVT is used only by repair, at most 25% of
cells. Hold buffers must stay under 7% of cell area. The top's clock tree
allows for the tile's clock latency as its timing view gives it, and clocks
the west stream data registers about 85 ps (SS) ahead of its mean, in place
of hold buffers on their port paths (run 007). The valid and take registers
behind the arbiter lead by about 55 ps, as do the two weight ready
registers, whose port path passes two gates since ``wgt_tvalid`` only
selects between two results that the registers decide. The two token
ready registers are clocked behind a lag buffer of their own (about 25 ps
at SS), since the scan input stages' branches moved the mean arrival later
against them (run 010). The layout's extraction gives each via the kit's
resistance, as sign-off's does. The top's ECO times its routed wires on
OpenROAD's extraction of the routed DEF, which is how sign-off extracts
them, since the layout tool's own read long wires up to about 20 ps
faster. The ECO balances the windows of the stream ends that are short of
FF hold or within 12 ps of SS setup by the drive and threshold of the cells
on their paths, the lag buffers' masters and a delay buffer before the data
pin, which puts a few SLVT cells on those paths. Up to three touch-up rounds
follow on the extraction of the ECO's routed result: ends under 2 ps of
setup or 5 ps of hold try their cells' other thresholds, and hold buffers
come off paths short of setup, each move keeping 15 ps of hold where it
finds it, since sign-off reads the stream ends' hold at FF up to 12 ps
below the flow's extraction (run 014).

A port budget of the top counts from the mean clock arrival at the top's own
registers at the corner being timed. That mean is taken over the top's
edge-triggered registers on the port's clock, each midway between its early
and late arrival, and leaves out the tiles' registers, clock gates and
macros. The led stream registers are part of it. Each budget is referenced
to the top register whose arrival is nearest the mean. The top's sign-off,
which reads the tiles as blocks, and flat timing across both levels use this
same reference. Flat timing cuts the tiles' ``clk`` pins in every mode, so
that no tile register joins the mean. In ``shift`` each of the 40 chains
takes the scan pins' 1.6 ns budget, with a minimum of 0, from the mean
arrival of its own clock alone. A tile pair's clock reaches the pair's 13
scan input stages at the top (section 8.4), so the pair's ``scan_in`` and
``scan_out`` budgets count from those stages and not from the ideal clock
edge. The path from a stage into the
tile's first scan flop is an ordinary register-to-register path, timed in
``shift`` and also in ``func`` at 740 ps, since the tile's timing views keep
their ``scan_in`` arcs.

11 RTL freeze and outlines
==========================

The RTL is frozen at commit 782a618. A later change to it needs a reason
from a report, a review or a failing test, and is recorded in ``runs/``.
The scan input stages of section 8.4 and their clock multiplexers were
added after release 1.1 (commit 540a8c6), for the reason that the top's
sign-off report of run 009 gave in ``shift`` (integration notes, section
10). The change and its closure are recorded in run 010.

The frozen tile synthesizes to 56,385 cells (15,968 registers) at four
lanes and 47,841 um² with its macros, of which 8,154 um² is standard cells.
At the starting utilization of 66%, (39,687 + 8,154) / 0.66 gives
72,490 um², or 329.8 x 219.8 um at 1.5:1. The flow rounds the height to
whole rows and the width to the sites and pin channels that the 28 SRAMs
need, which gives the tile an outline of 332.36 x 222.48 um (73,943 um²,
65.8% at the start). Three tiles, two 12 um channels and the margins give
the top 1,034.37 um, and two tile rows, the central channel and the 20 um
north strip give 487.08 um, so the top is 1,034.37 x 487.08 um (2.12:1).
The west margin is 7.3 um, so that its rows reach the second pair of M5
straps and their rails are fed at both ends.
Scan, the clock tree and repair raise the tile to about 70% and leave the
top's own cells at 88% of what the tiles leave free.

12 Verification
===============

The tile and the top each have a self-checking testbench that compares
every result with the reference model's tokens (``tests/cases``, generated
by ``tests/gen_cases.py``). The sign-off command repeats the bench items on
the synthesized and finished netlists and under mutants, so each item runs
the least frame that reaches its checks. A layer takes about 110,000 cycles
per token pair at four lanes. The tile keeps one 33-token frame, the least
that fills the 16-entry merge list, and the top a four-token frame with one
merge, followed in the same run by a two-token frame with no reset
between. Larger frames and more layers at the top are long runs (``make
long-runs``).
The long runs build the top bench with ``BENCH_PROBES`` defined, which adds
the probes of the tiles' slice buffers. The sign-off bench is built without
them, because it may not look inside the design.

The following table gives the runs that cover each requirement. Tile frame
items are named by their case.

==================================  ============================  ==========================
Requirement                         Sign-off bench items          Long runs
==================================  ============================  ==========================
Results of one layer                tile ``tile_t1``,             every frame run
                                    ``tile_t3``, ``tile_t33``;
                                    top ``workload``
Merges and several layers           tile and top ``workload``     ``tile_t12_l2``,
                                                                  ``tile_t128``,
                                                                  ``top_t3_l2``
A full merge list                   tile ``tile_t33``             ``tile_t32``, ``tile_t40``,
                                                                  ``tile_t64``
Two MLP groups                      none                          ``tile_t33_r0``,
                                                                  ``tile_t64``,
                                                                  ``tile_t128_l1``
No merge (``r`` = 0)                none                          ``tile_t20_r0``,
                                                                  ``tile_t33_r0``
Shifts at the ends of their range   tile ``tile_t6_shift``        none
Projection of 64 tokens             tile ``workload``,            none
                                    top ``throughput``
Power window, all tiles in MLP      tile and top ``workload``     none
Stream gaps, result back-pressure   tile ``tile_t3`` with gaps    ``tile_t12_l2``,
                                    and credits; top              ``tile_t32``
                                    ``workload``
Weights ahead of the tokens         tile ``tile_t33`` with        none
                                    a token delay
Token routing and drops             top ``workload``              none
Registers and START checks          top ``registers``             none
Core reset alone, mid-traffic       tile ``reset``; top           ``top_t4`` with
                                    ``workload``,                 ``reset_at``
                                    ``reset_handshake``
Register reset alone                top ``reg_reset``,            none
                                    ``workload``
Two frames with no reset between    top ``workload``              ``top_t4`` with two frames,
                                                                  top ``workload`` with
                                                                  ``next=top_t1``
Weight broadcast (section 7)        none                          every top run
Test mode and its resets            top ``test_mode``, with the   every top run
                                    reset bypass seen at
                                    ``reg_ack``; every top item
                                    checks that no reset is low
                                    in shift
==================================  ============================  ==========================
