.. ==========================================================================
.. interface.rst
.. VTE ports, registers and transfer rules
.. ==========================================================================

==============================
VTE Interface Specification
==============================

1 Overview
==========

The VTE top (``vte_top``) takes weights and tokens from the west edge and
sends results from the east edge, all as 128-bit AXI4-Stream. A
request and acknowledge register port on its own 100 MHz clock sets up and
starts frames. This document gives what is seen at every port and register,
including the outcome wherever two requests can meet on one address or
resource.

2 Top ports
===========

The ports of ``vte_top`` are listed below by interface. Budgets are the
specification's and are given by mode.

================  =====  ======  ==================================  ===============
Port              Dir    Width   Function                            Budget
================  =====  ======  ==================================  ===============
``clk``           in     1       core clock, 1.35 GHz
``rst_n``         in     1       core reset, active low
``wgt_tvalid``    in     1       weight beat valid                   408 ps (func)
``wgt_tready``    out    1       weight beat accepted                408 ps
``wgt_tdata``     in     128     weight beat                         408 ps
``wgt_tlast``     in     1       not used by the design              408 ps
``tok_tvalid``    in     1       token beat valid                    333 ps (func)
``tok_tready``    out    1       token beat accepted                 333 ps
``tok_tdata``     in     128     token beat                          333 ps
``tok_tlast``     in     1       last beat of a tile's tokens        333 ps
``tok_tdest``     in     3       destination tile                    333 ps
``res_tvalid``    out    1       result beat valid                   296 ps (func)
``res_tready``    in     1       result beat taken                   296 ps
``res_tdata``     out    128     result beat                         296 ps
``res_tlast``     out    1       last beat of a tile's results       296 ps
``res_tid``       out    3       source tile                         296 ps
``reg_clk``       in     1       register port clock, 100 MHz
``reg_rst_n``     in     1       register port reset, active low
``reg_req``       in     1       request                             4 ns on ``reg_clk``
``reg_write``     in     1       1 for a write                       4 ns
``reg_addr``      in     16      byte address                        4 ns
``reg_wdata``     in     32      write data                          4 ns
``reg_ack``       out    1       acknowledge                         4 ns
``reg_rdata``     out    32      read data, valid with ``reg_ack``   4 ns
``test_mode``     in     1       1 in shift and capture
``scan_en``       in     1       1 in shift                          1.6 ns (shift, capture)
``scan_clk_top``  in     1       shift clock of the top, 250 MHz
``scan_clk_p0``   in     1       shift clock of tiles 0 and 3
``scan_clk_p1``   in     1       shift clock of tiles 1 and 4
``scan_clk_p2``   in     1       shift clock of tiles 2 and 5
``scan_in``       in     N       chain inputs                        1.6 ns
``scan_out``      out    N       chain outputs                       1.6 ns
================  =====  ======  ==================================  ===============

3 Streams
=========

3.1 Weights
-----------

A weight beat is taken when ``wgt_tvalid`` and ``wgt_tready`` are high at a
rising edge of ``clk``. Beats are counted into slices of 768 in the order of
the specification (section 5), and the order runs on across frames.
``wgt_tready`` is high only while every tile has room for the current slice,
the downstream bus is free and the core is out of reset. After a reset every
tile has room for two slices (1,536 beats).

3.2 Tokens
----------

A token beat for tile ``tok_tdest`` (0 to 5) carries bytes
``16w .. 16w+15`` of a token, 12 beats a token, token 0 first. The beats of a
tile are written from token 0 after a reset, after a beat with ``tok_tlast``
and after the frame's start. A beat for a busy tile waits, holding
``tok_tready`` low. A beat for tile 6 or 7 is taken and dropped.

3.3 Results
-----------

After the last layer each tile sends its ``T_L`` remaining tokens, 12 beats a
token in the token layout, with ``res_tid`` giving the tile. The tiles follow
each other from tile 0 to tile 5, and ``res_tlast`` marks each tile's last
beat. The result port holds a beat while ``res_tready`` is low for as long as
it takes, and the tiles wait for credits, so no result is lost.

3.4 Sharing of the downstream bus
---------------------------------

Weights, tokens and frame starts share the one 128-bit bus inside the top.
Each cycle at most one of them is taken, in the order frame start, token,
weight. A stream beat is acknowledged on its port only in the cycle in which
it takes the bus, so two streams that are valid together are both served in
turn and nothing is lost.

4 Register port
===============

