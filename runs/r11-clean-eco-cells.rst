Run 11: a clean checkout to sign-off, with the ECO adding cells
=================================================================

``make signoff`` on a clean checkout of ``c588f45`` in an empty build folder, on 12 threads (``NUM_CORES=12``; runs 7 to 10 used 8). The run was moved twice to a later commit while it ran, each time before it reached the stage that the commit changes. The stage stamps hash the content of each stage's inputs and settings, so every stage was built from the inputs of the last commit, ``7b43efb``:

- ``57e88c3`` before the ECO stage: the ECO adds cells again (``ECO_NEW_CELLS = 1``), and an ECO route that stops at a pin without an access point is tried again with that net unrouted.
- ``7b43efb`` before the ECO stage was built the second time: the ECO's electrical repair without the wire limit (see "ECO" below).

The first detailed route was killed by the kernel's out-of-memory killer 34 minutes in (``Out of memory: Killed process ... openroad.bin ... anon-rss:38279336kB``), because a trial route (below) ran beside it. ``make signoff`` was started again in the same build folder. It rebuilt nothing ahead of the detailed route (the stamps matched) and started the detailed route again from the saved global-route database.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to placement
     - 22 minutes from an empty folder to the tree. 57.06% utilization after placement: 5,902 repair buffers (971.2 um2), 10,945 taps (319.2 um2), 17,730 flops (6,461.6 um2).
   * - clock tree
     - The same as run 9: 1,622 leaves from 191.3 to 350.7 ps, target 329.7 ps, 4,439 delay buffers; ``core_clk`` 307.6 to 350.7 ps at SS (skew 43.1). Hold repair 2,634 and 5 buffers, shift-mode hold 442 buffers on 130 endpoints. 58.64% utilization at the end of the stage.
   * - global route
     - Electrical repair with ``set_max_transition 256``: 344 slew misses and 122 long wires, 759 buffers in 429 nets, 64 cells resized (run 9: 217 buffers). 420 long scan links at 40 ps, 1,057 hold buffers for 634 endpoints. At the end of the stage WNS -25.95 ps, TNS -0.131 ns, worst hold +0.25 ps (run 9: -26.55 ps, -0.136 ns, +0.25 ps).
   * - detailed route
     - 27,319, 2,731, 1,418, 32 and 0 violations after iterations 0 to 4, 37 min 51 s after pin access, peak 43.4 GB. 732,691 um of wire, 1,279,465 vias, nothing on M1, M8 or M9.
   * - ECO, first build (``57e88c3``)
     - Routed block, flow's extraction, SS: setup -12.69 ps (TNS -0.047 ns), hold -4.18 ps. 31 flavor swaps (20 registers at setup misses, 4 drivers of slew misses, 8 cells on hold paths): setup +6.07 ps. New cells: 7 slew misses and 14 long wires, 28 buffers in 21 nets; 81 hold endpoints, 77 hold buffers; 105 cells new, resized or moved and 203 nets unrouted, 0 pins without an access point. Route 795, 275, 268 and 0 violations, peak 46.7 GB. After it: hold +5.00 ps, but setup -19.21 ps.
   * - ECO, second build (``7b43efb``)
     - The same 31 swaps. New cells: 7 slew misses, 13 buffers in 7 nets; 81 hold endpoints, 77 hold buffers; 90 cells and 174 nets. Route 543, 268, 262, 1 and 0 violations, 25 min 27 s, peak 47.6 GB. After it: setup +6.07 ps, TNS 0, hold +5.04 ps. No attempt stopped with DRT-1231.

The setup miss of the first ECO build was the wire limit in the ECO's electrical repair (``repair_design -max_wire_length 100``). Its worst path, from ``u_combiner.received[48]_reg`` to ``smp_data[53]_reg``, ended in a buffer that the repair had put on the routed 11 fF net to the register:

.. code-block:: text

        1    6.1   19.3   38.5 1055.2 ^ wire365/Y (BUFx10_ASAP7_75t_SL)
        1   13.0   13.6   25.8 1081.0 ^ wire9737/Y (BUFx16f_ASAP7_75t_SL)
        1   11.4   78.4   64.7 1145.7 ^ wire11958/Y (BUFx2_ASAP7_75t_L)
                  91.1   17.2 1162.9 ^ smp_data[53]_reg/D (SDFHx1_ASAP7_75t_SL)
                               -19.2   slack (VIOLATED)

