# Buttress-CRSIC

Buttress-CRSIC is the time-domain reference-signal interference canceller of an LTE handset modem. It takes four antenna streams from the transceiver-interface PHY on four recovered-clock 8b/10b lanes, deskews them into one 1.0625 GHz core clock, subtracts the regenerated cell-specific reference signals of up to five interfering pilot streams (four in this block), and hands the cleaned 128-bit sample stream to the demodulator FFT. It is one flat ASAP7 block, `crsic`, with nine SRAM macros: four sample buffers, four waveform buffers and one tap store.

![Routed layout](runs/layout.png)

The block is **not signed off**. Run 10 (`runs/r10-eco-patches.rst`) took run 9's routed block through the ECO and final stages of `da2a6c6` and ran `signoff` whole on its final database: SIGNOFF FAIL with 23 checks passed. Setup, the `core_clk` insertion and skew targets, the shift-mode hold on the core-to-ring paths, the port buffers, and now sign-off's routing check, the layout deck and the GDS wires pass. Hold misses by up to 3.7 ps on a few paths, 45 pins exceed the slew limit (test enables of clock gate copies), and utilization is 58.84% against the 58% bound. Every open miss is in `signoff/pending` with its cause. Routing, drc and lvs still read FAIL in run 10, only because the pending list of that run held rows for run 9's misses, which no longer occur. Those rows are now gone.

The build folder behind these figures was made stage by stage: the flow of `76f9d8d` to global route, `0dccaa5` for the detailed route, and `da2a6c6` for the ECO and final stages. Its stage inputs are otherwise those of `da2a6c6`. A `make signoff` on a clean checkout of `da2a6c6` (moved during the run to `241c148`, which changes only documents and the pending list) was under way when this README was written. Up to the final database it matched runs 9 and 10: the same global-route timing report, the same violation counts in every pass of the detailed route, the same 40 flavor swaps in the ECO, and routed and final databases of the same size. Its sign-off had not finished. There is no release.

Two flow changes after `241c148` have not been through a run to GDS. Global route repairs slew to 256 ps, under the library's 320 ps, which brought the test enables of the clock gate copies to 256 ps in the estimate (trial on run 9's tree in `runs/r10-eco-patches.rst`). The ECO's new-cell route, still off, first looks for pins left without an access point.

