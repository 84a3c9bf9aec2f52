# Buttress-CRSIC

Buttress-CRSIC is the time-domain reference-signal interference canceller of an LTE handset modem. It takes four antenna streams from the transceiver-interface PHY on four recovered-clock 8b/10b lanes, deskews them into one 1.0625 GHz core clock, subtracts the regenerated cell-specific reference signals of up to five interfering pilot streams (four in this block), and hands the cleaned 128-bit sample stream to the demodulator FFT. It is one flat ASAP7 block, `crsic`, with nine SRAM macros: four sample buffers, four waveform buffers and one tap store.

![Routed layout](runs/layout.png)

This is **release 1.0**, commit `849ca52`, whose README, integration notes, `runs/signoff.csv` and picture come from run 12. The block is **not signed off**: the `signoff` command passes, but utilization, one of the project's own floorplan targets, misses its bound and stays in `signoff/pending`.

Every figure below is from run 12 (`runs/r12-shift-hold-eco.rst`), a `make signoff` on a clean checkout, on 12 threads, with every stage built from the inputs of `64fc82a` (the checkout was moved from `1335c4b` to `64fc82a` before the ECO stage, the first that those commits change). The run's `signoff` gave SIGNOFF FAIL with 26 checks passed: its one failure was the pending row of run 11's shift-mode hold miss, under which nothing failed any more. With that row removed (`c50fb25`), `signoff run signoff/crsic.toml --release` on the same build gave SIGNOFF PASS with 28 checks passed. Utilization is 58.93% against the 58% bound.

**Since release 1.0** the flow on `main` shares the clock tree's delay chains at branch inputs, sets its hold margins from the measured error of each stage's estimate, steps placement's repair buffers down a size at global route (clock-network buffers excepted), mends setup by flavor after the ECO's new cells, marks the clock trunk's nets as clock nets before the tree's balance, and writes the hand-off models without counting the output load twice (`runs/r13-area-recovery.rst`). Run 13, a clean `make signoff` of that flow before the last three changes, ended at 57.93% utilization, inside the 58% bound, with 79.4 mW of workload power (clock 13.2 mW), but sign-off failed on setup (-14.6 ps at `smp_data[6]`, after the ECO's repeater) and the clock report on `core_clk` skew (86.0 ps: the tree was balanced on an estimate that timed its trunk's repeater nets as signal wires). Run 15 of `69d437d` was in its ECO stage when this README was written, with 46.7 ps of `core_clk` skew in the clock report at global route (run 13: 60.7 ps), and none of the figures of runs 13 to 15 are in the table below, which stays release 1.0's.

