# VTE: six-tile token-merging vision transformer encoder

The VTE is the vision transformer encoder of a six-camera edge inference
chip, in ASAP7 for a 1.35 GHz core clock. Six identical tiles each run one
camera's frame through up to 12 INT8 encoder layers (192 channels, three
heads, up to 128 tokens) in lockstep on one broadcast weight stream, and
merge up to 16 tokens a layer by importance-weighted similarity. The tile is
hardened once and placed six times. The top holds the tiles, the weight
broadcast, token and result routing, the register port and test control.

![The top level as routed, from the GDS of run 011 (commit 2c65024, drawn by make doc-images): six tiles in two rows around the bus spine, under the M8 and M9 supply straps](doc/images/vte_top.png)

**Status: tile signed off; top not signed off, failing the static drop
alone in its last whole sign-off run; a fix of that drop passes sign-off's
timing, power and drop checks on a development layout.** Both levels run
from RTL to GDS at full size from a clean checkout, and the benches pass
against the reference model. Release 1.1 left the top open on the `sdc`
check, whose reading was right: the 39 scan inputs of the tile-pair chains
had no register of the top. Each now passes a scan input stage of the top
(commit 540a8c6, run 010). In run 011 (commit 2c65024), with the clock
controller's balance rows spread along the central channel, the tile's
whole sign-off gives SIGNOFF PASS and the top's gives SIGNOFF FAIL on `ir`
alone (1.684% on VDD, 1.762% on VSS against 1.6%): `sdc`, timing in every
mode and corner and every other check pass, and the project's own checks
all pass. Two of the seven rows had been pulled back onto the others at
the controller, since the legalizer keeps cells out of the controller's
group area. Commit 5f60136 lets those rows stand in that area; on its
layout, sign-off's `slack`, `power` and `ir` checks pass (drops 1.418%
and 1.541%, run 011, section 3), but its whole sign-off run has not been
made, so no release 1.2 is tagged yet.

## Targets and results

Every figure below but the CI time comes from run 011: `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8` in a clean clone at commit 2c65024 with an empty build
folder, which laid out both levels from RTL to GDS at four layout threads,
signed off the tile and then the top and ran the project's own checks, then
`make handoff check-handoff` and `make long-runs` in the same clone. The
tile's layout is byte for byte that of releases 1.0 and 1.1. Timing is at
SS, 0.63 V, 100 C with 5% derates and 25 ps of setup uncertainty, hold also
at FF.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function against the reference model | every bench run passes | sign-off bench: tile 6 runs, top 6 runs, on the RTL and in gate-level simulation of the synthesized and finished netlists; 16 long runs (`make long-runs`), with every weight beat written by all six tiles in one cycle, 6 cycles after capture | met |
| Throughput, 64-token 192x64 projection | `proj_cycles x LANES / 16` within 5% of 24,576 | 98,234 cycles at 4 lanes, 24,558 | met |
| Lane count | nearest 44,000 cells per tile, 4 to 16 | 4 (run 001) | met |
| Cells per tile, at the top | about 44,000 and 26,000 | 56,356 and 6,663 synthesized; 71,190 and 11,310 routed | off estimate, reported |
| SRAM macros | 174 | 29 per tile, 174 | met |
| Setup at SS, every mode | no negative slack | tile +2.5 ps; top +3.65 ps (`wgt_tvalid` to the weight ready register) | met |
| Hold at FF, every mode | no negative slack | tile +5.0 ps; top +2.8 ps (`wgt_tvalid` to the weight ready register) | met |
| Scan pin budgets in shift | 1.6 ns, minimum 0, from the mean clock arrival | every chain from its own clock's mean; sign-off `sdc` passes | met |
| Flat timing across both levels | no negative slack | func setup +4.9 ps, hold +1.8 ps; shift and capture met | met |
| SLVT share | at most 25% of cells | tile 15.1%, top 0.1% | met |
| Hold buffers | under 7% of cell area | tile 4.41%, top 3.61% | met |
| Static drop, functional | 0.8% tile, 1.6% top, at the workload | tile VDD 0.73%, VSS 0.68% at 34.5 mW; top VDD 1.684%, VSS 1.762% at 217.4 mW (sign-off, estimates) | tile met, top failed |
| Static drop, shift | 0.8% tile, 1.6% top | tile VDD 0.31%, VSS 0.24%; top VDD 0.38%, VSS 0.62% (own check, estimate) | met |
| Share of scan flops on one shift edge | at most 35% | 32.5% per tile pair (31,949 of 98,385), 2.6% top | met |
| Chain balance | within 5% at each level | tile 0.08%, top 3.19% (2,457 to 2,538 flops) | met |
| Scan shift through every chain | passes on the finished netlists | every chain, each pair chain through its scan input stage, with the stage's masked bit after a capture | met |
| Starting utilization, tile | 66% of an outline within 5% of 72,490 um² | 73,943 um² outline (goal met); 67.8% at the floorplan with scan flops and taps, 69.5% routed | met |
| Global-route overflow | none | tile 4 tracks on 4 single gcell edges, top 1 track beside two tile pins; detailed routing clears all (router DRC 0) | open |
| Router and sign-off DRC | none beyond a stock block's classes | 0 router violations; sign-off DRC passes at both levels | met |
| Mutants | 85% of all, 70% of control | tile 26 of 30 and 16 of 20, top 27 of 30 and 19 of 20 | met |
| Coverage | 90% of lines and branches | tile 99.4% and 98.9%, top 99.1% and 98.3% | met |
| Equivalence of the finished netlists (equivalence checker) | proved | tile proved; top proved in two parts (synthesized against RTL, finished against synthesized) | met |
| Sign-off | SIGNOFF PASS | tile SIGNOFF PASS; top SIGNOFF FAIL, on `ir` alone | tile met, top failed |
| CI time | 30 minutes | 29.4 minutes (dry run of `.ci/run` from an empty build and HOME at 5f60136, on an idle machine; 38 minutes at 2c65024 beside the sign-off run) | met, narrowly |

