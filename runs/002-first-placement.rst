.. ==========================================================================
.. 002-first-placement.rst
.. First placement of both levels at full size
.. ==========================================================================

========================================
Run 002: First placement of both levels
========================================

The first placement of the full design ran at 16 lanes (commit 8a234aa),
with scan flops swapped in after the floorplan and stitched after a first
global placement, and with repair of slew and capacitance but no timing
repair. Timing is at the slow corner with 5% derates and 25 ps of setup
uncertainty.

=========  =================  ===========  ==========  ============
Level      Outline (um)       Utilization  WNS (ps)    TNS (ns)
=========  =================  ===========  ==========  ============
vte_tile   342.6 x 229.0      69.2%        -232        -66
vte_top    1,063.7 x 500.0    88.9%        -691        -72
=========  =================  ===========  ==========  ============

The tile's worst paths were in the merge unit, from a divider's done flag
to the similarity term word and from the key-sum queue to the bank write
data, and in the shared operand network of the tile memory::

  Startpoint: u_merge.u_similarity.g_divider[1].u_divider.done
  Endpoint:   u_merge.u_similarity.term_word[100]
  slack (VIOLATED)                         -232

The top's worst path ran from the ``rst_n`` pin at the north centre to the
reset gates of ``wgt_tready`` and ``tok_tready`` on the west edge, some
760 um of wire, which one period could not cover together with the
partners' port budgets.

The tile's cell area came out at 11,200 um² against the 7,500 um² of the
plan, so the tile grew from 327 x 218 um to 342.6 x 229 um and the top from
1,020 x 480 um to 1,063.7 x 500 um. Both floorplan checks passed.

The following fixes came out of this run:

* The merge unit's divider results and queue outputs were registered, and
  its memory writes were given their own stage.
* The tile memory decodes its read selects a cycle ahead, and the MAC
  operands are registered ahead of the multipliers.
* The reset gates of the stream handshakes got a bound of two periods from
  the pin, their port budgets included, and the interface specification
  states that window.
* Placement now repairs setup as well as slew.