**RTL freeze**: the RTL is frozen as of `876c9a0` and unchanged since. Synthesis gives 118,328 cells and 16,923.4 um2 of cell area (ABC's buffers removed), the macros take 28,651.9 um2, the core is 321.03 x 255.96 um in a die of 325.35 x 260.28 um (1.25:1), and utilization is 55.85% at the floorplan. From now on an RTL change needs a reason from a report, a review or a failing test. The cell count is far above the plan's 51,000 at every value of `STREAMS`. The block keeps `STREAMS` = 4, because the plan's nine SRAMs, its floorplan and the four-stream workload need it; most of the cells are in the four regenerators (two complex multipliers, a phase multiplier and two sine tables each, about 25,000 cells).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `make signoff`: SIGNOFF FAIL, 26 checks passed, the one failure being a pending row under which nothing failed; `signoff run --release` after the row was removed: SIGNOFF PASS, 28 checks passed | run 12, `64fc82a` |
| Setup at SS, 941.176 ps, 5% OCV, 3% uncertainty | slack at least 0 | met, +6.07 ps | run 12 sign-off, `64fc82a` |
| Hold in `func` at SS, TT, FF | slack at least 0 | met: +14.9, +12.2, +5.2 ps | run 12 sign-off, `64fc82a` |
| Hold in `shift` | slack at least 0 | met: +15.3, +12.2, +5.43 ps at SS, TT, FF (run 11: -0.01 ps at FF) | run 12 sign-off, `64fc82a` |
| Slew | at most 320 ps | met | run 12 sign-off, `64fc82a` |
| Port buffers | one at every digital port | met | run 12 sign-off, `64fc82a` |
| Clock-domain crossings | every crossing listed and proved by structure | all 9 entries pass | run 12 sign-off, `64fc82a` |
| Equivalence, RTL against the final netlist | equal | equiv 6 of 6; rtl 7 of 7 items. Both compare with `scan_en` = 0 only and leave the `scan_out` ports out (the scan check covers shift); `rtl` is not a full proof, since 30 of its 54,290 compare points (the rotator's `phase_index` bits of stream 1) rest on 20,000 random cycles | run 12 sign-off, `64fc82a` |
| Bench runs on RTL | all pass | 20 of 20 items | run 12 sign-off, `64fc82a` |
| Bench runs on the synthesized and final netlists (gatesim) | all pass from random starts | 24 of 24 | run 12 sign-off, `64fc82a` |
| Coverage over all runs | 90% of lines and branches | 99.8% of lines, 99.6% of branches (6 of 6 items); exclusions reasoned in `signoff/coverage.toml` | run 12 sign-off, `64fc82a` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 17 of 20 (survivors 3, 97, 103, 106) | run 12 sign-off, `64fc82a` |
| Cancel cycles per sample (`sample_cycles`) | at most 34 | 32 | run 12 sign-off, bench `workload`, `64fc82a` |
| Update cycles (`update_cycles`) | at most 151,500 | 90,936 | run 12 sign-off, bench `workload`, `64fc82a` |
| `core_clk` insertion at each corner, derated | at most 350 ps | 338.1 ps at SS, 216.1 ps at FF | run 12, `make clock-report`, `64fc82a` |
| Lane clock insertion | at most 350 ps | 195.0 ps at SS at worst | run 12, `make clock-report`, `64fc82a` |
| Skew per domain | at most 80 ps | `core_clk` 70.1 ps at SS, 28.7 at FF; lanes 15.1 to 18.4 ps at SS. Sign-off's `clock_skew_ns` of 86.0 ps is `core_clk` in shift mode, where the lane and ring registers hang on it behind the muxes (`doc/plan.rst`, clock tree) | run 12, `make clock-report`, `64fc82a` |
| Gray pointer buses at the first synchronizer | spread at most 250 ps, each bit at most 800 ps | worst spread 23.3 ps, worst path 207.6 ps at SS; 10.9 and 99.4 ps at FF | run 12, `make gray-report`, `64fc82a` |
| Utilization (cells, taps and macros over the core) | 56% | 55.85% at the floorplan, 58.93% in the final database (bound 58%); missed in runs 8, 9, 11 and 12 and by a tree-stage trial, listed in `signoff/pending` | run 12, `make check-floorplan-final`, `64fc82a` |
| SLVT share | at most 35% of cells | 16.1% (22,705 of 141,363) | run 12, `make check-floorplan-final`, `64fc82a` |
| Floorplan and scan targets | pin sides, keep-outs, macro orientation, chains, layers | 111 of 112 (utilization fails) | run 12, `make check-floorplan-final`, `64fc82a` |
| Scan shift through every chain | every bit out as shifted in | 8 chains of 2,211 flops, 0 mismatches | run 12, `make scan-check`, `64fc82a` |
| Control outputs after reset (four-state) | none unknown | pass on the synthesized and final netlists | run 12, `make reset-check`, `make reset-check-final`, `64fc82a` |
| Routing | M1 to M7 only, no violation | router: 0 violations, 732,767 um; sign-off's routing check: no miss | run 12, `64fc82a` |
| DRC, LVS | clean | every rule of the deck and every LVS item passes. The deck ran on 179 of the die's 891 windows, and its 74,105 markers in 18 rules that stock blocks also break are not judged; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted; the SRAMs are black boxes | run 12 sign-off, `64fc82a` |
| IR drop, each rail | at most 3% | pass, 2.21% at the worse rail | run 12 sign-off, `64fc82a` |
| Power in the workload run | reported | 89.5 mW | run 12 sign-off, `64fc82a` |
| Outline | 1.25:1 | 325.35 x 260.28 um die (1.2500) | run 12, `make check-floorplan-final`, `64fc82a` |
| Cells after synthesis | about 51,000 | 118,328 at `STREAMS` = 4 (sign-off's size check passes) | run 12 sign-off, `64fc82a` |

The macros have a typical-only Liberty view, which sign-off derates by 10%, so every timing figure on a path into or out of an SRAM is an estimate.

## What the project needs

- `signoff`, the installed sign-off command. It judges the bench, mutants, coverage, equivalence, crossings, timing, layout and decks, and only its SIGNOFF PASS signs the block off. Nothing in this repository copies or wraps its checks.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Icarus Verilog, Verilator, KLayout, Python 3 (standard library only) and GNU make.
- The ASAP7 PDK and its platform in OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). No kit file is copied into the repository.

## How to run

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, mutants and coverage, the bench's failure on bad case folders, the flow through placement with the early sign-off and the floorplan check, and the own checks' failures on bad inputs |
| `make signoff` | from a clean checkout to GDS and the hand-off views, the whole `signoff` run and every own check, with their failures on bad inputs; the own checks run beside the sign-off command. It takes about 3.5 hours on 12 threads, the default (`NUM_CORES`), with which every released figure was made; the detailed route depends on the thread count |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages; each reruns only when the content of its inputs changes. `grt` is global route with its repairs, `route` the detailed route. `eco` repairs the routed database by cell flavor (threshold voltage of late clock leaves, of registers at setup misses, of drivers over the slew limit and of cells on hold misses) and applies the swaps to the routed wires as the router left them; then adds the shift-mode hold buffers that a session of its own finds at FF, and the slew and hold buffers that flavors cannot give, and routes their nets again (`ECO_NEW_CELLS`), with up to three attempts where the router stops at a pin without an access point. Last, a session of its own times the ECO database on the ECO's extraction and gives SLVT to the slowest cells of any path still short of 5 ps of setup |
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
