.. ==========================================================================
.. 004-signoff.rst
.. First whole sign-off runs of the tile and the top
.. ==========================================================================

=======================================
Run 004: First whole sign-off runs
=======================================

The tile's whole sign-off run (``signoff run signoff/vte_tile.toml``) read
the finished tile of the flow at commit 9a8ea8e, whose routed figures equal
those that CI rebuilt at f5580ef. It ran every mode (func, shift, capture)
at SS, TT and FF with extracted parasitics and 5% derates, and took about
100 minutes at four cores on a loaded machine.

The following checks passed: lock, design, bench, size, structure,
crossings, placement, LVS (metal and vias traced to every pin, the SRAMs
as black boxes), equivalence with the synthesized netlist, coverage
(99.4% of lines, 98.9% of branches), RTL match, grid, exceptions, clocks,
SDC, constraints, routing, power, macros, gate-level simulation from three
random starts and all ones, and the static drop (VDD 0.55%, VSS 0.61%
against 0.8%, fed at the tile's M6 pins; an estimate, since the SRAMs have
typical views only), mutants (26 of 30 and 16 of 20), goals and DRC. The
workload's power over the MLP window is 32.7 mW. The verdict was
``SIGNOFF FAIL vte_tile (not signed off): 26 passed; failed: slack,
electrical, record``, where ``record`` fails only because
``runs/signoff.csv`` has no row yet. Two checks failed on the design::

  FAIL  electrical   13 of 19 items passed
    fail slew/func/SS: 23 pins over; worst
      u_mac.preload_word_q[1][8]$_DFF_P_/SE 0.4321 ns (at most 0.32)
  FAIL  slack        42 of 51 items passed
    fail setup/capture/SS: -0.75905 ns, scan_en to
      u_mem.g_bank[19].u_sram.rdata[121]$_DFF_P_/SE; 1215 of 52426 endpoints
    fail hold/func/FF: -0.011006 ns, wgt_data[36] to bus_data_q[36]$_DFF_P_/D

Both failures sit on one cause each. The ``scan_en`` net reached its
16,000 SE pins through a chain of 22 buffers that timing repair had built,
about 2.2 ns, where the tile keeps 1.6 ns of the capture period inside its
port budget, and no repair of slew runs on the routed wires. A fanout tree
built by location (four levels, at most 24 loads a leaf, kept from later
repair) was tried on a copy of the flow: it brought the worst SE slew from
0.43 to 0.35 ns and left func setup at -6.7 ps, so it was not yet taken
into the flow. Hold repair on global routes reads about 10 ps better than
sign-off's extraction on the input ports, so their hold at FF misses by up
to 11 ps.

The top's whole run was started on the same layouts. By the end of this
record it had passed lock, design, bench, equivalence, RTL match, coverage
(after the bench gained a four-token frame with a merge), grid, LVS, power
and macros, and failed two checks::

  FAIL  crossings    3 of 6 items passed
  FAIL  gatesim      0 of 8 items passed
    fail synth/test=workload: Assertion failed in
      vte_tb.dut.u_u_tile5.u_mem: bank 0 has two requests in one cycle

It then also passed placement, grid, LVS, power, macros, electrical and
the drop at the bumps, and failed slack and structure::

  FAIL  slack        63 of 72 items passed
    fail setup/func/SS: -0.12256 ns, wgt_tdata[77] to u_dn_bus.bus0_data[77]
    fail min_period/func/SS: -0.005469 ns, u_tile0/clk
    fail hold/shift/SS: -0.80705 ns, scan_in[36] to u_tile2/scan_in[10]
  FAIL  structure    5 of 6 items passed
    fail unread_input: 15 unread inputs not listed under [[allow]]

The unread inputs are the write-data bits that no register field uses and
``wgt_tlast``, which the design does not use; they are now listed under
``[[allow]]`` with that reason. The shift-mode hold miss on ``scan_in``
into the chains of tile pair 2 is in the constraints: no register of the
top is on a pair's clock, so the budget of that input counts from the ideal
edge, against about 680 ps of clock tree to the tile and the tile view's
310 ps of hold.

The crossing entries were then written for the register port, the resets
and the inputs that the tester holds, which took the crossing check to 8
of 10 items. The gate-level failure comes from the tile's RTL, which the
top simulates for its tiles: from a random start the bank-conflict
assertion sees random pipeline registers at time 0, before any reset. The
assertion needs the tile's unregistered reset as its enable.
