# Buttress-CRSIC

Buttress-CRSIC is the time-domain reference-signal interference canceller of an LTE handset modem. It takes four antenna streams from the transceiver-interface PHY on four recovered-clock 8b/10b lanes, deskews them into one 1.0625 GHz core clock, subtracts the regenerated cell-specific reference signals of up to five interfering pilot streams (four in this block), and hands the cleaned 128-bit sample stream to the demodulator FFT. It is one flat ASAP7 block, `crsic`, with nine SRAM macros: four sample buffers, four waveform buffers and one tap store.

![Routed layout](runs/layout.png)

This is **release 1.2**, laid out in run 17. It carries the tracker change, so that a ring write of `timing`, `integrator` or `frequency` taken during a stream's finishing steps stands (`doc/interface.rst`, Ring writes during an update), and mends four RTL faults: the subframe number after a change of reference lane inside the skew or a K28.3 lost or added on one lane, a word emitted as alignment falls that left uncancelled, a stale estimate at a stream enable, and the far-reset qualifiers of the register ring (`doc/design_review.rst`, rows R2-3 and C1; `doc/verification.rst`, Checks of the RTL mends). All five changes are in the RTL and were laid out together from synthesis, with release 1.1's flow, settings and outline. The block is **not yet signed off**, because `make signoff` has not run from a clean checkout: on run 17's final database the `signoff` command gives `SIGNOFF PASS crsic: 27 passed` (not applicable: lock, frozen, antenna, rebuilt, levels, faults, record), and every own check that `make signoff` runs passes, as the steps listed below ran. The first hand-off read-back failed on `ring_rst_n`, a reset port that the read-back could not compare in functional mode; the read-back was corrected at `27d92d6` and then passed (`runs/r17-rtl-mends.rst`). The scripts and sign-off configuration of the ECO that made the tracker change on release 1.1's routed database are kept in `eco/`, outside the build and CI, and run at commit `2fba883`.

Every figure below is from run 17 (`runs/r17-rtl-mends.rst`), on 12 threads (the default) in a checkout and build folder of its own. `make finish` built every stage from an empty folder with the stage inputs of `1491aa9`, which are those of this release except the ECO's last session. That session, the final database and the GDS ran again at `d0df693` with its new hold pass, after a first sign-off had read -1.6 ps of hold at FF. `make signoff` was stopped during its first sign-off, so its steps then ran as separate commands at `d0df693`: `signoff run signoff/crsic.toml --record`, and beside it the hand-off views, the area breakdown, the unit benches and the own checks. The hand-off read-back ran again at `27d92d6`, whose only change is that read-back. The stages took 2 h 36 min to the GDS at a peak of 48.4 GB in the ECO's route, which needed one attempt; sign-off took 49 min beside the own checks.

