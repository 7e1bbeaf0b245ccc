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
``LANES``                       16 (the RTL accepts 4, 8 and 16)
Memories per tile               28 x 256x128 and 1 x 128x64, single-port
Projection of 64 tokens         24,576 cycles for a 192x64 slice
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
5. LayerNorm 2 and the MLP run in ``G = ceil(T/32)`` groups. The first
   ``T - G*floor(T/G)`` groups hold ``floor(T/G) + 1`` tokens and the rest
   ``floor(T/G)``. Each group runs LayerNorm 2, twelve FC1 slices and twelve
   FC2 slices, with the MLP weights streamed once for each group.

After the last layer the tile sends its ``T_L`` tokens on its result port.

4.1 Cycle budget
----------------

A slice of ``T`` tokens by 192x64 takes ``T*192*64/(2*LANES)`` cycles, which
is 24,576 for ``T = 64`` at 16 lanes. A layer needs about
``13,824*T + 12*T^2`` cycles at 16 lanes. The similarity needs
``16*T^2`` multiply-accumulates, or ``2*T^2`` cycles at 8 a cycle, against
the last head's attention of ``4*T^2`` cycles. The scoring covers ``T^2/4``
pairs at one a cycle, against the last output projection of ``384*T``
cycles. Both therefore stay hidden for every ``T`` up to 128.

5 Weight stream
===============

The weight stream is a sequence of slices of 768 beats of 128 bits. Byte
``b`` of a beat is bits ``8b+7 .. 8b``. Matrices are stored input by output
(``Wq[in][out]``). For each layer, the stream holds:

1. For each head ``h``: ``K_h``, ``V_h``, ``Q_h`` and ``O_h``.
2. For each MLP group: ``F1_0`` .. ``F1_11``, then ``F2_(o,c)`` for output
   block ``o`` = 0 .. 2 and, within it, hidden quarter ``c`` = 0 .. 3.

The beat layout of each kind of slice is given in the following table.

==========  =====================  ========================================
Slice       Beat ``a``             Byte ``b`` of the beat
==========  =====================  ========================================
``K_h``     ``o*12 + w``           ``Wk[16w + b][64h + o]``, ``o`` < 64, ``w`` < 12
``V_h``     ``o*12 + w``           ``Wv[16w + b][64h + o]``
``Q_h``     ``o*12 + w``           ``Wq[16w + b][64h + o]``
``O_h``     ``o*4 + w``            ``Wo[64h + 16w + b][o]``, ``o`` < 192, ``w`` < 4
``F1_n``    ``o*12 + w``           ``W1[16w + b][64n + o]``
``F2_(o,c)``  ``n*12 + w``         ``W2[192c + 16w + b][64o + n]``
==========  =====================  ========================================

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