4.1 Handshake
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` is high. ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, and ``reg_ack`` falls
before a new request is taken. The access itself runs in the core clock
domain. Addresses are byte addresses of 32-bit registers. An address not in
the table reads 0 and ignores writes.

4.2 Registers
-------------

The registers are listed in the following table. A frame uses the values
that its start found. Writes during a frame are held for the next start.

=========  ==============  ======  ========  ======================================
Address    Name            Access  Reset     Fields
=========  ==============  ======  ========  ======================================
0x0000     ``ID``          RO      —         0x5654_4531
0x0004     ``LANES``       RO      —         [4:0] MAC lanes per row
0x0008     ``CONTROL``     WO      0         [0] START, [1] clear ERROR
0x000C     ``STATUS``      RO      0         [0] BUSY, [1] ERROR, [13:8] tile busy,
                                             [31:16] frames completed
0x0010     ``TOKENS``      RW      128       [7:0] ``T``, 1 to 128
0x0014     ``LAYERS``      RW      12        [3:0] ``L``, 1 to 12
0x0018     ``MERGE``       RW      16        [4:0] ``r``, 0 to 16
0x001C     ``SHIFT_QKV``   RW      0x70707   [4:0] ``S_Q``, [12:8] ``S_K``, [20:16] ``S_V``
0x0020     ``SHIFT_ATTN``  RW      0x0707    [4:0] ``S_SCORE``, [12:8] ``S_O``
0x0024     ``SHIFT_MLP``   RW      0x0707    [4:0] ``S_FC1``, [12:8] ``S_FC2``
=========  ==============  ======  ========  ======================================

Writing START while BUSY is high, or while ``TOKENS``, ``LAYERS`` or
``MERGE`` holds a value out of its range, starts nothing and sets ERROR.
Otherwise the frame starts on all six tiles in the same cycle, and BUSY is
high from then until the last result beat has left the result port.

4.3 Requests that meet
----------------------

The cases in which requests meet are listed below with their outcome.

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
START while a frame runs                   nothing starts, ERROR is set
Register write during a frame              taken, used by the next START
Token beat for a busy tile                 waits until the tile is idle
Frame start, token and weight beat valid   frame start first, then token,
together                                   then weight, one a cycle
Read of STATUS in the cycle that a frame   either value; the order is free
ends
=========================================  ===================================

5 Resets
========

Each reset acts on its own domain alone. Both are asserted asynchronously and
released through a synchronizer of their own clock, which test mode
bypasses.

=====================  =====================================================
Reset                  Effect
=====================  =====================================================
``rst_n`` low          Tiles, buses and core registers return to their reset
                       values, and the weight order restarts at slice 0.
                       ``wgt_tready``, ``tok_tready`` and ``res_tvalid``
                       fall without waiting for a clock edge, within
                       1.48 ns of ``rst_n`` with the port budgets included.
                       A beat taken inside that window is discarded by the
                       reset like any data in flight.
                       ``reg_ack`` stays low, and a request is held until the
                       reset ends and then served.
``reg_rst_n`` low      The handshake logic in the ``reg_clk`` domain returns
                       to idle and ``reg_ack`` falls. A request in progress
                       is dropped, and a write in it may or may not have been
                       performed. The core registers keep their values.
=====================  =====================================================

No port accepts a transfer while the logic behind it is in reset. A request
that ``reg_ack`` has acknowledged is never performed again, even when a core
reset follows before ``reg_req`` falls. A request counts as acknowledged once
``reg_ack`` has been high at a rising edge of ``reg_clk``. If a core reset
hides ``reg_ack`` before that edge, the request is raised to the core again
and served after the reset, so the host sees exactly one acknowledge for it.

6 Tile ports
============

The ports of ``vte_tile`` are listed below. Every port is registered inside
the tile next to its pin, and all lie on the tile's spine edge.

================  =====  ======  ================================================
Port              Dir    Width   Function
================  =====  ======  ================================================
``clk``           in     1       core clock, or the pair's scan clock in test
``rst_n``         in     1       core reset from the top's synchronizer
``scan_en``       in     1       scan shift enable
``scan_in``       in     K       chain inputs
``scan_out``      out    K       chain outputs
``wgt_valid``     in     1       weight beat, broadcast to every tile
``tok_valid``     in     1       token beat for this tile
``tok_last``      in     1       last token beat of a load
``cfg_valid``     in     1       frame start, with the configuration as data
``wgt_data``      in     128     downstream bus data, shared by the three
``wgt_credit``    out    1       one slice buffer has been freed
``res_valid``     out    1       result word
``res_data``      out    32      result word data
``res_last``      out    1       last word of the tile's results
``res_credit``    in     1       one more result word may be sent
``sts_busy``      out    1       a frame is running or its results are unsent
================  =====  ======  ================================================

A tile starts every frame with no result credits. Each ``res_credit``
pulse allows one more word, and the top never has more than 255 credits
outstanding at a tile. Four consecutive result words form one 128-bit
result beat, word ``k`` in bits ``32k+31 .. 32k``.

The configuration word of ``cfg_valid`` holds ``T`` in [7:0], ``L`` in
[11:8], ``r`` in [20:16], then ``S_Q``, ``S_K``, ``S_V``, ``S_SCORE``,
``S_O``, ``S_FC1`` and ``S_FC2`` in bits [28:24], [36:32], [44:40], [52:48],
[60:56], [68:64] and [76:72].
