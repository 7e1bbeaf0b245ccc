# VTE: six-tile token-merging vision transformer encoder

The VTE is the vision transformer encoder of a six-camera edge inference
chip, in ASAP7 for a 1.35 GHz core clock. Six identical tiles each run one
camera's frame through up to 12 INT8 encoder layers (192 channels, three
heads, up to 128 tokens) in lockstep on one broadcast weight stream, and
merge up to 16 tokens a layer by importance-weighted similarity. The tile is
hardened once and placed six times. The top holds the tiles, the weight
broadcast, token and result routing, the register port and test control.

![The top level as routed, from the GDS of run 014 (commit 04a997d, drawn by make doc-images): six tiles in two rows around the bus spine, under the M8 and M9 supply straps](doc/images/vte_top.png)

**Status: both levels signed off (release 1.2).** Both levels run from
RTL to GDS at full size from a clean checkout, and the benches pass
against the reference model. Run 014 (commit 04a997d) gives SIGNOFF PASS
at the tile and at the top. It spreads the clock controller's balance
buffers over the central channel, one lane of rows for each branch, which
brings the top's static drop to 1.352% on VDD and 1.389% on VSS
against 1.6%, and touches up the ECO's routed result on its own
extraction, so that the flow's finish stage, flat timing and sign-off all
meet setup and hold in every mode.

## Targets and results

