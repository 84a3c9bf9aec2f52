# Buttress-CRSIC

Buttress-CRSIC is the time-domain reference-signal interference canceller of an LTE handset modem. It takes four antenna streams from the transceiver-interface PHY on four recovered-clock 8b/10b lanes, deskews them into one 1.0625 GHz core clock, subtracts the regenerated cell-specific reference signals of up to five interfering pilot streams (four in this block), and hands the cleaned 128-bit sample stream to the demodulator FFT. It is one flat ASAP7 block, `crsic`, with nine SRAM macros: four sample buffers, four waveform buffers and one tap store.

![Routed layout](runs/layout.png)

**Release 1.2 is in progress and not signed off.** It carries the tracker change, so that a ring write of `timing`, `integrator` or `frequency` taken during a stream's finishing steps stands (`doc/interface.rst`, Ring writes during an update), and mends four RTL faults: the subframe number after a change of reference lane inside the skew or a K28.3 lost or added on one lane, a word emitted as alignment falls that left uncancelled, a stale estimate at a stream enable, and the far-reset qualifiers of the register ring (`doc/design_review.rst`, rows R2-3 and C1; `doc/verification.rst`, Checks of the RTL mends). All five changes are in the RTL and are laid out together in one new run from synthesis (run 17, `runs/r17-rtl-mends.rst`). The scripts and sign-off configuration of the ECO that made the tracker change on release 1.1's routed database are kept in `eco/`, outside the build and CI, and run at commit `2fba883`. Until release 1.2 lands, release 1.1 (`f1035a3`) below is the signed-off block, and its RTL is no longer the one that `make` builds.

This is **release 1.1**, commit `f1035a3` (tag `v1.1`, where the repository carries tags). Its README, integration notes, `runs/signoff.csv` and picture come from run 15. The block is **signed off**: the `signoff` command gives SIGNOFF PASS and every own check passes, utilization included (57.93% against the 58% bound).