## Closed and open

Closed: the specification and interface documents, the reference model,
the RTL, both benches with their mutant and coverage bars, synthesis,
floorplan, power grid, scan insertion and stitching with the top's scan
input stages, placement, clock trees, routing, the ECO on extracted wires,
fill and GDS of both levels at full size, and the hand-off views (`make
handoff`), whose constraints read back into a clean session with the
flow's slack in every mode and corner (`make check-handoff`, 78 of 78 at
0 ps). The project's own checks pass on run 011's layouts: floorplan, scan
report, scan shift simulation through every chain of both levels, four-state
reset, flat timing across both levels, cell mix, shift-mode drop and
equivalence. The tile is signed off, and the top's `sdc` check passes.

Open, each with its figure and cause in `signoff/pending`, in run 011 or
below:

- Top, `ir`: 1.684% on VDD and 1.762% on VSS against 1.6% in run 011's
  whole sign-off (commit 2c65024), at the clock controller's balance
  buffers. The fix (commit 5f60136) passes sign-off's slack, power and
  drop checks on a development layout, at 1.418% and 1.541%; the whole
  sign-off of both levels at that commit, and with it release 1.2, is the
  next step (run 011, sections 3 and 5).
- The equivalence checker's direct proof of the top's finished netlist
  ends without an answer once scan flops are in (`equiv.vte_top.direct`,
  a `tool:` row, tried again on the netlists of runs 010 and 011). The
  two-part proof stands in and passes, as does sign-off's own equivalence
  check of the top.
- Global-route overflow: one track at the top, on the M5 gcell edge that
  holds tile 4's `clk` and `wgt_valid` pins (0.288 um apart), and four at
  the tile. Detailed routing clears them with no violation; the fix is to
  spread those tile pins at the tile's next revision (run 008, section 3).
- The bench items took about 195 s in all at the top and 78 s at the tile
  in run 011, beside other work,
  over sign-off's 40 s advice for gate-level and mutant runs; CI still
  ends within 30 minutes. Eight mutants survive at the tile and four at the
  top, each with a written reason in `signoff/`.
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

Release 1.1 (tag `v1.1`, run 009 at commit 2ab3299) signed off the tile
and left the top SIGNOFF OPEN on the `sdc` check; release 1.0 (tag `v1.0`,
run 008 at 2e254a6) gave the same verdicts. Runs 010 (commit 33902a5) and
011 (commit 2c65024) add the top's scan input stages and close `sdc` and
the top's timing with them, but the top fails its static drop, so neither
is tagged as a release. Commit 5f60136 changes the top's clock tree stage
for the drop; the commits after it change only documents and run records.

| Item | Run 011 (2c65024) |
|---|---|
| Tile sign-off | SIGNOFF PASS (28 checks pass); DEF and GDS the same bytes as in release 1.1 |
| Top sign-off | SIGNOFF FAIL on `ir` alone (28 checks pass, `sdc` among them) |
| Own checks | scan shift (both levels), reset, flat timing, cell mix, shift-mode drop and equivalence all pass |
| Hand-off | every view built (30 files); all 78 read-back figures of the handed-off SDCs agree with the flow's, to 0 ps |
| Long runs | 16 of 16 pass |
| Open rows | `equiv.vte_top.direct` (tool); the top's drop and the other items above |

## Documents

- `doc/specification.rst`: the specification and plan
- `doc/interface.rst`: ports, registers and transfer rules
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the table of layout runs, a record of each run that decided
  something, and `signoff.csv`, the figures of the recorded sign-off runs
