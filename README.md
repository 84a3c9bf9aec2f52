# Buttress-CRSIC

Buttress-CRSIC is the time-domain reference-signal interference canceller of an LTE handset modem. It takes four antenna streams from the transceiver-interface PHY on four recovered-clock 8b/10b lanes, deskews them into one 1.0625 GHz core clock, subtracts the regenerated cell-specific reference signals of up to five interfering pilot streams (four in this block), and hands the cleaned 128-bit sample stream to the demodulator FFT. It is one flat ASAP7 block, `crsic`, with nine SRAM macros: four sample buffers, four waveform buffers and one tap store.

![Routed layout](runs/layout.png)

The block is **not signed off**. It has been routed to GDS and run whole through `signoff` (run 7, `runs/r07-routed-signoff.rst`): SIGNOFF FAIL, with rtl and crossings failed and slack and electrical open; every open item is in `signoff/pending`.

**RTL freeze**: the RTL is frozen as of `876c9a0` (unchanged since): 118,328 cells after synthesis, cell area 16,923.4 um2 at the floorplan, macro area 28,651.9 um2, core 321.03 x 255.96 um, die 325.35 x 260.28 um (1.25:1), utilization 55.85% at the floorplan. From now on an RTL change needs a reason from a report, a review or a failing test. The cell count is far above the plan's 51,000 at every value of `STREAMS`. The block keeps `STREAMS` = 4, because the plan's nine SRAMs, its floorplan and the four-stream workload need it; most of the cells are in the four regenerators (two complex multipliers, a phase multiplier and two sine tables each, about 25,000 cells).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup WNS at SS, 941.176 ps, ideal clocks (trial netlist) | no worse than -47 ps | -29.6 ps (TNS -0.049 ns, 2 endpoints) | placement, `1040822` (runs/r03) |
| Cancel cycles per sample (`sample_cycles`) | at most 34 | 32 | bench `workload`, `1040822` |
| Update cycles (`update_cycles`) | at most 151,500 | 90,936 | bench `workload`, `1040822` |
| Deskew run: different phases, 200 ppm apart, 16 symbols of skew | bit-exact with the model | bit-exact, 6,000 words | bench `deskew`, `1040822` |
| Bench runs | all pass | 12 of 12 (20 of 20 items) | `signoff --only bench`, `244029d` |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 14 of 20 | `signoff --only mutants`, `244029d` |
| Cells after synthesis | about 51,000 | 118,337 at STREAMS = 4 (69,936 at 2, 94,725 at 3, 144,514 at 5) | synthesis, `1040822` |
| Utilization (cells, taps and macros over the core) | 56% | 55.9% at the floorplan, 56.9% placed | placement and `make check-floorplan`, `cc130fc` |
| Outline | 1.25:1 | 325.35 x 260.28 um die (1.2500) | placement, `1040822` |
| Floorplan and scan targets (`make check-floorplan`) | utilization, keep-outs, pin sides, macro orientation, chains, layers | all pass; 8 chains of 2,211 flops, 10 lockup latches | CI run on a clean clone, `cc130fc` |
| Early sign-off on the placed database | lock, taps, SDC, constrained, exceptions | all pass | CI run on a clean clone, `cc130fc` |
| SLVT share | at most 35% of cells | 14.7% of all placed cells (18,865 of 128,586 with taps), 16.0% without taps | placement and `make check-floorplan`, `cc130fc` |
| Clock skew and insertion, Gray bus spread, hold, routing, IR drop, DRC, LVS | see the specification | not yet run | |

The macros have a typical-only Liberty view, which sign-off derates by 10%, so every timing figure on a path into or out of an SRAM is an estimate.

## What the project needs

- `signoff`, the installed sign-off command. It judges the bench, mutants, coverage, timing, layout and decks, and only its SIGNOFF PASS signs the block off. Nothing in this repository copies or wraps its checks.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, KLayout, Python 3 (standard library only) and GNU make.
- The ASAP7 PDK and its platform in OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). No kit file is copied into the repository.

## How to run

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench and mutants, the flow through global placement with the early sign-off and the floorplan check, and the floorplan check's own failure on a bad input |
| `make bench` | the twelve bench runs through sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages; each stage reruns only when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` holds every result and may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and throughput derivations.
- `doc/interface.rst`: ports, sample stream, waveform load, register ring and registers, with the outcome wherever requests meet.
- `doc/units.rst`: the unit boundaries inside the block.
- `doc/verification.rst`: the reference model, the case folders and the runs.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