Every figure below is from run 15 (`runs/r13-area-recovery.rst`), `make signoff SIGNOFF_ARGS=--record` on a clean checkout of `69d437d`, on 12 threads (the default). Its build folder started with copies of run 13's results and stamps up to placement: run 13 built those stages in an empty folder from inputs that are the same files in `69d437d`, so the stamps matched and run 15 began at the clock tree. The machine's session ended during run 15's ECO, and the same command, started again, rebuilt the ECO stage from its start and ran on to the end. The commits since `69d437d` change only records, documents, the picture, `runs/signoff.csv` and `signoff/pending`, so no input of a stage differs in this release. The run's `signoff` gave `SIGNOFF PASS crsic: 27 passed` (not applicable: lock, frozen, antenna, rebuilt, levels, faults, record; the lock is N/A because sign-off found no lock to compare beside that checkout, and `signoff lock` in the working tree gives LOCK PASS), and the own checks gave 21 passed, 0 listed as pending, 0 failed. With `signoff/pending` removed, `signoff run signoff/crsic.toml --release` on the same build gave `SIGNOFF PASS crsic: 28 passed` (its record check, which compares the build's figures with `runs/signoff.csv`, passed 18 of 18 items).

**Since release 1.0** the flow shares the clock tree's delay chains at branch inputs, marks the clock trunk's nets as clock nets before the tree's balance, sets its hold margins from the measured error of each stage's estimate, steps placement's repair buffers down a size at global route (clock-network buffers excepted), mends setup by flavor after the ECO's new cells, and writes the hand-off models without counting the output load twice (`runs/r13-area-recovery.rst`, `doc/plan.rst`). Against release 1.0 (run 12), utilization fell from 58.93% to 57.93%, workload power from 89.5 to 79.4 mW (clock 22.8 to 13.2 mW), and `core_clk` skew from 70.1 to 69.6 ps at SS with its latest register 8 ps earlier (330.4 ps against 338.1). Run 13, the first attempt, also reached 57.93% but failed sign-off on setup and the clock report on skew; run 14 was stopped in its detailed route.

**RTL freeze**: the RTL is frozen as of `876c9a0` and unchanged since. Synthesis gives 118,328 cells and 16,923.4 um2 of cell area (ABC's buffers removed), the macros take 28,651.9 um2, the core is 321.03 x 255.96 um in a die of 325.35 x 260.28 um (1.25:1), and utilization is 55.85% at the floorplan. From now on an RTL change needs a reason from a report, a review or a failing test. The cell count is far above the plan's 51,000 at every value of `STREAMS`. The block keeps `STREAMS` = 4, because the plan's nine SRAMs, its floorplan and the four-stream workload need it; most of the cells are in the four regenerators (two complex multipliers, a phase multiplier and two sine tables each, about 25,000 cells).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `make signoff`: SIGNOFF PASS, 27 checks passed, 7 not applicable; `signoff run --release` on the same build, with no pending list: SIGNOFF PASS, 28 passed (record check 18 of 18) | run 15, `69d437d` |
| Setup at SS, 941.176 ps, 5% OCV, 3% uncertainty | slack at least 0 | met, +5.78 ps at `smp_data[6]_reg` (TT +153.9, FF +223.9) | run 15 sign-off, `69d437d` |
| Hold in `func` at SS, TT, FF | slack at least 0 | met: +17.98, +10.42, +3.75 ps; the FF figure is the input path from `ring_in_data[6]` | run 15 sign-off, `69d437d` |
| Hold in `shift` | slack at least 0 | met: +17.98, +10.42, +5.29 ps at SS, TT, FF | run 15 sign-off, `69d437d` |
| Slew | at most 320 ps | met (electrical, 13 of 13 items) | run 15 sign-off, `69d437d` |
| Port buffers | one at every digital port | met | run 15 sign-off, `69d437d` |
| Clock-domain crossings | every crossing listed and proved by structure | all 9 entries pass | run 15 sign-off, `69d437d` |
| Equivalence, RTL against the final netlist | equal | equiv 6 of 6; rtl 7 of 7 items. Both compare with `scan_en` = 0 only and leave the `scan_out` ports out (the scan check covers shift); `rtl` is not a full proof, since 30 of its 54,290 compare points (the rotator's `phase_index` bits of stream 1) rest on 20,000 random cycles | run 15 sign-off, `69d437d` |
| Bench runs on RTL | all pass | 20 of 20 items | run 15 sign-off, `69d437d` |
| Bench runs on the synthesized and final netlists (gatesim) | all pass from random starts | 24 of 24 | run 15 sign-off, `69d437d` |
| Coverage over all runs | 90% of lines and branches | 99.8% of lines, 99.6% of branches (6 of 6 items); exclusions reasoned in `signoff/coverage.toml` | run 15 sign-off, `69d437d` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 17 of 20 (survivors 3, 97, 103, 106) | run 15 sign-off, `69d437d` |
| Cancel cycles per sample (`sample_cycles`) | at most 34 | 32 | run 15 sign-off, bench `workload`, `69d437d` |
| Update cycles (`update_cycles`) | at most 151,500 | 90,936 | run 15 sign-off, bench `workload`, `69d437d` |
| `core_clk` insertion at each corner, derated | at most 350 ps | 330.4 ps at SS, 219.3 ps at FF | run 15, `make clock-report`, `69d437d` |
| Lane clock insertion | at most 350 ps | 195.2 ps at SS at worst | run 15, `make clock-report`, `69d437d` |
| Skew per domain | at most 80 ps | `core_clk` 69.6 ps at SS, 40.1 at FF; lanes 15.1 to 17.3 ps at SS. Sign-off's `clock_skew_ns` of 90.1 ps is `core_clk` in shift mode, where the lane and ring registers hang on it behind the muxes; in `func` the same measure gives 74.2 ps (`doc/plan.rst`, clock tree; `doc/integration.rst`, Clocks) | run 15, `make clock-report`, `69d437d` |
| Gray pointer buses at the first synchronizer | spread at most 250 ps, each bit at most 800 ps | worst spread 25.0 ps, worst path 165.3 ps at SS; 12.2 and 81.0 ps at FF | run 15, `make gray-report`, `69d437d` |
| Utilization (cells, taps and macros over the core) | 56% | 55.85% at the floorplan, 57.93% in the final database (bound 58%); release 1.0: 58.93% | run 15, `make check-floorplan-final`, `69d437d` |
| SLVT share | at most 35% of cells | 16.7% (22,663 of 136,068) | run 15, `make check-floorplan-final`, `69d437d` |
| Floorplan and scan targets | pin sides, keep-outs, macro orientation, chains, layers | 112 of 112 | run 15, `make check-floorplan-final`, `69d437d` |
| Scan shift through every chain | every bit out as shifted in | 8 chains of 2,211 flops, 0 mismatches | run 15, `make scan-check`, `69d437d` |
| Control outputs after reset (four-state) | none unknown | pass on the synthesized and final netlists | run 15, `make reset-check`, `make reset-check-final`, `69d437d` |
| Routing | M1 to M7 only, no violation | router: 0 violations, 727,013 um; sign-off's routing check: 5 of 5 items | run 15, `69d437d` |
| DRC, LVS | clean | every rule of the deck and every LVS item passes. The deck ran on 179 of the die's 891 windows, and its 73,944 markers in 17 rules that stock blocks also break are not judged; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted; the SRAMs are black boxes | run 15 sign-off, `69d437d` |
| IR drop, each rail | at most 3% | pass, 2.17% at the worse rail (`VDD`, 15.2 mV) | run 15 sign-off, `69d437d` |
| Power in the workload run | reported | 79.4 mW, clock 13.2 mW (release 1.0: 89.5 mW, clock 22.8 mW) | run 15 sign-off, `69d437d` |
| Outline | 1.25:1 | 325.35 x 260.28 um die (1.2500) | run 15, `make check-floorplan-final`, `69d437d` |
| Cells after synthesis | about 51,000 | 118,328 at `STREAMS` = 4 (sign-off's size check passes) | run 15 sign-off, `69d437d` |

The macros have a typical-only Liberty view, which sign-off derates by 10%, so every timing figure on a path into or out of an SRAM is an estimate.

## What the project needs

- `signoff`, the installed sign-off command. It judges the bench, mutants, coverage, equivalence, crossings, timing, layout and decks, and only its SIGNOFF PASS signs the block off. Nothing in this repository copies or wraps its checks.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, ABC, Icarus Verilog, Verilator, KLayout, Python 3 (standard library only), GNU make and GNU time (`/usr/bin/time`, which records each stage's time and peak memory).
- The ASAP7 PDK and its platform in OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). No kit file is copied into the repository.

## How to run

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench copy, sign-off lock, design, bench, mutants and coverage, the bench's failure on bad case folders, the copy's case folders against the model, the tracker bench (and its failure on release 1.1's tracker), the two unit benches, the flow through placement with the early sign-off and the floorplan check, and the own checks' failures on bad inputs |
| `make signoff` | from a clean checkout: the testbench copy, the flow to GDS, the hand-off views and the area breakdown, the tracker bench and unit benches, then `signoff` with every own check on the final database beside it (and their failures on bad inputs). It runs on 12 threads, the default (`NUM_CORES`), with which every released figure was made; the detailed route depends on the thread count. Every stage is skipped when the content of its inputs is unchanged, so a stopped run resumes at the stage it was in. Each stage appends its time and peak memory to `build/flow/logs/times.txt` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages; each reruns only when the content of its inputs changes. `grt` is global route with its repairs, `route` the detailed route. `eco` repairs the routed database by cell flavor (threshold voltage of late clock leaves, of registers at setup misses, of drivers over the slew limit and of cells on hold misses) and applies the swaps to the routed wires as the router left them; then adds the shift-mode hold buffers that a session of its own finds at FF, and the slew and hold buffers that flavors cannot give, and routes their nets again (`ECO_NEW_CELLS`), with up to three attempts where the router stops at a pin without an access point. Last, a session of its own times the ECO database on the ECO's extraction and gives SLVT to the slowest cells of any path still short of 5 ps of setup |
| `make source` | the testbench copy in `build/source`: the locked testbench and case folders with the test patches of `tests/patches/` applied; sign-off and the unit benches read it |
| `make tracker-bench`, `tracker-bench-base` | the tracker bench: ring writes of `timing`, `integrator` and `frequency` aimed at every count of the finishing steps; passes on the tracker, and the second target passes only where the bench reports failed cases on release 1.1's tracker (`eco/tracker.patch` taken back out of a copy) |
| `make unit-frontend`, `unit-ring-reset` | the lane side alone over outages that span markers, with the subframe number checked on every word (two skew scenarios, about 2 minutes), and the register-ring node with the register file under ring and core resets at every quarter cycle of an access |
| `make handoff` | the hand-off views in `build/flow/handoff` (GDS, abstract, netlist, SPEF, a Liberty model and a stand-alone SDC per mode and corner, Gray reports), each read back once by the tool that uses it; `doc/integration.rst` describes them |
| `make scan-check` | shifts zeros, ones and a random pattern through all eight chains of the final netlist |
| `make reset-check`, `make reset-check-final` | four-state reset simulation (Icarus) of the synthesized or final netlist: no control output unknown after reset |
| `make gray-report` | spread and arrival of every Gray pointer bus at its first synchronizer, at SS and FF |
| `make clock-report` | skew and insertion delay of every clock domain, at SS and FF |
| `make check-floorplan`, `make check-floorplan-final` | floorplan, utilization, SLVT and scan targets on the placed or final database |
| `make picture` | the layout picture of a stage (`PICTURE_STAGE`, default `6_final`) |
| `make bench`, `make mutants` | the twelve bench runs, and mutants with coverage, through sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make cases-check-copy` | the testbench copy's case folders against the model (`make_cases.py --eco`) |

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
