# VTE: six-tile token-merging vision transformer encoder

The VTE is the vision transformer encoder of a six-camera edge inference
chip, in ASAP7 for a 1.35 GHz core clock. Six identical tiles each run one
camera's frame through up to 12 INT8 encoder layers (192 channels, three
heads, up to 128 tokens) in lockstep on one broadcast weight stream, and
merge up to 16 tokens a layer by importance-weighted similarity. The tile is
hardened once and placed six times. The top holds the tiles, the weight
broadcast, token and result routing, the register port and test control.

![The top level as placed: six tiles in two rows around the bus spine](doc/images/vte_top.png)

**Status: not signed off.** Both levels run from RTL to GDS at full size,
and the benches pass against the reference model, but sign-off is open on
the items listed below and in `signoff/pending`.

## Targets and results

The figures come from commit f5580ef (the flow as CI runs it, and the tile sign-off run of runs/004) unless a row says otherwise, and
the run records in `runs/` say how each was made. Timing is at SS, 0.63 V,
100 C with 5% derates and 25 ps of setup uncertainty, hold also at FF.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function against the reference model | every bench run passes | tile 6 runs and top 4 runs pass; 14 long runs pass | met |
| Throughput, 64-token 192x64 projection | `proj_cycles x LANES / 16` within 5% of 24,576 | 98,245 cycles at 4 lanes, 24,561 | met |
| Lane count | nearest 44,000 cells per tile, 4 to 16 | 4 (runs/001) | met |
| Cells per tile, at the top | about 44,000 and 26,000 | 56,385 and 6,518 synthesized | off estimate, reported |
| SRAM macros | 174 | 29 per tile, 174 | met |
| Setup at SS, func (routed) | no negative slack | tile -5.5 ps, top -75 ps | open |
| Hold at FF (routed) | no negative slack | tile -9.2 ps, top met | open |
| Shift and capture timing (tile sign-off) | no negative slack | shift met; capture -759 ps on `scan_en` | open |
| SLVT share | at most 25% of cells | tile 9.0%, top 0% | met |
| Hold buffers | under 7% of cell area | tile 5.6%, top 5.0% | met |
| Static drop, functional, tile | 0.8% at the workload | VDD 0.55%, VSS 0.61% at 32.7 mW (sign-off, estimate) | met |
| Static drop, functional, top | 1.6% at the workload | within limit at the bumps (sign-off ir passed, estimate) | met |
| Static drop, shift | 0.8% tile, 1.6% top | tile 1.9 to 2.1%, top 1.85 to 1.97% (own check, estimate) | open |
| Share of scan flops on one shift edge | at most 35% | 32.5% per tile pair, 2.6% top | met |
| Chain balance | within 5% at each level | tile 0.08%, top 3.2% | met |
| Starting utilization, tile | 66% | 65.8% at the start, 69.7% routed | met |
| Router DRC | none | 0 at both levels | met |
| Mutants | 26 of 30, 14 of 20 | tile 26 and 16, top 26 and 16 | met |
| Coverage | 90% of lines and branches | tile 99.4% and 98.9%, top 98.9% and 97.9% | met |
| Equivalence of the routed netlist | proved | tile proved; top ends without an answer | open |
| Sign-off | SIGNOFF PASS | tile and top FAIL on the items below | open |

## Closed and open

Closed: the specification and interface documents, the reference model,
the RTL (frozen at 782a618), both benches with their mutant and coverage
bars, synthesis, floorplan, power grid, placement, clock tree, routing and
GDS of both levels at full size, and the hand-off views. The project's own
checks are in place (floorplan, scan report, scan shift simulation through
every chain, four-state reset, flat timing, cell mix, shift-mode drop,
equivalence, routing); flat timing and the shift-mode drop fail. The
tile's whole sign-off run passes 26 checks, among them bench, gate-level
simulation, mutants, coverage, equivalence, RTL match, crossings,
placement, routing, grid, power, drop, DRC and LVS, and fails on slack,
electrical and the figure record (runs/004).

Open, each with its figure in `signoff/pending`:

- Tile: capture-mode setup from `scan_en` (-759 ps, a chain of repair
  buffers in place of a fanout tree), slew on the `scan_en` tree, and hold
  at FF on input ports (-11 ps).
- Top: setup on the stream input ports (-75 ps), where 5% derates on about
  740 ps of clock latency leave too little room between setup and hold;
  the register port's reset crossing; gate-level simulation, where the
  tile RTL's bank-conflict assertion fires at time 0 from a random start.
- Flat timing across the hierarchy and the shift-mode drop (both grids
  need more straps for shift) fail the project's own checks.
- Equivalence of the top's routed netlist ends without an answer.
- Each bench takes about 100 s at four lanes, over the 40 s that keeps the
  mutant and gate-level runs short, so CI takes about 40 minutes.

The design is not signed off.

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the layout
flow at full size through detailed routing, the floorplan, scan and routing
checks, equivalence of each routed netlist with its RTL, and the early
sign-off of each placed level.

| Command | What it does |
|---|---|
| `make place`, `make route`, `make gds` | the flow of both levels up to that stage |
| `make views` | every hand-off view: GDS, LEF, Liberty and SPEF per corner, netlist, SDC |
| `make checks` | the project's own checks: scan shift, reset, flat timing, cell mix, shift-mode drop, equivalence |
| `make long-runs` | bench runs too long for the sign-off budget |
| `signoff run signoff/vte_tile.toml` | sign-off of the tile, then `signoff/vte_top.toml` for the top |

Everything is written under `build/`, which may be a link to a cache
folder. Stages rerun when the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence run on the tools named in `tools/README.rst`, which gives their
versions and the tool that runs each step. OpenROAD, KLayout and the ASAP7
kit in `$FLOW_HOME/platforms/asap7` are used where they are installed.

## Documents

- `doc/specification.rst`: the specification and plan
- `doc/interface.rst`: ports, registers and transfer rules
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the table of layout runs and a record of each run that decided something
