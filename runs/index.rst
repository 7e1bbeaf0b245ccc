.. ==========================================================================
.. index.rst
.. Table of layout runs
.. ==========================================================================

========
Run log
========

Each run that decided something has a record of its own. The table gives
the last stage reached and the figures there, at the slow corner for setup
and the fast corner for hold, with 5% derates and 25 ps of setup
uncertainty.

====  =======  =========  ==========  ========  ========  =========  ========  =====  ==========
Run   Commit   Level      Stage       WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area (um²)
====  =======  =========  ==========  ========  ========  =========  ========  =====  ==========
001   8a234aa  vte_tile   synthesis   —         —         —          —         —      51,328
001   8a234aa  vte_top    synthesis   —         —         —          —         —      —
002   8a234aa  vte_tile   placement   -232      -66       —          —         —      78,460
002   8a234aa  vte_top    placement   -691      -72       —          —         —      531,850
003   9a8ea8e  vte_tile   route       -5.5      -0.015    -9.2       6         0      73,943
003   9a8ea8e  vte_top    route       -129.9    -10.6     -1.7       1         0      503,190
004   f5580ef  vte_tile   route       -5.5      -0.015    -9.2       6         0      73,943
004   f5580ef  vte_top    route       -75.0     -5.9      0.0        1         0      503,190
005   0a2dff6  vte_tile   finish      0.0       0.0       0.0        5         0      73,943
005   b463f2b  vte_top    finish      -24.2     -1.1      -3.3       1         0      503,821
006   051b776  vte_top    finish      -37.8     -2.9      -0.5       1         0      503,821
007   e10c290  vte_top    finish      -2.3      -0.003    0.0        1         0      503,821
007   c49c4c6  vte_top    finish      -7.1      -0.007    0.0        1         0      503,821
008   2e254a6  vte_tile   finish      +3.1      0.0       +8.3       4         0      73,943
008   2e254a6  vte_top    finish      +4.6      0.0       +4.8       1         0      503,821
009   2ab3299  vte_tile   finish      +3.1      0.0       +8.3       4         0      73,943
009   2ab3299  vte_top    finish      +4.6      0.0       +4.8       1         0      503,821
010   33902a5  vte_tile   finish      +3.1      0.0       +8.3       4         0      73,943
010   33902a5  vte_top    finish      +7.2      0.0       +2.5       1         0      503,821
011   2c65024  vte_tile   finish      +3.1      0.0       +8.3       4         0      73,943
011   2c65024  vte_top    finish      +4.7      0.0       +1.9       1         0      503,821
012   c2f5447  vte_tile   finish      +3.1      0.0       +8.3       4         0      73,943
012   c2f5447  vte_top    finish      -17.6     -0.108    +3.6       1         0      503,821
013   e077a63  vte_tile   finish      +3.1      0.0       +8.3       4         0      73,943
013   e077a63  vte_top    finish      -0.2      -0.0002   +3.7       1         0      503,821
014   04a997d  vte_tile   finish      +3.1      0.0       +8.3       4         0      73,943
014   04a997d  vte_top    finish      +2.1      0.0       +3.1       1         0      503,821
====  =======  =========  ==========  ========  ========  =========  ========  =====  ==========

Area is the die. The top's figures of runs 010 and 011 are the layout
tool's own, on its own extraction; sign-off's are in the records. The records are:

* ``001-first-synthesis.rst``: cell counts and the choice of ``LANES``
* ``002-first-placement.rst``: first placement of both levels
* ``003-routing.rst``: clock tree, global and detailed routing
* ``004-signoff.rst``: the first whole sign-off runs
* ``005-closing.rst``: the ECO stages and the whole sign-off runs of both
  levels from a clean checkout
* ``006-m9-straps.rst``: M9 straps within the layer's maximum width, and
  the top's whole sign-off run again
* ``007-clock-lead.rst``: the stream data registers clocked ahead of the
  tree at the top, and the top's whole sign-off run again
* ``008-release.rst``: the top's closure by class and the release run of
  both levels from a clean checkout (tile SIGNOFF PASS, top SIGNOFF OPEN
  on a ``tool:`` row alone)
* ``009-second-frame.rst``: the top bench's second frame and reset-bypass
  checks, the top's power window on the two-token MLP, and a whole
  sign-off run of both levels at 2ab3299 on run 008's layouts
* ``010-scan-stages.rst``: the scan input stages at the top, the top's
  closure with them, and the release run of both levels at 33902a5
  (not a release: the top fails its static drop)
* ``011-balance-rows.rst``: the clock controller's balance rows spread
  along the central channel, the release run of both levels at 2c65024
  (the top fails its static drop again), and the cause that kept two rows
  at the controller
* ``012-reset-bounds.rst``: the register port's response at a core reset,
  the one-period bound of ``rst_n`` to the stream handshakes met by
  repeated reset wires, coverage and test-mode timing in CI, and the
  release run of both levels at c2f5447 (the top misses setup on its
  stream ports and the hold buffer bar)
* ``013-stream-window.rst``: a register access that a short core reset let
  the core perform twice, the ports' buffers kept at the reset strings'
  gates, the weight ready through two gates, the stream window closed by
  the ECO, and the release run of both levels (layouts at e077a63,
  sign-off at c741baf)
* ``014-balance-lanes.rst``: the clock controller's balance buffers in a
  lane of rows for each branch, the ECO's touch-up rounds on the routed
  layout's own extraction, and the release run of both levels at 04a997d
  (release 1.2: both levels SIGNOFF PASS)
