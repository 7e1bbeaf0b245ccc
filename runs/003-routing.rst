.. ==========================================================================
.. 003-routing.rst
.. Clock tree and routing of both levels
.. ==========================================================================

=====================================
Run 003: Clock tree and routing
=====================================

The clock tree and routing stages were brought up on the tile first, then
on the top, judging each idea at global route before detailed routing.
Timing is at the slow corner with extracted parasitics after detailed
routing, 5% derates and 25 ps of setup uncertainty.

Placement without timing repair left the tile 186 ps short; repair with
SLVT freed for it alone reached -2.3 ps at 22% SLVT, and the later RTL
pipelining brought placement to met with 6 to 9% SLVT.

The SRAM clocks were first hung on distant tree nets, which clocked the
macros 90 ps late and took hold buffers to 7.7% of cell area. The builder
now balances each SRAM's clock gate like a register, and the stage then
lifts the gate two buffers up the tree, found by tracing from the macro's
clock pin. The macros lead the registers at their pins by 22.6 ps on
average (10 to 33 ps) at the fast corner, and hold buffers fell to 1.4%.

The tile's first global route overflowed by 68,060 tracks, with 22% of the
die over capacity. The table gives the steps that followed.

=========================================================  ===============
Change                                                     Overflow
=========================================================  ===============
First global route, layer adjustment 0.25                  68,060
Pins spread over every pin-channel mouth                   53,102
Placement density 0.50                                     36,913
Placement density 0.42 (rejected)                          47,808
Pipelined RTL, repair before routing                       5,059
Soft blockages in the pin channels                         175
Per-layer adjustments on the horizontal layers             17
=========================================================  ===============

The first detailed route stopped at once on 3,846 SRAM pins off the track
grid, which placing the macros on the M4 track grid cured. The top's first
detailed route left 1,211 violations, where the tile abstract's blockages
reached 23 nm past its outline; clipping them and keeping the pins off the
supply straps left none.

The routed results at commit 9a8ea8e are given in the following table.

=========  ========  ========  ==========  ========  ===========  ======
Level      WNS (ps)  TNS (ns)  Hold (ps)   Overflow  Router DRC   Util.
=========  ========  ========  ==========  ========  ===========  ======
vte_tile   -5.5      -0.015    -9.2 (FF)   6         0            69.7%
vte_top    -129.9    -10.6     -1.7 (FF)   1         0            88.5%
=========  ========  ========  ==========  ========  ===========  ======

The top misses on the stream input ports (``wgt_tdata`` and ``tok_tdata``
into the west-edge bus register). Their budget counts from the mean clock
arrival, and the top's registers are clocked about 850 ps after the pin,
since the top tree is balanced against the tile's 385 ps internal latency.
The 5% derates on that long uncommon clock path cost 40 to 100 ps, and hold
repair at the fast corner adds delay that setup then pays for at the slow
corner. The tile misses by 5.5 ps on three ``res_data`` output paths.

Detailed routing was started with a small global-route overflow (6 tracks
on the tile, 1 on the top), which the router cleared to no violations.