**RTL freeze**: the RTL is frozen as of `876c9a0` and unchanged since. Synthesis gives 118,328 cells and 16,923.4 um2 of cell area (ABC's buffers removed), the macros take 28,651.9 um2, the core is 321.03 x 255.96 um in a die of 325.35 x 260.28 um (1.25:1), and utilization is 55.85% at the floorplan. From now on an RTL change needs a reason from a report, a review or a failing test. The cell count is far above the plan's 51,000 at every value of `STREAMS`. The block keeps `STREAMS` = 4, because the plan's nine SRAMs, its floorplan and the four-stream workload need it; most of the cells are in the four regenerators (two complex multipliers, a phase multiplier and two sine tables each, about 25,000 cells).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; slack and electrical open; routing, drc and lvs fail only on stale pending rows | run 10, `da2a6c6` |
| Setup at SS, 941.176 ps, 5% OCV, 3% uncertainty | slack at least 0 | met, +6.1 ps (run 8: -31.5 ps) | run 10 sign-off, `da2a6c6` |
| Hold in `func` at SS, TT, FF | slack at least 0 | -3.7, -0.15, -2.2 ps (1, 1 and 4 endpoints) | run 10 sign-off, `da2a6c6` |
| Hold in `shift` | slack at least 0 | -3.7, -0.15, -2.2 ps, the same paths (run 8: -170.8 ps) | run 10 sign-off, `da2a6c6` |
| Slew | at most 320 ps | 45 pins over at SS, worst 359.7 ps (test enables of clock gate copies) | run 10 sign-off, `da2a6c6` |
| Port buffers | one at every digital port | met | run 10 sign-off, `da2a6c6` |
| Clock-domain crossings | every crossing listed and proved by structure | all 9 entries pass | run 10 sign-off, `da2a6c6` |
| Equivalence, RTL against the final netlist | equal | equiv 6 of 6; rtl 7 of 7 items (30 of 54,290 points rest on random runs) | run 10 sign-off, `da2a6c6` |
| Bench runs on RTL | all pass | 20 of 20 items | run 10 sign-off, `da2a6c6` |
| Bench runs on the synthesized and final netlists (gatesim) | all pass from random starts | 24 of 24 | run 10 sign-off, `da2a6c6` |
| Coverage over all runs | 90% of lines and branches | pass (6 of 6 items); exclusions reasoned in `signoff/coverage.toml` | run 10 sign-off, `da2a6c6` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 17 of 20 (survivors 3, 97, 103, 106) | run 10 sign-off, `da2a6c6` |
| Cancel cycles per sample (`sample_cycles`) | at most 34 | 32 | run 10 sign-off, bench `workload`, `da2a6c6` |
| Update cycles (`update_cycles`) | at most 151,500 | 90,936 | run 10 sign-off, bench `workload`, `da2a6c6` |
| `core_clk` insertion at each corner, derated | at most 350 ps | 338.2 ps at SS, 217.0 ps at FF | run 10, `make clock-report`, `da2a6c6` |
| Lane clock insertion | at most 350 ps | 194.8 ps at SS at worst | run 10, `make clock-report`, `da2a6c6` |
| Skew per domain | at most 80 ps | `core_clk` 69.1 ps at SS, 29.5 at FF; lanes 15.2 to 18.5 ps at SS | run 10, `make clock-report`, `da2a6c6` |
| Gray pointer buses at the first synchronizer | spread at most 250 ps, each bit at most 800 ps | worst spread 22.3 ps, worst path 207.0 ps at SS; 10.9 and 99.2 ps at FF | run 10, `make gray-report`, `da2a6c6` |
| Utilization (cells, taps and macros over the core) | 56% | 55.85% at the floorplan, 58.84% in the final database (bound 58%) | run 10, `make check-floorplan-final`, `da2a6c6` |
| SLVT share | at most 35% of cells | 16.1% (22,736 of 140,842) | run 10, `make check-floorplan-final`, `da2a6c6` |
| Floorplan and scan targets | pin sides, keep-outs, macro orientation, chains, layers | 111 of 112 (utilization fails) | run 10, `make check-floorplan-final`, `da2a6c6` |
| Scan shift through every chain | every bit out as shifted in | 8 chains of 2,211 flops, 0 mismatches | run 10, `make scan-check`, `da2a6c6` |
| Control outputs after reset (four-state) | none unknown | pass on the synthesized and final netlists | run 9, `make reset-check`, `4169432`; run 10, `make reset-check-final`, `da2a6c6` |
| Routing | M1 to M7 only, no violation | router: 0 violations, 733,034 um; sign-off's routing check: no miss (run 9: 45,973) | run 9 route, `0dccaa5`; run 10 sign-off, `da2a6c6` |
| DRC, LVS | clean | every rule of the deck and every LVS item passes; 0 wires missing from the GDS | run 10 sign-off, `da2a6c6` |
| IR drop, each rail | at most 3% | pass (2 of 2) | run 10 sign-off, `da2a6c6` |
| Power in the workload run | reported | 89.4 mW | run 10 sign-off, `da2a6c6` |
| Outline | 1.25:1 | 325.35 x 260.28 um die (1.2500) | run 10, `make check-floorplan-final`, `da2a6c6` |
| Cells after synthesis | about 51,000 | 118,328 at `STREAMS` = 4 (sign-off's size check passes) | run 10 sign-off, `da2a6c6` |

The macros have a typical-only Liberty view, which sign-off derates by 10%, so every timing figure on a path into or out of an SRAM is an estimate.

## What the project needs

- `signoff`, the installed sign-off command. It judges the bench, mutants, coverage, equivalence, crossings, timing, layout and decks, and only its SIGNOFF PASS signs the block off. Nothing in this repository copies or wraps its checks.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Icarus Verilog, Verilator, KLayout, Python 3 (standard library only) and GNU make.
- The ASAP7 PDK and its platform in OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). No kit file is copied into the repository.

## How to run

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage, the bench's failure on bad case folders, the flow through placement with the early sign-off and the floorplan check, and the own checks' failures on bad inputs |
| `make signoff` | from a clean checkout to GDS and the hand-off views, the whole `signoff` run and every own check, with their failures on bad inputs; the own checks run beside the sign-off command (about 5 h to the hand-off views on 8 threads, then 1 h 45 min) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages; each reruns only when the content of its inputs changes. `grt` is global route with its repairs, `route` the detailed route. `eco` repairs the routed database by cell flavor (threshold voltage of late clock leaves, of registers at setup misses, of drivers over the slew limit and of cells on hold misses) and applies the swaps to the routed wires as the router left them; the repairs that add cells and route them again are behind `ECO_NEW_CELLS`, which is off |
| `make handoff` | the hand-off views in `build/flow/handoff` (GDS, abstract, netlist, SPEF, a Liberty model and a stand-alone SDC per mode and corner, Gray reports), each read back once by the tool that uses it; `doc/integration.rst` describes them |
| `make scan-check` | shifts zeros, ones and a random pattern through all eight chains of the final netlist |
| `make reset-check`, `make reset-check-final` | four-state reset simulation (Icarus) of the synthesized or final netlist: no control output unknown after reset |
| `make gray-report` | spread and arrival of every Gray pointer bus at its first synchronizer, at SS and FF |
| `make clock-report` | skew and insertion delay of every clock domain, at SS and FF |
| `make check-floorplan`, `make check-floorplan-final` | floorplan, utilization, SLVT and scan targets on the placed or final database |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE`, default `6_final`) |
| `make bench`, `make mutants` | the twelve bench runs, and mutants with coverage, through sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and may be a link to a cache folder.

The own checks stand for what `signoff` does not measure: scan shift, the four-state reset simulation, the Gray-bus report, per-domain skew and insertion delay, utilization and the SLVT share, and the floorplan and scan targets. Each is seen to fail on a bad input in `make ci` or `make signoff`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, the clock-tree specification, budgets, closure steps and throughput derivations.
- `doc/interface.rst`: ports, sample stream, waveform load, register ring and registers, with the outcome wherever requests meet.
- `doc/units.rst`: the unit boundaries inside the block.
- `doc/verification.rst`: the reference model, the case folders, the runs, coverage and mutants.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: the hand-off views and what chip integration needs to place, route, time and test the block.
- `runs/`: the table of runs and a record of each run that decided something.
