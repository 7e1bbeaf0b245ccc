# VTE: six-tile token-merging vision transformer encoder

The VTE is the vision transformer encoder of a six-camera edge inference
chip, in ASAP7 for a 1.35 GHz core clock. Six identical tiles each run one
camera's frame through up to 12 INT8 encoder layers (192 channels, three
heads, up to 128 tokens) in lockstep on one broadcast weight stream, and
merge up to 16 tokens a layer by importance-weighted similarity. The tile is
hardened once and placed six times. The top holds the tiles, the weight
broadcast, token and result routing, the register port and test control.

![The top level as routed, from the GDS of run 012 (commit c2f5447, drawn by make doc-images): six tiles in two rows around the bus spine, under the M8 and M9 supply straps](doc/images/vte_top.png)

**Status: tile signed off; top not signed off.** Both levels run from
RTL to GDS at full size from a clean checkout, and the benches pass
against the reference model. Run 012 (commit c2f5447) mends the register
port's `reg_rdata` at a core reset, bounds `rst_n` to the stream
handshakes at one core period and meets that bound with repeated reset
wires, and adds coverage and test-mode timing to CI. Its layout of the top
misses setup at SS on the stream ports' capture registers by 17.6 ps (the
flow's figure), and its hold buffers are 7.47% of the top's cell area
against under 7%; both are listed in `signoff/pending` with their causes.
In run 012's whole sign-off the tile gives SIGNOFF PASS, and the top
gives SIGNOFF FAIL: besides the stream ports, the reset strings' nets
took their inverters' names, which sign-off's netlist reader and
extraction refused, and the strings' script takes three ports' buffers
out. Commit d874d8b names the nets apart without moving the layout; on
it, sign-off's checks that had failed on the names pass, the static drop
among them (1.336% and 1.333% against 1.6%), and the port buffers and the
stream ports' timing stay open.

## Targets and results

Every figure below but the CI time comes from run 012: `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` in the clean clone at commit
c2f5447 in which `.ci/run` had laid out both levels from RTL to GDS at
four layout threads from an empty build folder, then `make handoff
check-handoff`, `make long-runs`, `make scan-report` and `make doc-images`
in the same clone. The tile's layout is byte for byte that of releases 1.0
and 1.1. Timing is at SS, 0.63 V, 100 C with 5% derates and 25 ps of setup
uncertainty, hold also at FF.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function against the reference model | every bench run passes | sign-off bench: tile 6 runs, top 7 runs, on the RTL and in gate-level simulation of the synthesized and finished netlists; 16 long runs (`make long-runs`), with every weight beat written by all six tiles in one cycle, 6 cycles after capture | met |
| Throughput, 64-token 192x64 projection | `proj_cycles x LANES / 16` within 5% of 24,576 | 98,234 cycles at 4 lanes, 24,558 (tile); top 98,245, 24,561 | met |
| Lane count | nearest 44,000 cells per tile, 4 to 16 | 4 (run 001) | met |
| Cells per tile, at the top | about 44,000 and 26,000 | 56,356 and 6,829 synthesized; 71,190 and 12,752 routed | off estimate, reported |
| SRAM macros | 174 | 29 per tile, 174 | met |
| Setup at SS, every mode | no negative slack | tile +2.5 ps; top -7.73 ps in sign-off (`wgt_tdata[111]` into its bus register, 3 of 6,025 ends, listed); the flow's finish stage reads -17.6 ps at `wgt_tdata[111]`, flat timing -17.7 ps | tile met, top missed |
| Hold at FF, every mode | no negative slack | tile +5.0 ps; top -0.79 ps in sign-off (`wgt_tdata[30]` into its bus register, one end, listed) | tile met, top missed |
| Reset to the stream handshakes | one core period, partners' budgets included | `wgt_tready` +50.4 ps, `tok_tready` +120.1 ps, `res_tvalid` +161.1 ps at the flow's finish stage; flat timing +49.8 ps | met |
| Scan pin budgets in shift | 1.6 ns, minimum 0, from the mean clock arrival | every chain from its own clock's mean; sign-off `sdc` passes | met |
| Flat timing across both levels | no negative slack | func setup -17.7 ps (listed), hold +3.7 ps; shift setup +244.1 ps, hold +6.8 ps; capture setup +43.8 ps, hold +6.8 ps | func setup missed |
| SLVT share | at most 25% of cells | tile 15.1%, top 1.6% | met |
| Hold buffers | under 7% of cell area | tile 4.41%, top 7.47% | tile met, top missed |
| Static drop, functional | 0.8% tile, 1.6% top, at the workload | tile VDD 0.73%, VSS 0.68% at 34.5 mW; top VDD 1.336%, VSS 1.333% at 218.2 mW, from a sign-off run of ten checks on the layout of d874d8b, which is run 012's but for the reset strings' net names (sign-off, estimates) | met |
| Static drop, shift | 0.8% tile, 1.6% top | tile VDD 0.31%, VSS 0.24%; top VDD 0.41%, VSS 0.62% (own check, estimate) | met |
| Share of scan flops on one shift edge | at most 35% | 32.5% per tile pair (31,949 of 98,385), 2.6% top | met |
| Chain balance | within 5% at each level | tile 0.08%, top 4.40% (2,457 to 2,570 flops) | met |
| Scan shift through every chain | passes on the finished netlists | every chain, each pair chain through its scan input stage, with the stage's masked bit after a capture | met |
| Starting utilization, tile | 66% of an outline within 5% of 72,490 um² | 73,943 um² outline (goal met); 67.8% at the floorplan with scan flops and taps, 69.5% routed | met |
| Global-route overflow | none | tile one track on each of five gcell edges, top one track beside two tile pins; detailed routing clears all (router DRC 0) | open |
| Router and sign-off DRC | none beyond a stock block's classes | 0 router violations; sign-off DRC passes at both levels | met |
| Mutants | 85% of all, 70% of control | tile 26 of 30 and 16 of 20, top 27 of 30 and 19 of 20 | met |
| Coverage | 90% of lines and branches | tile 99.4% and 98.9%, top 99.1% and 98.3% | met |
| Equivalence of the finished netlists (equivalence checker) | proved | tile proved; top proved in two parts (synthesized against RTL, finished against synthesized); sign-off's own check of the top passes on the layout of d874d8b, having failed to read run 012's layout netlist | met |
| Sign-off | SIGNOFF PASS | tile SIGNOFF PASS; top SIGNOFF FAIL (19 checks pass in run 012; of the rest, all but `electrical` and `slack` pass on the layout of d874d8b) | tile met, top failed |
| CI time | 30 minutes | 26.4 minutes (dry run of `.ci/run` from an empty build folder and `HOME` at c2f5447, on an otherwise idle machine) | met |