The wire limit serves global route, where it stands for setup on estimated wires. The routed wires are known, sign-off judges slew, capacitance and timing on them, and the electrical repair does not look at timing. The ECO's repair now keeps to slew and capacitance.

Sign-off
--------

``signoff run signoff/crsic.toml --record`` on the final database of ``7b43efb`` took 47 minutes, beside the own checks. It gave ``SIGNOFF FAIL`` with 25 checks passed (run 10: 23). ``runs/signoff.csv`` is from this run.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 10
     - Run 11
   * - setup, ``func``, SS
     - +6.1 ps
     - +6.07 ps (TT +150.5, FF +218.3)
   * - hold, ``func``, SS / TT / FF
     - -3.7 / -0.15 / -2.2 ps
     - +14.9 / +12.2 / +5.2 ps
   * - hold, ``shift``, SS / TT / FF
     - -3.7 / -0.15 / -2.2 ps
     - +11.7 / +6.5 / -0.01 ps (1 of 37,632 endpoints)
   * - slew
     - 45 pins over 320 ps at SS
     - none (electrical passes but for its stale pending row)
   * - routing, drc, lvs
     - pass (stale pending rows aside)
     - pass: 0 router violations, 0 deck violations
   * - IR drop
     - pass
     - pass, 2.21% (15.5 mV)
   * - power in the workload run
     - 89.4 mW
     - 89.5 mW
   * - utilization (sign-off's figure)
     - 58.84%
     - 58.92%

Slack and electrical read FAIL. Electrical fails only on its pending row for run 10's slew misses (``nothing fails under the pending row crsic:electrical:slew/*: remove the row``), and slack on that of the functional hold misses. The one real miss is shift-mode hold at FF, 0.01 ps, on the lane 0 data inputs:

.. code-block:: text

   hold/shift/FF | fail | -1e-05 ns (at least 0), lane_data0[1] to gen_lane[0].u_lane_rx.port_word[1]_reg/D; 1 of 37632 endpoints miss

In ``shift`` the lane registers are clocked from ``core_clk`` through the lane clock mux (213.6 ps at FF), while the port's budget is set at the mean ``core_clk`` arrival (175.5 ps). The path already has three hold buffers from the tree stage's shift-mode repair, which worked to 10 ps on placement estimates. The ECO repairs hold in ``func`` only, so nothing repaired the shift-mode paths on the routed block.

The own checks ran beside the sign-off command on the same final database. All passed except the utilization, which is listed (``19 passed, 1 listed as pending, 1 failed``; the failure is the sign-off command).

- Scan shift: 8 chains of 2,211 flops, 0 mismatches. Four-state reset on the synthesized and final netlists: pass.
- Gray report: worst path 207.6 ps and worst spread 23.3 ps at SS (lane 2); 99.4 ps and 10.9 ps at FF.
- Clock report: ``core_clk`` 268.0 to 338.1 ps, skew 70.1 ps at SS; 187.5 to 216.1 ps, 28.7 ps at FF. Lanes at most 195.0 ps and 18.6 ps of skew at SS.
- Floorplan and scan targets: 111 of 112. Utilization 58.92% against the bound of 58%; SLVT 16.1% (22,705 of 141,351 cells).
- Hand-off views built and read back: ``READBACK VIEWS`` and ``READBACK TIMING`` PASS for all four models and both SDCs, both Gray reports PASS. The bad copy of the views failed as it must, and so did every other bad-input case.

When the hand-off views were done, a ``make picture`` was started by hand in the run's build folder with the default of 8 threads, beside the own checks. Its stamps differed from the run's (they hash the thread count), so it rebuilt the floorplan, placement and tree stages, and so did the scan check's make, which then found them back at the run's own content and went on. The hand-started make was stopped in global route. The routed, ECO and final databases, the final netlist, SPEF and GDS, and the synthesized netlist were not touched (their dates are from the run), and so every sign-off figure and own check above reads run 11's final database. The databases of the floorplan, placement and tree stages left in the folder are not run 11's own, and the two bad-input cases built on the tree database (``gray-report-bad-unbounded``, ``clock-report-bad-sinkless``) read the rebuilt one. The flow figures above were read from the run's logs and reports before then.

Trials
------

**Detailed-route memory without fillers.** The 219,000 fillers and decaps that global route places were the suspect for the detailed router's size (run 9 record). The trial removed them from run 11's global-route database (141,270 instances left) and routed on 4 threads beside the run's own route on 12 threads.

.. list-table::
   :header-rows: 1

   * - Point of the first iteration
     - Run's route, fillers in, 12 threads
     - Trial, no fillers, 4 threads
   * - 10%
     - 16.3 GB
     - 13.5 GB
   * - 20%
     - 31.3 GB
     - 24.4 GB

Memory grows in the same way without them, so the fillers are not the cause, and the flow keeps them ahead of the route. The trial's growth took the machine out of memory, and the kernel killed the run's route, not the trial's. It was stopped at 20%. The ECO's route of 174 nets reaches the same size as the whole route (47.6 GB), which points at the router's per-iteration data for the whole die, not at the nets routed. Nothing further was traced.

**Delay and hold cells for utilization.** Three trials of the tree stage on run 11's placement (3 threads each), with the hold buffers (``HB1xp67`` to ``HB4xp67``), which the platform bars with its other weak cells. They give about twice a ``BUFx4``'s delay for its area (about 62 ps for ``HB4xp67`` against 25 ps, read back from the timer). Utilization is the share at the end of the stage (``4_cts.odb``, the floorplan check's own count).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Delay cells
     - Hold buffers at the tree stage (of them in shift mode)
     - ``core_clk`` after balancing, SS
     - Utilization
   * - run 11
     - 
     - 4,439 ``BUFx4``, 453.0 um2
     - 3,081 ``BUFx2``, 224.6 um2 (442)
     - 307.6 to 350.7 ps, skew 43.1, mean 324.9
     - 58.64%
   * - 1
     - largest cell that fits the need, nominal delays; all four free for hold repair
     - 2,006
     - 2,214 ``HB4xp67`` (shift mode not run)
     - 308.4 to 358.0 ps, skew 49.7, mean 334.5
     - 58.32% (tree only)
   * - 2
     - each chain read back from the timer, last cell made smaller when it overshoots
     - 2,002, 178.2 um2
     - 2,276 ``HB4xp67``, 232.3 um2 (208)
     - 305.0 to 358.8 ps, skew 53.8, mean 329.6
     - 58.31%
   * - 3
     - last cell the nearest size; only ``HB1xp67`` free for hold repair
     - 2,147, 179.8 um2
     - 3,408 ``HB1xp67``, 198.8 um2 (471)
     - 305.0 to 358.8 ps, skew 53.8, mean 327.3
     - 58.28%

Hold repair takes the buffer with the most delay for its area, so with all four free it took ``HB4xp67``, larger than the ``BUFx2`` it replaced, while most endpoints need one buffer of any size. With ``HB1xp67`` alone, hold buffers took 26 um2 less than run 11's. The delay cells took 273 um2 less.

The trials save 0.36 points of utilization at the tree, but the tree is worse: skew 53.8 ps against 43.1, and the latest register 8 ps later (358.8 against 350.7 ps). Run 10's sign-off read 69.1 ps of skew at SS where the tree stage had 43.1, so the trials' trees would stand at about the 80 ps limit. The latest register is the same in trials 2 and 3 (``gen_stream[0].u_regenerator.u_rotator.phase_part[0][62]_reg``), and the chain is measured at one register of its leaf, not at the leaf's latest. Neither change is in the flow. Run 11's own final figure and the trials' saving together would leave about 58.5%, still over the 58% bound: 1.2 points of the core go to repair buffers at placement and 0.58 to clock gates, and the floorplan starts at 57% with the scan flops.

Not run
-------

- The hand-off views, the own checks and sign-off ran once, on the final database of ``7b43efb``. No sign-off ran on the first ECO build.
- The ECO repairs hold in ``func`` only. A repair of shift-mode hold on the routed block, which the 0.01 ps miss needs, was not written or run.
- The trial trees were not taken through global route.
