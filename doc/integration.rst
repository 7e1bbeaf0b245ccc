.. ==========================================================================
.. integration.rst
.. Notes for integrating the VTE into the chip
.. ==========================================================================

=======================
VTE Integration Notes
=======================

1 Frame sequence
================

A frame is run by the host and the two DMA channels as follows.

1. Write ``TOKENS``, ``LAYERS``, ``MERGE`` and the three shift registers.
2. Send each tile's tokens on the token stream with ``tok_tdest`` set to the
   tile, 12 beats a token, with ``tok_tlast`` on the last beat of each tile.
3. Write START to ``CONTROL``. All six tiles start in the same cycle.
4. Keep the weight stream running. The VTE takes the slices it has room
   for, two ahead of the computation, and the order continues across frames.
5. Take the results: tile 0 to tile 5, ``T_L`` tokens each, ``res_tlast`` on
   each tile's last beat. ``STATUS.BUSY`` falls after the last beat.

Tokens for the next frame can be sent as soon as the addressed tile has
sent its results.

2 Weight stream
===============

The weight DMA must know the token count of every layer, because the MLP
weights are sent once for each group of tokens. With ``T_0`` tokens and
merge setting ``r``:

* ``r_l = min(r, ceil(T_l/2) - 1)`` and ``T_(l+1) = T_l - r_l``
* ``G_l = ceil(T_(l+1)/32)`` MLP groups in layer ``l``, since the MLP runs
  after the merge
* layer ``l`` takes ``12 + 24*G_l`` slices of 768 beats

The slice order and beat layout are in the specification (section 5). The
weights of one frame are the same for all six tiles.

3 Clocks, resets and supplies
=============================

``clk`` and ``reg_clk`` are independent. Both resets may be asserted at any
time; ``rst_n`` stops and clears the core and the weight order, and
``reg_rst_n`` clears only the register port's handshake. Neither reset
needs the other. The VTE has one supply pair, VDD and VSS, on the bump
array over its whole outline, at 50 um pitch with alternating rails.

4 Test
======

``test_mode`` is high in shift and capture. In shift the tester drives
``scan_clk_top`` and the three pair clocks with rising edges at 0, 1, 2 and
3 ns of a 4 ns period; in capture it drives ``scan_clk_top`` only, which
then clocks every register. ``scan_en`` changes only after a full period
with every scan clock low. With ``K`` chains per tile, chip-level chain
``k*K + i`` runs through chain ``i`` of tile ``k`` and then of tile ``k+3``,
on the shift clock of pair ``k``. The top's own chains take the last bits of
``scan_in`` and ``scan_out`` and shift on ``scan_clk_top``.