## Closed and open

Closed: the specification and interface documents, the reference model,
the RTL, both benches with their mutant and coverage bars, synthesis,
floorplan, power grid, scan insertion and stitching with the top's scan
input stages, placement, clock trees, routing, the ECO on extracted wires,
fill and GDS of both levels at full size, and the hand-off views (`make
handoff`), whose constraints read back into a clean session with the
flow's slack in every mode and corner (`make check-handoff`, 78 of 78 at
0 ps). The tile is signed off. On run 012's layouts the project's own
checks pass but for the two listed below: floorplan, scan report, scan
shift simulation through every chain of both levels, four-state reset,
flat timing in shift and capture and hold in every mode, the tile's cell
mix, shift-mode drop and equivalence.

Open, each with its figure and cause in `signoff/pending`:

- Top, setup at SS on the stream ports' capture registers: -17.6 ps at
  the flow's finish stage and -17.7 ps in flat timing (`wgt_tdata[111]`
  into its bus register, about ten other bits near -6 ps). Three layouts
  missed it: the plain flow by up to 63 ps, lead feeds with a faster
  window balance by 17.6 ps, and a second ECO round, left out of the flow
  since its 270 s would take CI past 30 minutes, by 10.3 ps (run 012,
  section 2). Sign-off reads -7.73 ps of setup and -0.79 ps of hold at
  FF there.
- Top, hold buffers: 7.47% of the cell area against under 7%, from the
  ECO's hold repair ahead of the window balance; the same placement's ECO
  without it gave 4.11% (run 012, section 2). The cell mix check fails.
- Top, port buffers: the reset strings' script takes the buffers of
  `wgt_tready`, `tok_tready` and `res_tvalid` out, so that the gates
  drive the pins, and sign-off's electrical check fails on it. A layout
  that keeps them beside the gates missed setup by 18.4 ps and hold at FF
  by 5.6 ps at the finish stage, so the fix is not in the flow yet (run
  012, section 3).
- The equivalence checker's direct proof of the top's finished netlist
  ends without an answer once scan flops are in (`equiv.vte_top.direct`,
  a `tool:` row, tried again on the netlist of run 012). The two-part
  proof stands in and passes, as does sign-off's own equivalence check
  of the top.
- Global-route overflow: one track at the top, on the M5 gcell edge that
  holds tile 4's `clk` and `wgt_valid` pins (0.288 um apart), and one
  track on each of five gcell edges at the tile. Detailed routing clears
  them with no violation; the fix at the top is to spread those tile pins
  at the tile's next revision (run 008, section 3).
- The bench items take about 141 s in all at the top and 45 s at the
  tile, over sign-off's 40 s advice for gate-level and mutant runs; CI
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

Release 1.1 (tag `v1.1`, run 009 at commit 2ab3299) signed off the tile
and left the top SIGNOFF OPEN on the `sdc` check; release 1.0 (tag `v1.0`,
run 008 at 2e254a6) gave the same verdicts. Runs 010 to 012 are not tagged
as releases, since the top is not signed off in any of them. The figures
above come from run 012 at commit c2f5447, but for the top's drop and the
checks named as run on d874d8b. After c2f5447, d874d8b renames the reset
strings' nets, 01af824 updates the crossing list, and the other commits
change documents, run records and the open list.

| Item | Run 012 (c2f5447) |
|---|---|
| Tile sign-off | SIGNOFF PASS (28 checks pass); DEF and GDS the same bytes as in release 1.1 |
| Top sign-off | SIGNOFF FAIL: 19 checks pass (`sdc`, `drc`, `lvs`, `clocks` and `routing` among them); `parasitics` and the checks that read the layout netlist fail on the reset strings' names, `electrical` on the three ports' buffers, and `ir` and `slack` stand open. On the layout of d874d8b, the same but for those names, `parasitics`, `gatesim`, `equiv`, `rtl`, `structure`, `crossings` (with the response registers in its list), `power` and `ir` pass |
| Own checks | all pass but the top's cell mix (hold buffers 7.47%); flat timing's func setup (-17.7 ps) stands open under its row |
| Hand-off | every view built (30 files); all 78 read-back figures of the handed-off SDCs agree with the flow's, to 0 ps |
| Long runs | 16 of 16 pass |
| CI | `.ci/run` in the release clone from an empty build folder and `HOME`: CI PASS in 1,581 s |

## Documents

- `doc/specification.rst`: the specification and plan
- `doc/interface.rst`: ports, registers and transfer rules
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the table of layout runs, a record of each run that decided
  something, and `signoff.csv`, the figures of the recorded sign-off runs
