.. ==========================================================================
.. 001-first-synthesis.rst
.. First synthesis and the choice of LANES
.. ==========================================================================

==========================================
Run 001: First synthesis and lane count
==========================================

The first synthesis of the full RTL counted both levels before scan, clock
tree and repair, at the slow corner with LVT and RVT cells, registers kept
and of the same polarity as in the RTL.

=========  ========  ==========  ===========  =================================
Level      Cells     Registers   Area (um²)   Note
=========  ========  ==========  ===========  =================================
vte_tile   86,642    17,051      51,328       39,687 um² of it is the 29 SRAMs
vte_top    6,505     2,542       —            without the six tiles
=========  ========  ==========  ===========  =================================

The tile is about twice the specification's estimate of 44,000 cells and
the top a quarter of its 26,000. Two causes dominate the tile. ASAP7's
flip-flops have only a QN output, so each of the 17,000 registers of the
same polarity costs a flop and an inverter, about 35,000 cells together
against the plan's 10,000 registers. The plan also left out the merge unit's
own registers (3,400) and the pipeline registers that the 740 ps period
needs in the vector unit and the MAC array.

The lane count was then swept at one commit (6e58327), with nothing else
changed, to choose ``LANES`` as the specification asks.

=========  ========  ==========  ===========
``LANES``  Cells     Registers   Area (um²)
=========  ========  ==========  ===========
16         82,177    17,725      50,828
8          77,464    17,016      50,175
4          73,308    16,673      49,682
=========  ========  ==========  ===========

The MAC array shrinks with the lanes, but the SRAM-side registers, the
vector unit and the merge unit do not, so four lanes save only 11% of the
cells for a quarter of the throughput. Four lanes come nearest the estimate
and are chosen. The tile stays 67% above the specification's 44,000 cells
at four lanes, and the design is reported as off its cell estimate. Nothing
was padded or cut to move the figure. The sign-off size bar (1.5 times the
88,000 cells of the tile's limits) and the machine's limit of about 110,000
cells in one level are both met.
