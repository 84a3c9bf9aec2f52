Run 12: shift-mode hold in the ECO
==================================

``make build/flow/results/5_2_route.odb`` and then ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout in an empty build folder, on 12 threads (``NUM_CORES=12``). The checkout was ``1335c4b``, the commit of run 11's record, and it was moved to ``2155072`` and then ``64fc82a`` before the ECO stage, which those commits change. No input of an earlier stage changed, and the stamps, which hash content, rebuilt nothing ahead of the ECO. Every stage was therefore built from the inputs of ``64fc82a``.

Up to the detailed route the run repeats run 11 exactly. The synthesized netlist is the same file, the global-route timing report and antenna report are the same files, and the detailed route went through the same 27,319, 2,731, 1,418, 32 and 0 violations. The ECO's first session made the same 31 flavor swaps as in run 11.

Cause
-----

Run 11 missed shift-mode hold at FF by 0.01 ps on ``lane_data0[1]`` to ``gen_lane[0].u_lane_rx.port_word[1]_reg/D``. The ECO repaired hold in ``func`` only, and the flow's own view of that path in ``shift`` was 6 ps more optimistic than sign-off's. Three sessions on run 11's final block, each with the ``shift`` constraints and ``scan_en`` free, show where the difference comes from.

.. list-table::
   :header-rows: 1

   * - Session
     - Reference pin of the port budgets, FF
     - Lane 0 register clock, FF
     - Slack
   * - both corners, SDC read ahead of the parasitics (the flow's ECO sessions)
     - 173.3 ps
     - about 204 ps
     - +5.97 ps
   * - fast corner only, SDC ahead of the parasitics
     - 179.0 ps
     - 213.6 ps
     - +3.45 ps
   * - fast corner only, parasitics ahead of the SDC
     - 173.7 ps
     - 213.6 ps
     - -1.81 ps
   * - sign-off
     - 175.5 ps
     - 213.6 ps
     - -0.01 ps

The shift SDC sets every budget against the register clock pin nearest the mean ``core_clk`` arrival (``at_mean_arrival``). That pin is chosen when the SDC is read, so with both corners loaded it is a compromise between them, and read before the parasitics it is chosen on arrivals without wire. With both corners loaded, the lane clock path through the mux also read 9 ps early at FF. The last session agrees with sign-off's order of endpoints (lane 0 data bits 1, 0, 3, 2 and 6, then ``lane_rst_n0``), and reads about 2 ps pessimistic on them.

Fix
---

A third ECO session (``flow/eco_shift.tcl``) loads the fast corner alone, applies the first session's swaps to the routed database, reads the parasitics and then the ``shift`` constraints. Each endpoint below the ECO's 5 ps hold margin gets a ``BUFx2`` (RVT) ahead of it, in up to three rounds, and the session writes the pins in insertion order. The new-cell session inserts the same buffers at those pins where the functional setup slack is at least 40 ps, marks them don't-touch, and routes them with its own repairs.

The first ECO build put each buffer at the origin of its pin's cell. At an SRAM's data input that is up to 125 um from the pin, and after the route the flow's own report showed four slew misses on such nets, up to 422 ps against the 320 ps limit:

.. code-block:: text

   eco_shift_hold_2811985/A              320.00  422.10 -102.10 (VIOLATED)
   _197064_/Y                            320.00  408.75  -88.75 (VIOLATED)
   eco_shift_hold_311960/A               320.00  347.06  -27.06 (VIOLATED)
   eco_shift_hold_1711974/Y              320.00  333.66  -13.66 (VIOLATED)

That build was stopped while its hand-off views were being written, before sign-off, and ``64fc82a`` puts each buffer at the pin itself. The second build is the one recorded here.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 12
   * - ECO, shift session
     - (not run)
     - 55 endpoints below 5 ps at FF (worst -2.03 ps, ``wd_in[35]`` of antenna 0's sample buffer), 56 buffers in two rounds, none left below 5 ps
   * - ECO, new cells
     - 13 slew buffers in 7 nets, 77 hold buffers for 81 endpoints, 90 cells and 174 nets routed again
     - 56 shift-mode buffers (none without the setup room), 13 slew buffers in 7 nets, 33 hold buffers for 34 endpoints, 102 cells and 193 nets routed again
   * - ECO route
     - 543, 268, 262, 1 and 0 violations, 25 min 27 s, peak 47.6 GB
     - 539, 267, 261 and 0 violations, 23 min 41 s, peak 47.4 GB
   * - after the ECO, flow's extraction, SS
     - setup +6.07 ps, hold +5.04 ps
     - setup +6.07 ps, hold +5.02 ps, no slew or capacitance miss
   * - after the ECO, ``shift`` at FF, one-corner session
     - -1.81 ps
     - +5.43 ps (``u_deskew.gen_lane[1].fifo_entry[3][0]_reg/SI``)

Sign-off
--------

``signoff run signoff/crsic.toml --record`` on the final database took about 42 minutes, beside the own checks. It gave ``SIGNOFF FAIL`` with 26 checks passed. Every timing class now meets its limit, and the one item that failed is the shift-mode hold row of ``signoff/pending``, under which nothing fails any more:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 703 s
           fail pending/hold/shift/*: nothing fails under the pending row crsic:slack:hold/shift/*: remove the row
   SIGNOFF FAIL crsic (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is from this run. The row was removed (``c50fb25``), and ``signoff run signoff/crsic.toml --release`` then ran on the same build folder with ``--out build/signoff/release``. It took about 48 minutes and gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 792 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crsic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``lock`` check reads not applicable in that folder, which has no locked copy of the limits beside it to compare with. The block is still not signed off, because the utilization target of the own floorplan check fails (below).

.. list-table::
   :header-rows: 1

   * - Class
     - Run 11
     - Run 12
   * - setup, ``func``, SS
     - +6.07 ps
     - +6.07 ps (TT +150.5, FF +218.3)
   * - hold, ``func``, SS / TT / FF
     - +14.9 / +12.2 / +5.2 ps
     - +14.9 / +12.2 / +5.2 ps
   * - hold, ``shift``, SS / TT / FF
     - +11.7 / +6.5 / -0.01 ps
     - +15.3 / +12.2 / +5.43 ps
   * - slew, capacitance, fanout
     - pass
     - pass (13 of 13 items)
   * - routing, drc, lvs
     - pass
     - pass: 0 router violations, 0 deck violations
   * - IR drop
     - 2.21% (15.5 mV)
     - 2.21% (15.5 mV)
   * - power in the workload run
     - 89.5 mW
     - 89.5 mW
   * - utilization (sign-off's figure)
     - 58.92%
     - 58.93%

The shift session runs ahead of the functional hold repair, so its 56 buffers include register-to-register paths that are short in both modes (the deskew's lane 2 sample words, regenerator estimates, combiner inputs), and the functional repair then needed 33 buffers where run 11's needed 77. The ECO added 102 cells against run 11's 90.

The worst shift-mode hold endpoint at FF is now ``u_deskew.gen_lane[1].fifo_entry[3][0]_reg/SI`` at +5.43 ps, the value the one-corner session gave. The lane 0 inputs left the top of the list, and 136 of 37,812 endpoints are below 10 ps.

The own checks ran beside it: ``19 passed, 1 listed as pending, 1 failed`` (the failure is the sign-off command).

- Scan shift: 8 chains of 2,211 flops, 0 mismatches. Four-state reset on the synthesized and final netlists: pass.
- Gray report: worst path 207.6 ps and worst spread 23.3 ps at SS (lane 2); 99.4 and 10.9 ps at FF.
- Clock report: ``core_clk`` 268.0 to 338.1 ps, skew 70.1 ps at SS; 187.5 to 216.1 ps, 28.7 ps at FF. Lanes at most 195.0 ps and 18.4 ps of skew at SS.
- Floorplan and scan targets: utilization 58.93% against the bound of 58% fails and is listed; SLVT 16.1% (22,705 of 141,363 cells).
- Hand-off views built and read back, ``READBACK VIEWS`` PASS for all four models, both SDCs and both Gray reports. Every bad-input case failed as it must.

Not run
-------

- The first ECO build (buffers at the cells' origins) had no sign-off.
- The shift session times the fast corner only. Shift-mode hold at SS and TT had 11.7 and 6.5 ps in run 11 and was left to sign-off.
