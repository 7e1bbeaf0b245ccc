.. ==========================================================================
.. interface.rst
.. VTE ports, registers and transfer rules
.. ==========================================================================

==============================
VTE Interface Specification
==============================

1 Overview
==========

The VTE top (``vte_top``) takes weights and tokens from its west edge and
sends results from its east edge, all as 128-bit AXI4-Stream. A request and
acknowledge register port on its own 100 MHz clock sets up and starts
frames. Inside, six tiles (``vte_tile``) take the beats from a downstream
bus and return result words on an upstream bus. This document gives what is
seen at every port of both levels and at every register, and the outcome
wherever two requests can meet on one address or resource. Port budgets and
the test protocol are given in the VTE Integration Notes, sections 8 and 9.

2 Top ports
===========

The ports of ``vte_top`` are listed in the following table by interface.
The reset column gives an output's value from the second edge of its clock
in reset, and at once for ``wgt_tready``, ``tok_tready``, ``res_tvalid`` and
``reg_ack``. The output keeps that value until the logic behind it first
changes it. Every stream port is sampled or driven at the rising edge of
``clk``, and every register port signal at the rising edge of ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 14 14 43

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.35 GHz (740 ps)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - 
     - core reset, active low, asserted asynchronously, released on ``clk``
   * - ``wgt_tvalid``
     - in
     - 1
     - ``clk``
     - 
     - weight beat valid
   * - ``wgt_tready``
     - out
     - 1
     - ``clk``
     - 0
     - weight beat taken in this cycle if ``wgt_tvalid`` is high
   * - ``wgt_tdata``
     - in
     - 128
     - ``clk``
     - 
     - weight beat, byte ``b`` in bits ``8b+7 .. 8b``
   * - ``wgt_tlast``
     - in
     - 1
     - ``clk``
     - 
     - not read
   * - ``tok_tvalid``
     - in
     - 1
     - ``clk``
     - 
     - token beat valid
   * - ``tok_tready``
     - out
     - 1
     - ``clk``
     - 0
     - token beat taken in this cycle if ``tok_tvalid`` is high
   * - ``tok_tdata``
     - in
     - 128
     - ``clk``
     - 
     - token beat, 16 channels of one token
   * - ``tok_tlast``
     - in
     - 1
     - ``clk``
     - 
     - last beat of a tile's load
   * - ``tok_tdest``
     - in
     - 3
     - ``clk``
     - 
     - destination tile, 0 to 5 (6 and 7 are dropped)
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - result beat valid
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - 
     - result beat taken in this cycle if ``res_tvalid`` is high
   * - ``res_tdata``
     - out
     - 128
     - ``clk``
     - not reset
     - result beat, 16 channels of one token
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - 0
     - last beat of a tile's results
   * - ``res_tid``
     - out
     - 3
     - ``clk``
     - 0
     - source tile of the beat, 0 to 5
   * - ``reg_clk``
     - in
     - 1
     - 
     - 
     - register port clock, 100 MHz (10 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - 
     - register port reset, active low, asserted asynchronously, released
       on ``reg_clk``
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 
     - request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - 
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 0
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 0 (``reg_rst_n``)
     - read data, valid while ``reg_ack`` is high, held until the next
       acknowledge
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - 1 in shift and capture, 0 in the functional mode
   * - ``scan_en``
     - in
     - 1
     - static in shift, ``scan_clk_top`` in capture
     - 
     - 1 in shift, 0 in capture and in the functional mode
   * - ``scan_clk_top``
     - in
     - 1
     - 
     - 
     - shift clock of the top's chain, capture clock of every register,
       250 MHz
   * - ``scan_clk_p0``
     - in
     - 1
     - 
     - 
     - shift clock of tiles 0 and 3, 250 MHz
   * - ``scan_clk_p1``
     - in
     - 1
     - 
     - 
     - shift clock of tiles 1 and 4, 250 MHz
   * - ``scan_clk_p2``
     - in
     - 1
     - 
     - 
     - shift clock of tiles 2 and 5, 250 MHz
   * - ``scan_in``
     - in
     - 40
     - bit ``n``: ``scan_clk_p(n div 13)`` for ``n`` < 39, ``scan_clk_top``
       for 39
     - 
     - chain inputs, bits 0 to 38 through a scan input stage, held low in
       capture, no function in the functional mode
   * - ``scan_out``
     - out
     - 40
     - as ``scan_in``
     - 
     - chain outputs, no function outside shift

The ``reg_rdata`` value is cleared by ``reg_rst_n`` and is not changed by
``rst_n``. Outputs with no reset value hold whatever their register last
took, and are unknown after power-up until first loaded.

Each bit ``n`` of ``scan_in`` below 39 passes a scan input stage of the top
before it enters chain ``n mod 13`` of tile ``n div 13``. The stage is a
rising-edge register without reset on the clock branch of its tile pair,
which carries ``scan_clk_p(n div 13)`` in shift, ``scan_clk_top`` in
capture and ``clk`` in the functional mode. A tile-pair chain from
``scan_in`` to ``scan_out`` therefore holds 2,457 or 2,459 flops, one more
than its two tile chains, and the top's own chain (bit 39) holds 2,538
flops and no stage. The stage holds the bit shifted in at the last shift
edge of a load, and it gives the last bit of an unload. In capture the
stage takes the value of ``scan_in`` at the capture edge, so ``scan_in`` is
held low in capture, and the last bit unloaded from each tile-pair chain
(the 2,457th or 2,459th) is masked. The test protocol and the length of
each chain are given in the VTE Integration Notes, section 8.

3 Streams
=========

3.1 Weights
-----------

A weight beat is taken when ``wgt_tvalid`` and ``wgt_tready`` are high at a
rising edge of ``clk``. Beats are counted into slices of 768 in the order
and layout of section 5 of the VTE Token-Merging Encoder Specification, and
the count runs on across frames. ``wgt_tready`` is registered and does not
depend on ``wgt_tvalid`` in the same cycle. It is high while the core is out
of reset, no frame start or token takes the bus (section 3.4) and the next
beat has room. A beat inside a slice always has room, so a slice can be
taken at one beat a cycle. The first beat of a slice has room only when
every tile has a free slice buffer. After a reset every tile has room for
two slices (1,536 beats), and each tile frees a buffer when it has finished
with the slice in it. ``wgt_tlast`` is not read, and slices follow the beat
count alone.

3.2 Tokens
----------

A token beat for tile ``tok_tdest`` carries word ``w`` of a token, which is
channels ``16w`` to ``16w+15`` with channel ``16w+b`` in bits ``8b+7 .. 8b``.
A token takes 12 beats, ``w`` = 0 to 11, and a tile's tokens follow each
other from token 0, the class token. The port sees the beat while it waits,
and raises ``tok_tready`` for one cycle in the cycle after it first sees
``tok_tvalid``, if the addressed tile is idle and no frame start needs the
bus. The port therefore takes at most one beat every two cycles, and
``tok_tdest``, ``tok_tdata`` and ``tok_tlast`` must stay stable while
``tok_tvalid`` is high, as AXI4-Stream requires.

A beat for a busy tile waits with ``tok_tready`` low, and every beat behind
it waits too. A tile counts as busy from the third core cycle after the one
in which a START write is performed until its ``TILE_BUSY`` bit falls
(section 4.3). Beats for tiles 6 and 7 are taken as for an idle tile and
dropped.

A tile writes its beats from token 0, word 0, after a reset, after a beat
with ``tok_tlast`` and after the frame's start, and each further beat goes
to the next word. A frame reads tokens 0 to ``T`` - 1 of each tile, so each
tile must hold the frame's ``T`` tokens (``12*T`` beats) at START. Beats
beyond token 127 wrap to token 0. The tile writes a load into the current
one of its two residual token sets. A core reset makes the first set
current, and each layer's merge copy swaps them. A core reset can therefore
lose any token load, complete or not, so each tile is loaded again before
the next START.

3.3 Results
-----------

After the last layer each tile sends its ``T_L`` remaining tokens in their
final order, class token first, 12 beats a token in the token layout of
section 3.2, with ``res_tid`` giving the tile. ``T_L`` follows from ``T``,
``L`` and ``r`` by the merge rule of section 4 of the VTE Token-Merging
Encoder Specification. The tiles follow each other from tile 0 to tile 5,
and ``res_tlast`` marks each tile's last beat, so a frame sends
``6*12*T_L`` beats.

A beat is taken when ``res_tvalid`` and ``res_tready`` are high at a rising
edge of ``clk``. ``res_tdata``, ``res_tlast`` and ``res_tid`` are registered
and stable while ``res_tvalid`` is high. After each beat taken,
``res_tvalid`` is low for at least one cycle, so the port gives at most one
beat every two cycles. The upstream bus brings at most one word a cycle,
which is one beat every four cycles. A tile sends a result word only
against a credit from the east edge, and the credits never exceed the 20
words of the result buffer, so ``res_tready`` may stay low for any length
of time and nothing is lost.

3.4 Sharing of the downstream bus
---------------------------------

Weights, tokens and frame starts share the one 128-bit downstream bus. Each
cycle at most one of them takes it, in the order frame start, token, weight.
A stream beat is taken at its port only in the cycle in which it takes the
bus, so two streams that are valid together are both served in turn and
nothing is lost. A token that waits for an idle tile holds the weights off
the bus for its two cycles. A token that waits for a busy tile does not, so
the weights run on while a token waits for the end of a frame.

4 Register port
===============

4.1 Handshake
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds
all four until ``reg_ack`` is high. The port takes the request at a rising
edge of ``reg_clk`` at which ``reg_req`` is high and the acknowledge of the
previous access has cleared, and samples the three fields at that edge.
``reg_rdata`` is valid while ``reg_ack`` is high. The host then lowers
``reg_req``, and ``reg_ack`` falls after the next edge. The host raises the
next request only after ``reg_ack`` has fallen.

The access itself runs in the core clock domain. With ``clk`` running,
``reg_ack`` rises after the fifth rising edge of ``reg_clk`` from the edge
that takes the request, and the port can take the next request five edges
after ``reg_ack`` rose. A taken request cannot be withdrawn. If ``reg_req``
falls before ``reg_ack`` rises or in the cycle in which it rises, the access
is still performed. ``reg_ack`` is then high for at least two ``reg_clk``
cycles and falls after the first later edge that sees ``reg_req`` low.

Addresses are byte addresses of 32-bit registers, decoded on all 16 bits.
An address not in the register map reads 0 and ignores writes. A write
returns on ``reg_rdata`` the value that the addressed register held before
the write.

4.2 Register map
----------------

Every register is in the core clock domain and is reset by ``rst_n``, not by
``reg_rst_n``. The registers and their fields are listed in the following
table. Bits that no field names read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 13 7 12 8 12 39

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - 31:0
     - ``ID``
     - RO
     - 0x5654_4531
     - block identifier, "VTE1" in ASCII
   * - 0x0004
     - ``LANES``
     - 4:0
     - ``LANES``
     - RO
     - 4
     - MAC lanes per row of this build
   * - 0x0008
     - ``CONTROL``
     - 0
     - ``START``
     - WO
     - 0
     - 1 starts a frame (section 4.3)
   * - 
     - 
     - 1
     - ``CLEAR``
     - WO
     - 0
     - 1 clears ``ERROR``
   * - 0x000C
     - ``STATUS``
     - 0
     - ``BUSY``
     - RO
     - 0
     - a frame is running or its results have not all been taken
   * - 
     - 
     - 1
     - ``ERROR``
     - RO
     - 0
     - a START was refused
   * - 
     - 
     - 13:8
     - ``TILE_BUSY``
     - RO
     - 0
     - bit ``8+k`` is high while tile ``k`` is busy and takes no token
       beat
   * - 
     - 
     - 31:16
     - ``FRAMES``
     - RO
     - 0
     - frames completed, modulo 65,536
   * - 0x0010
     - ``TOKENS``
     - 7:0
     - ``T``
     - RW
     - 128
     - tokens per tile, 1 to 128 at START
   * - 0x0014
     - ``LAYERS``
     - 3:0
     - ``L``
     - RW
     - 12
     - encoder layers, 1 to 12 at START
   * - 0x0018
     - ``MERGE``
     - 4:0
     - ``r``
     - RW
     - 16
     - merges per layer, 0 to 16 at START
   * - 0x001C
     - ``SHIFT_QKV``
     - 4:0
     - ``S_Q``
     - RW
     - 7
     - requantization shift of the Q projection
   * - 
     - 
     - 12:8
     - ``S_K``
     - RW
     - 7
     - requantization shift of the K projection
   * - 
     - 
     - 20:16
     - ``S_V``
     - RW
     - 7
     - requantization shift of the V projection
   * - 0x0020
     - ``SHIFT_ATTN``
     - 4:0
     - ``S_SCORE``
     - RW
     - 7
     - requantization shift of the attention scores
   * - 
     - 
     - 12:8
     - ``S_O``
     - RW
     - 7
     - requantization shift of the output projection
   * - 0x0024
     - ``SHIFT_MLP``
     - 4:0
     - ``S_FC1``
     - RW
     - 7
     - requantization shift of the first MLP layer
   * - 
     - 
     - 12:8
     - ``S_FC2``
     - RW
     - 7
     - requantization shift of the second MLP layer

``CONTROL`` reads 0. The whole register values after a reset are
``TOKENS`` 0x80, ``LAYERS`` 0xC, ``MERGE`` 0x10, ``SHIFT_QKV`` 0x0007_0707
and ``SHIFT_ATTN`` and ``SHIFT_MLP`` 0x0707. ``TOKENS``, ``LAYERS`` and
``MERGE`` store every value that fits their fields, and the range is checked
only at START. The shifts take any value from 0 to 31.

4.3 Frame start and errors
--------------------------

A write of 1 to ``START`` starts a frame when ``BUSY`` is low and ``T``,
``L`` and ``r`` are in range. Otherwise it starts nothing and sets
``ERROR``. A frame takes the values that the configuration registers hold
when START is performed, and all six tiles start in the same cycle. ``BUSY``
rises in the core cycle after the START write. It falls, and ``FRAMES``
counts up, at the first ``clk`` edge after the one that takes the last beat
of tile 5. A tile's ``TILE_BUSY`` bit rises in the third core cycle after
the START write and falls five cycles after the tile has put its last result
word on its port, which is before that word leaves the result port. A write
with both ``START`` and ``CLEAR`` clears ``ERROR`` if the frame starts and
sets it if the START is refused.

5 Requests that meet
====================

The cases in which two requests meet on one register, tile or port are
listed in the following table with their outcome. Where the table says that
the order is free, either outcome can be seen and a test must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - START while ``BUSY`` is high
     - Nothing starts and ``ERROR`` is set. The running frame goes on.
   * - START with ``T``, ``L`` or ``r`` out of range
     - Nothing starts and ``ERROR`` is set.
   * - Write of a configuration register during a frame
     - The register takes the value at once and reads it back. The running
       frame keeps the values of its start, and the next START uses the
       new ones.
   * - Two register accesses at once
     - Cannot happen. The port performs one access at a time, so a
       configuration write and a START never meet in one core cycle.
   * - Read of ``STATUS`` in the cycle in which ``BUSY`` falls or ``FRAMES``
       counts up
     - Either the old or the new value. The order is free.
   * - Write to ``ID``, ``LANES``, ``STATUS`` or an address not in the map
     - Ignored. ``reg_ack`` is given as for any access.
   * - Token beat for a busy tile
     - The beat waits with ``tok_tready`` low until the tile is idle, and
       every token beat behind it waits too. Weights go on meanwhile.
   * - Token beat for tile ``k`` in the cycles around a START write
     - A beat taken up to the third core cycle after the START write
       reaches tile ``k`` ahead of the frame's configuration and is written
       into the frame that starts, at the tile's next load position. A later
       beat waits until the tile has sent its results. The order is free,
       so a tile's load must be complete before START, and the next frame's
       tokens may be presented only once START has been acknowledged.
   * - Token beat for tile 6 or 7 while weights are valid
     - The token beat takes the bus for its cycle and is dropped, and the
       weights follow.
   * - Frame start, token and weight beat all valid
     - Frame start first, then token, then weight, one a cycle. Each stream
       beat is taken only in the cycle in which it takes the bus.
   * - First weight beat of a slice while a tile has no free slice buffer
     - ``wgt_tready`` stays low until every tile has freed a buffer.
   * - ``res_tready`` low with a beat on the port
     - The beat is held with its data, the tiles stop for want of credits
       and nothing is lost, whatever the length of the stall.
   * - ``res_tready`` low with a beat on the port when ``rst_n`` falls
     - ``res_tvalid`` falls with ``rst_n`` before any clock edge, without a
       transfer. The held beat and the rest of the frame's results are
       discarded, ``STATUS`` returns to 0, and ``res_tvalid`` stays low
       until the results of a new frame. ``res_tdata`` keeps the last
       beat's data.
   * - Stream beats when ``rst_n`` falls
     - ``wgt_tready`` and ``tok_tready`` fall with ``rst_n`` before any
       clock edge. A beat on the bus is discarded with the rest of the
       core's state, and both sources start again from their first beat
       after the reset.
   * - Register request not yet acknowledged (``reg_ack`` not yet seen high
       at a ``reg_clk`` edge) when ``rst_n`` falls
     - The request is performed after the reset ends and acknowledged once.
       It is performed even if the core had performed it just before the
       reset, which the reset then undid.
   * - Register request raised while ``rst_n`` is low
     - The port takes it, and the core performs it after the reset ends.
       ``reg_ack`` stays low until then.
   * - START not yet acknowledged when ``rst_n`` falls
     - Performed after the reset like any request, so a frame starts on the
       reset configuration (``T`` = 128, ``L`` = 12, ``r`` = 16).
   * - Register request acknowledged when ``rst_n`` falls
     - Not performed again. ``reg_ack`` falls with ``rst_n``, and rises
       again after the reset if ``reg_req`` is still high.
   * - ``rst_n`` falling at the ``reg_clk`` edge at which ``reg_ack`` is
       first sampled
     - The host and the port sample the reset at the same edge, and the
       order is free. Either the access is performed again after the reset
       although the host saw the acknowledge, or the host sees the
       acknowledge only after the reset and the access is not repeated.
   * - Register request in progress when ``reg_rst_n`` falls
     - ``reg_ack`` falls at once and the request is dropped. The access may
       or may not have been performed, and the core registers keep their
       values. A running frame goes on.
   * - ``reg_req`` still high when ``reg_rst_n`` is released
     - Taken as a new request from the third or fourth ``reg_clk`` edge
       after the release, or the fifth after a ``reg_rst_n`` low across a
       single edge, and performed again.
   * - ``reg_write``, ``reg_addr`` or ``reg_wdata`` changed while a
       request is pending
     - Ignored. The fields sampled at the edge that took the request are
       used.

6 Resets
========

Each reset acts on its own domain alone. Both are asserted asynchronously
and released through a two-flop synchronizer on their own clock, which test
mode bypasses. Behind the synchronizers every register has a synchronous
reset, so each reset acts only while its clock runs. The effect of each
reset alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n`` low
     - The top's core registers, the buses and all six tiles return to their
       reset values, and the weight count restarts at the first beat of a
       slice with room for two slices in every tile. ``wgt_tready``,
       ``tok_tready`` and ``res_tvalid`` fall with ``rst_n`` before any
       clock edge, and ``reg_ack`` falls with it too. No stream beat is
       taken and no acknowledge is given until the reset ends. Memories are
       not cleared, but a token load can be lost (section 3.2). The register
       port's handshake is not reset, and a request in it is served after
       the reset (section 5).
   * - ``reg_rst_n`` low
     - The handshake logic in the ``reg_clk`` domain returns to idle,
       ``reg_ack`` falls at once and ``reg_rdata`` is cleared. No request is
       taken until the reset ends. The core, its registers, the streams and
       a running frame are not affected.

``rst_n`` must be low across at least two rising edges of ``clk``, so that
the ready and valid registers behind the gates are cleared before the pin
rises. After ``rst_n`` rises, the core leaves reset at the third edge of
``clk``, and ``wgt_tready`` and ``tok_tready`` can rise after the fourth or
fifth edge. ``reg_ack`` can rise no earlier than two ``reg_clk`` edges after
``rst_n`` rises. After ``reg_rst_n`` rises, a request is taken from the third
or fourth ``reg_clk`` edge, or the fifth after a ``reg_rst_n`` low across a
single edge. A beat or request presented in the first cycle after either
reset ends is therefore served. In test mode the register port runs on
``scan_clk_top`` and serves requests as in the functional mode, with free
latency. Both synchronizers are then bypassed and the resets act at the
edges of ``scan_clk_top``: the core leaves reset at the first edge after
``rst_n`` rises, and ``wgt_tready`` and ``tok_tready`` can rise after the
second or third. The register port's view of the core reset then follows
``rst_n`` itself: an acknowledge that the host has seen and still holds
falls with ``rst_n`` and shows again as soon as ``rst_n`` rises, before any
clock edge. The
design does not reset in shift, so ``rst_n`` and ``reg_rst_n`` stay high
while ``scan_en`` is high.

7 Tile ports
============

7.1 Port list
-------------

The ports of ``vte_tile`` are listed in the following table. Every port is
registered inside the tile next to its pin, all lie on the tile's spine
edge, and all are in the domain of the tile's ``clk``. That clock is the
core clock in the functional mode, the pair's shift clock in shift and
``scan_clk_top`` in capture. Outputs take their reset values one edge after
the tile's registered copy of ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 12 59

   * - Port
     - Dir
     - Width
     - Reset
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - tile clock, from the pair's branch of the clock controller
   * - ``rst_n``
     - in
     - 1
     - 
     - core reset from the top's register for the tile's column, active low,
       registered once more inside the tile
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_in``
     - in
     - 13
     - 
     - chain inputs, from the top's scan input stages in tiles 0 to 2 and
       from ``scan_out`` of the tile in the same column in tiles 3 to 5
   * - ``scan_out``
     - out
     - 13
     - 
     - chain outputs, no function outside shift
   * - ``wgt_valid``
     - in
     - 1
     - 
     - weight beat on ``wgt_data``, broadcast to every tile in the same cycle
   * - ``tok_valid``
     - in
     - 1
     - 
     - token beat on ``wgt_data`` for this tile
   * - ``tok_last``
     - in
     - 1
     - 
     - with ``tok_valid``, the last beat of a load
   * - ``cfg_valid``
     - in
     - 1
     - 
     - frame start, with the configuration word on ``wgt_data``
   * - ``wgt_data``
     - in
     - 128
     - 
     - downstream bus data, shared by the three kinds of beat
   * - ``wgt_credit``
     - out
     - 1
     - 0
     - one-cycle pulse, one slice buffer has been freed
   * - ``res_valid``
     - out
     - 1
     - 0
     - result word on ``res_data``
   * - ``res_data``
     - out
     - 32
     - not reset
     - result word
   * - ``res_last``
     - out
     - 1
     - 0
     - with ``res_valid``, the last word of the tile's results
   * - ``res_credit``
     - in
     - 1
     - 
     - one-cycle pulse, one more result word may be sent
   * - ``sts_busy``
     - out
     - 1
     - 0
     - a frame is running or its results are not all sent

7.2 Transfer rules
------------------

The tile takes the beats and credits as the following table gives. The top
keeps to every rule marked as its own, so none of those cases reaches a
tile.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Rule and outcome
   * - ``wgt_valid``, ``tok_valid``, ``cfg_valid``
     - At most one of them in a cycle (the top's rule).
   * - ``wgt_valid``
     - The beat fills the next word of the slice buffer being filled, in
       any state of the tile. A beat for a full buffer is not allowed (the
       top's rule, kept by credits).
   * - ``tok_valid``
     - The beat is written at the load position while ``sts_busy`` is low
       and ignored while it is high (the top holds it back).
   * - ``tok_last``
     - After this beat the load position returns to token 0, word 0.
   * - ``cfg_valid``
     - Taken only while the tile is idle, where it starts the frame, raises
       ``sts_busy`` and returns the load position to token 0. Ignored while
       the tile is busy (the top refuses START then).
   * - ``res_credit``
     - Each pulse allows one more word. The tile counts up to 255 credits,
       starts with none after a reset, and uses every credit it is given in
       a frame. The top has at most 20 outstanding at a tile and gives
       credits only to the tile that it is draining.

Four consecutive result words form one 128-bit token word, word ``k`` in
bits ``32k+31 .. 32k``. ``sts_busy`` falls two cycles after the last word.
``wgt_credit`` pulses once for each slice buffer freed, and ``sts_busy``
rises three cycles after ``cfg_valid``.

7.3 Configuration word
----------------------

The configuration word that comes with ``cfg_valid`` carries the frame's
register values in the bits given by the following table. Other bits are 0.

==========  ===========  ==========
Bits        Field        Register
==========  ===========  ==========
7:0         ``T``        ``TOKENS``
11:8        ``L``        ``LAYERS``
20:16       ``r``        ``MERGE``
28:24       ``S_Q``      ``SHIFT_QKV``
36:32       ``S_K``      ``SHIFT_QKV``
44:40       ``S_V``      ``SHIFT_QKV``
52:48       ``S_SCORE``  ``SHIFT_ATTN``
60:56       ``S_O``      ``SHIFT_ATTN``
68:64       ``S_FC1``    ``SHIFT_MLP``
76:72       ``S_FC2``    ``SHIFT_MLP``
==========  ===========  ==========