Every figure below comes from run 014: `.ci/run` laid out
both levels from RTL to GDS at four layout threads in a clean clone at
commit 04a997d from an empty build folder, and `make signoff
SIGNOFF_FLAGS=--record` (both levels' whole sign-off runs, with the
project's own checks beside them), `make handoff check-handoff`, `make
scan-report`, `make long-runs` and `make doc-images` ran in the same clone
on those layouts. The tile's layout is byte for byte that of releases 1.0
and 1.1. Timing is at SS, 0.63 V, 100 C with 5% derates
and 25 ps of setup uncertainty, hold also at FF.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function against the reference model | every bench run passes | sign-off bench: tile 6 runs, top 7 runs, on the RTL and in gate-level simulation of the synthesized and finished netlists; 16 long runs (`make long-runs`), with every weight beat written by all six tiles in one cycle, 6 cycles after capture | met |
| Throughput, 64-token 192x64 projection | `proj_cycles x LANES / 16` within 5% of 24,576 | 98,234 cycles at 4 lanes, 24,558 (tile); top 98,245, 24,561 | met |
| Lane count | nearest 44,000 cells per tile, 4 to 16 | 4 (run 001) | met |
| Cells per tile, at the top | about 44,000 and 26,000 | 56,356 and 6,833 synthesized; 71,190 and 11,597 routed | off estimate, reported |
| SRAM macros | 174 | 29 per tile, 174 | met |
| Setup at SS, every mode | no negative slack | tile +2.5 ps; top +4.8 ps in sign-off (func; every mode met); flat timing +1.6 ps (`wgt_tdata[2]`); the flow's finish stage +2.1 ps | met |
| Hold at FF, every mode | no negative slack | tile +5.0 ps; top +3.0 ps in sign-off (func at FF; every mode met); flat timing +3.5 ps; the flow's finish stage +3.1 ps | met |
| Reset to the stream handshakes | one core period, partners' budgets included | `wgt_tready` +23.8 ps, `tok_tready` +93.3 ps, `res_tvalid` +139.4 ps at the flow's finish stage, with the ports' buffers in place; flat timing +23.8 ps | met |
| Scan pin budgets in shift | 1.6 ns, minimum 0, from the mean clock arrival | every chain from its own clock's mean; sign-off `sdc` passes | met |
| Flat timing across both levels | no negative slack | func setup +1.6 ps, hold +3.5 ps; shift setup +265.5 ps, hold +3.7 ps; capture setup +52.4 ps, hold +3.7 ps | met |
| SLVT share | at most 25% of cells | tile 15.1%, top 1.7% | met |
| Hold buffers | under 7% of cell area | tile 4.41%, top 4.06% | met |
| Static drop, functional | 0.8% tile, 1.6% top, at the workload | tile VDD 0.73%, VSS 0.68% at 34.5 mW; top VDD 1.352%, VSS 1.389% at 217.88 mW (sign-off, estimates) | met |
| Static drop, shift | 0.8% tile, 1.6% top | tile VDD 0.31%, VSS 0.24%; top VDD 0.33%, VSS 0.62% (own check, estimate) | met |
| Share of scan flops on one shift edge | at most 35% | 32.5% per tile pair (31,949 of 98,385), 2.6% top | met |
| Chain balance | within 5% at each level | tile 0.08%, top 4.36% (2,457 to 2,569 flops) | met |
| Scan shift through every chain | passes on the finished netlists | every chain, each pair chain through its scan input stage, with the stage's masked bit after a capture | met |
| Starting utilization, tile | 66% of an outline within 5% of 72,490 um² | 73,943 um² outline (goal met); 67.8% at the floorplan with scan flops and taps, 69.5% routed | met |
| Global-route overflow | none | tile one track on each of five gcell edges, top one track beside two tile pins; detailed routing clears all (router DRC 0) | open |
| Router and sign-off DRC | none beyond a stock block's classes | 0 router violations; sign-off DRC passes at both levels | met |
| Mutants | 85% of all, 70% of control | tile 26 of 30 and 16 of 20, top 27 of 30 and 19 of 20 | met |
| Coverage | 90% of lines and branches | tile 99.4% and 98.9%, top 99.1% and 98.3% | met |
| Equivalence of the finished netlists (equivalence checker) | proved | tile proved; top proved in two parts (synthesized against RTL, finished against synthesized), and sign-off's own check of the top passes | met |
| Sign-off | SIGNOFF PASS | tile SIGNOFF PASS; top SIGNOFF PASS | met |
| CI time | 30 minutes | 21.8 minutes (dry run of `.ci/run` from an empty build folder and `HOME` at 04a997d) | met |

## Closed and open

Closed: the specification and interface documents, the reference model,
the RTL, both benches with their mutant and coverage bars, synthesis,
floorplan, power grid, scan insertion and stitching with the top's scan
input stages, placement, clock trees, routing, the ECO on extracted wires
with its touch-up rounds, fill and GDS of both levels at full size, and
the hand-off views (`make handoff`), whose constraints read back into a
clean session with the flow's slack in every mode and corner (`make
check-handoff`, 78 of 78 at 0 ps). Both levels are signed off. The
project's own checks pass on run 014's layouts: floorplan, scan report,
scan shift simulation through every chain of both levels, four-state
reset, flat timing in every mode, cell mix, shift-mode drop and
equivalence. No ECO script or metal patch is set aside: the changes of
run 014 are in the flow's own scripts.

Open, each with its figure and cause in `signoff/pending` where it has a
row:

- The equivalence checker's direct proof of the top's finished netlist
  ends without an answer once scan flops are in (`equiv.vte_top.direct`,
  a `tool:` row, tried again on the netlist of run 014). The two-part
  proof stands in and passes, as does sign-off's own equivalence check
  of the top.
- Global-route overflow: one track at the top, on the M5 gcell edge that
  holds tile 4's `clk` and `wgt_valid` pins (0.288 um apart), and one
  track on each of five gcell edges at the tile. Detailed routing clears
  them with no violation; the fix at the top is to spread those tile pins
  at the tile's next revision (run 008, section 3).
- The register port's acknowledge sample is now cleared at once by a
  core reset, and the handshake's state flops read it at the next edge.
  A core reset that falls within their setup and hold window of the edge
  at which the port acts on the sample can step some of them and not
  others. Sign-off's crossing check takes the clear as a reset crossing;
  no test reaches that window.
- Sign-off's extraction reads the top's stream ends' hold at FF up to
  12 ps below the flow's own (`wgt_tdata[101]`: +9.3 ps in the flow,
  -2.7 ps in sign-off on a development layout, run 014, section 2), since
  it finds the clock string to the lead registers slower at FF. The ECO's
  touch-up keeps 15 ps of hold there on the flow's figures to cover it;
  the cause of the difference between the two extractions is not found.
- The bench items take about 203 s in all at the top and 93 s at the
  tile (run 014, beside the own checks), over sign-off's 40 s advice for gate-level and mutant runs; CI
  still ends within 30 minutes. Eight mutants survive at the tile and four
  at the top, each with a written reason in `signoff/`.
- The activity-rate measurement that chose the power windows has no bound
  of its own (specification, section 9.4).
- Cells per tile and at the top are above the plan's estimates, as
  reported since the first synthesis.

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. It runs the sign-off
command's lock, design, bench, mutant and coverage checks at both levels,
the layout flow at full size through detailed routing, the ECO and fill,
the floorplan, scan and routing checks on the finished layouts, with their
setup and hold in every mode (functional, shift and capture) at both
corners, equivalence of each finished netlist with its RTL, and the early
sign-off of each placed level.

| Command | What it does |
|---|---|
| `make place`, `make route`, `make eco`, `make gds` | the flow of both levels up to that stage |
| `make views` | the abstract, the Liberty and SPEF of each corner, and the GDS of both levels |
| `make handoff` | the hand-off folder `build/handoff`: database, DEF, GDS, LEF, Liberty and SPEF per corner, netlists with and without physical cells, one SDC per mode, and a manifest |
| `make check-handoff` | reads each hand-off SDC back into a clean session and compares its slack with the project's constraints |
| `make checks CHECK_STAGE=finish` | the project's own checks: scan shift, reset, flat timing, cell mix, shift-mode drop, equivalence |
| `make signoff` | both levels' whole sign-off runs, tile first, with the own checks beside them; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` sets its jobs |
| `make signoff-tile`, `make signoff-top` | one level's whole sign-off run |
| `make long-runs` | bench runs too long for the sign-off budget |
| `make activity` | MAC, SRAM and clock-gate rates of the MLP windows of the workload and long runs |
| `make doc-images` | the layout pictures in `doc/images`, drawn from the GDS |

Everything is written under `build/`, which may be a link to a cache
folder. Stages rerun when the content of their inputs changes. The layout
runs at four threads (`THREADS`); another count gives other results.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence run on the tools named in `tools/README.rst`, which gives their
versions and the tool that runs each step. OpenROAD, KLayout and the ASAP7
kit in `$FLOW_HOME/platforms/asap7` are used where they are installed.

## Releases

Release 1.2 (tag `v1.2`, run 014 at commit 04a997d) signs off both
levels: SIGNOFF PASS at the tile and at the top. Release 1.1 (tag `v1.1`,
run 009 at commit 2ab3299) signed off the tile and left the top SIGNOFF
OPEN on the `sdc` check; release 1.0 (tag `v1.0`, run 008 at 2e254a6)
gave the same verdicts. Runs 010 to 013 are not tagged as releases, since
the top is not signed off in any of them. The figures above come from
run 014; the commits after 04a997d change documents and run records.

| Item | Run 014 (commit 04a997d) |
|---|---|
| Tile sign-off | SIGNOFF PASS (28 checks pass); DEF and GDS the same bytes as in release 1.1 |
| Top sign-off | SIGNOFF PASS (29 checks pass) |
| Own checks | all pass |
| Hand-off | every view built; all 78 read-back figures of the handed-off SDCs agree with the flow's, to 0 ps |
| Long runs | 16 of 16 pass |
| CI | `.ci/run` in the release clone from an empty build folder and `HOME`: CI PASS in 1,306 s |

## Documents

- `doc/specification.rst`: the specification and plan
- `doc/interface.rst`: ports, registers and transfer rules
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the table of layout runs, a record of each run that decided
  something, and `signoff.csv`, the figures of the recorded sign-off runs