**RTL freeze**: the RTL was frozen as of `876c9a0`. It has since changed for the tracker change and the four mends, each with a failing check behind it. Synthesis gives 118,735 cells and 16,942.3 um2 of cell area (ABC's buffers removed; release 1.1: 118,328 and 16,923.4 um2), the macros take 28,651.9 um2, the core is 321.03 x 255.96 um in a die of 325.35 x 260.28 um (1.25:1), and utilization is 55.88% at the floorplan. The cell count is far above the plan's 51,000 at every value of `STREAMS`. The block keeps `STREAMS` = 4, because the plan's nine SRAMs, its floorplan and the four-stream workload need it; most of the cells are in the four regenerators (two complex multipliers, a phase multiplier and two sine tables each, about 25,000 cells).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not yet signed off, since `make signoff` has not run from a clean checkout; on run 17's final database SIGNOFF PASS, 27 checks passed, 7 not applicable; the crossing check's reset entry now names only the reset synchronizers whose domains the reset clears | run 17 sign-off, `d0df693` |
| Setup at SS, 941.176 ps, 5% OCV, 3% uncertainty | slack at least 0 | met, +6.54 ps at `gen_stream[0].u_regenerator.real_cross[0][21]_reg` (TT +170.3, FF +236.1) | run 17 sign-off, `d0df693` |
| Hold in `func` at SS, TT, FF | slack at least 0 | met: +10.87, +9.60, +5.50 ps | run 17 sign-off, `d0df693` |
| Hold in `shift` | slack at least 0 | met: +12.22, +8.70, +5.21 ps at SS, TT, FF; removal of `ring_rst_n` at its synchronizer +1.07 ps at SS | run 17 sign-off, `d0df693` |
| Slew | at most 320 ps | met, 279 ps at worst (electrical, 13 of 13 items) | run 17 sign-off, `d0df693` |
| Port buffers | one at every digital port | met | run 17 sign-off, `d0df693` |
| Clock-domain crossings | every crossing listed and proved by structure | all 11 entries pass (the two far-reset synchronizers are entries of their own) | run 17 sign-off, `d0df693` |
| Equivalence, RTL against the final netlist | equal | equiv 6 of 6; rtl 7 of 7 items. Both compare with `scan_en` = 0 only and leave the `scan_out` ports out (the scan check covers shift); `rtl` is not a full proof, since 10 of its 54,362 compare points (the rotator's `phase_index` bits of stream 1) rest on 20,000 random cycles | run 17 sign-off, `d0df693` |
| Bench runs on RTL | all pass | 20 of 20 items, on the testbench copy with the test patches | run 17 sign-off, `d0df693` |
| Bench runs on the synthesized and final netlists (gatesim) | all pass from random starts | 24 of 24 | run 17 sign-off, `d0df693` |
| Coverage over all runs | 90% of lines and branches | 99.7% of lines, 99.6% of branches (6 of 6 items); exclusions reasoned in `signoff/coverage.toml` | run 17 sign-off, `d0df693` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 16 of 20 (survivors 3, 10, 94, 97, 103, 106; `doc/verification.rst`) | run 17 sign-off, `d0df693` |
| Cancel cycles per sample (`sample_cycles`) | at most 34 | 32 | run 17 sign-off, `d0df693`, bench `workload` |
| Update cycles (`update_cycles`) | at most 151,500 | 90,937 | run 17 sign-off, `d0df693`, bench `workload` |
| `core_clk` insertion at each corner, derated | at most 350 ps | 333.0 ps at SS, 229.6 ps at FF (release 1.1: 330.4 and 219.3 ps) | run 17, `make clock-report`, `d0df693` |
| Lane clock insertion | at most 350 ps | 197.5 ps at SS at worst | run 17, `make clock-report`, `d0df693` |
| Skew per domain | at most 80 ps | `core_clk` 64.6 ps at SS, 49.4 at FF; lanes 16.2 to 18.1 ps at SS. Sign-off's `clock_skew_ns` is 76.0 ps | run 17, `make clock-report`, `d0df693` |
| Gray pointer buses at the first synchronizer | spread at most 250 ps, each bit at most 800 ps | worst spread 21.6 ps, worst path 149.1 ps at SS; 9.9 and 73.9 ps at FF | run 17, `make gray-report`, `d0df693` |
| Utilization (cells, taps and macros over the core) | 56% | 55.88% at the floorplan, 57.92% in the final database (bound 58%); release 1.1: 57.93% | run 17, `make check-floorplan-final`, `d0df693` |
| SLVT share | at most 35% of cells | 17.3% (23,599 of 136,418) | run 17, `make check-floorplan-final`, `d0df693` |
| Floorplan and scan targets | pin sides, keep-outs, macro orientation, chains, layers | 112 of 112 | run 17, `make check-floorplan-final`, `d0df693` |
| Scan shift through every chain | every bit out as shifted in | 8 chains of 2,214 and 2,215 flops, 0 mismatches | run 17, `make scan-check`, `d0df693` |
| Control outputs after reset (four-state) | none unknown | pass on the synthesized and final netlists | run 17, `make reset-check`, `make reset-check-final`, `d0df693` |
| Routing | M1 to M7 only, no violation | router: 0 violations, 729,331 um; sign-off's routing check: 5 of 5 items | run 17 sign-off, `d0df693` |
| DRC, LVS | clean | every rule of the deck and every LVS item passes. The deck ran on 179 of the die's 891 windows, and its 72,117 markers in 18 rules that stock blocks also break are not judged; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted; the SRAMs are black boxes | run 17 sign-off, `d0df693` |
| IR drop, each rail | at most 3% | pass, 2.13% at the worse rail (`VSS`, 14.9 mV) | run 17 sign-off, `d0df693` |
| Power in the workload run | reported | 79.0 mW, clock 13.0 mW (release 1.1: 79.4 mW, clock 13.2 mW) | run 17 sign-off, `d0df693` |
| Outline | 1.25:1 | 325.35 x 260.28 um die (1.2500) | run 17 sign-off, `d0df693` |
| Cells after synthesis | about 51,000 | 118,735 at `STREAMS` = 4 (sign-off's size check passes) | run 17 sign-off, `d0df693` |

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
