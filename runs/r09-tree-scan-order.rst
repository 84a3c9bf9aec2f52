Run 9: clock tree without nested gates, scan order by leaf, ECO stage
=====================================================================

The committed flow of ``76f9d8d`` from synthesis on 8 threads, in a clean build folder. Run 8 left seven classes of misses. A reading of its databases traced each to a cause, and this run carries a fix for each that the flow can make before routing.

Diagnosis
---------

- ``core_clk`` insertion. The latest sinks of run 8 sat behind a stream gate and a nested gate that synthesis inferred inside the stream, with a leaf below, so they paid five stages after the trunk where a free register paid four. The stream gates' copies that drove an SRAM and registers together gave the SRAM a leaf below the gate as well.
- Hold buffers. Of the 15,482 hold buffers of run 8 (all named ``hold*``), about 10,700 sat on scan links between registers of different leaves, 12,473 of the 17,688 links crossed leaves, and no link within one leaf needed a buffer at the tree. 9,230 of the 9,399 endpoints that the tree stage repaired bound at FF in ``func``.
- Shift-mode hold, core to ring (-170.8 ps). The flow's shift session held ``scan_en`` at 1. OpenSTA then drops the path through the ring node's answer mux (``u_regs.response_status`` to ``u_ring_node.answer_status``, OAI22) and the clocks of every register behind a gate, while sign-off times both. With ``scan_en`` free, the same session on run 8's routed database read -191 ps on that path. The ring mux's ``core_clk`` input also hung on a core leaf with five delay buffers, so in shift mode the ring registers were clocked at 614 ps against 342 ps for the core register that launches.
- Slew at the lane reset synchronizers (383 ps). One TIEHIx1 drove 48 set and data pins of the lane reset synchronizers across the die. Electrical repair leaves constant nets alone.
- ``smp_data`` setup (-31.5 ps). 748 ps of the 843 ps path are cells (a 12-stage carry chain), and one unrepeated 186 um M4 net to the east edge took 81 ps of wire and arrived with 247 ps of slew.
- ``scan_in[6]``. The scan inputs meet no logic until the chains are stitched, which came after the port buffers.

Fixes
-----

See "Repair and closure steps" and "Clock gates" in the plan. In short: nested gates merged into the gate ahead, gate copies as leaves, SRAM pins alone, SLVT tree cells, a tap for the clock muxes beside the port buffer, chains stitched again after the tree leaf by leaf, the shift session with ``scan_en`` free and its buffers don't-touch, one tie cell per load, scan port buffers after the stitch, a 100 um wire limit at global route, and an ECO stage.

Trials on the tree
------------------

Each trial ran the tree part of ``flow/clock.tcl`` alone (4 threads, placement parasitics, derates 1, SS). Trials 1 to 3 used run 8's placement, the others this run's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``core_clk`` min to max (ps)
     - Skew
     - Delay buffers
   * - run 8
     - 
     - 385.3 to 433.7
     - 48.5
     - 4,761
   * - 1
     - gates merged, gate copies as leaves, SLVT
     - 316.8 to 387.9
     - 71.1
     - 4,618
   * - 2, 3
     - SRAM pins alone, clock muxes on the root
     - 428.9 to 478.2, 398.2 to 471.4
     - 49.3, 73.2
     - 10,584, 9,748
   * - 4, 5
     - clock muxes on a tap
     - 370.2 to 418.9, 370.7 to 445.4
     - 48.7, 74.7
     - 8,394, 9,252
   * - 6
     - the test for a clock mux pin corrected
     - 307.6 to 350.7
     - 43.1
     - 4,439

In trial 1 the ten latest leaves were SRAM and register leaves below stream gate copies (up to 388 ps). Trials 2 to 5 took every register pin for clock logic, because ``dbMaster isSequential`` is false for every cell here, and hung all free registers on the tap (3 and 5 repeated clock wires every 60 um instead of 100). Trial 6 tests the pin name instead (``CLK`` or ``clk``), and the run's tree is identical to it.

On trial 6's tree, a hold repair alone (no setup repair, 10 ps margin, 3 threads) inserted 8,637 buffers for 7,068 endpoints with the stitch's order, and 2,576 for 1,640 after the leaf order (links across leaves 12,661 before, 2,283 after). A first shift session with ``scan_en`` free and the old 30 ps margin found 20,779 endpoints and inserted 20,710 buffers, nearly all on scan links that the functional repair had closed at 10 ps, and still ended at -20.2 ps on lane 1's port registers. The shift margin is now 10 ps and the stage was run again.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - 125 port buffers before and 8 after the stitch, 48 tie cells. Setup WNS -2.68 ps, TNS -4.76 ps with ideal clocks (run 8: -2.68, -4.89).
   * - clock tree
     - 66 nested gates merged, 1,197 copies (1,550 gates); 1,622 leaves from 191.3 to 350.7 ps, target 329.7 ps, 4,439 delay buffers. ``core_clk`` 307.6 to 350.7 ps at SS (skew 43.1), 194.1 to 243.2 ps at FF (49.1). Scan inputs moved 14,225. Hold repair 2,634 and 5 buffers (run 8: 12,643 and 160). Setup WNS -28.01 ps, TNS -77.13 ps, all but four sub-picosecond endpoints on ``smp_data``.
   * - shift-mode hold
     - worst shift hold -80.77 ps before (lane reset synchronizers' removal), +10.00 ps after; 442 buffers on 130 endpoints (run 8: 1,862).
   * - global route
     - no overflow. Setup -48.90 ps before repair and -25.58 ps after (15 endpoints, worst ``smp_data[53]_reg``); 217 buffers for the wire limit and slew; 420 long scan links at 40 ps, 1,041 hold buffers. At the end of the stage: WNS -26.55 ps, TNS -0.136 ns, worst hold +0.25 ps (run 8: -37.72 ps, -0.294 ns, -1.20 ps).
   * - detailed route
     - The first attempt (violations 26,994, 2,740 and 1,450 after iterations 0 to 2) died with its session in iteration 3. Detailed route is now a stage of its own and was run again from the saved global-route database (flow of ``0dccaa5``, 8 threads): 27,242, 2,782, 1,397, 29, 2, 2 and 0 violations after iterations 0 to 6, 1 h 55 min after 11 min of pin access, peak 43.1 GB. No antenna violations.
   * - ECO
     - Flow of ``4169432``, flavor swaps only (see below). Flow's own extraction, SS: setup -8.14 ps and 0.021 ns TNS before, +6.14 ps after; hold -4.19 ps before and after; 80 pins over the slew limit before, 45 after.

With ``scan_en`` free in the shift session, the chains were also checked on the tree: ``scripts/scan_shift.sh`` on ``4_cts.odb`` (net names made distinct from cell names as the final stage does) passed with 8 chains of 2,211 flops and 10 lockup latches, and sign-off's ``crossings`` (9 of 9) and ``equiv`` (6 of 6) passed on the same database.

The wire limit did not close the sample stream: ``smp_data[53]_reg`` is still the worst endpoint at global route. Moving the failing sample registers toward the combiner, or a repeater placed on the upper layers, is the next step.

Memory
------

Detailed routing grows from 4.3 GB after track assignment to 15.5 GB three minutes into the first iteration, 30.8 GB at eight minutes and about 39 GB for the rest of the run, with a peak of 43.1 GB (restarted run, 8 threads). It does not follow the thread count (an ECO trial on run 8 with 4 threads reached 43 GB as well). The routed block holds 359,997 instances, of which about 219,000 are fillers and decaps placed before routing, and the power grid's M1 to M2 vias give 5.36 million V1 shapes. Whether either drives the size was not tested, since every trial costs a detailed route. A sign-off run cannot go beside a detailed route on this machine.

ECO on the routed block
-----------------------

The ECO stage as first written (``0dccaa5``) trimmed late clock leaves, swapped setup-miss registers to SLVT, then added cells (electrical repair 135 buffers, 76 hold buffers, no skew or repeater cells needed) and routed the 385 changed nets again. The router did not keep the other nets: it assigned tracks for every net again (555,598 vertical wires, as in the first detailed route) and stood at 1,348,530 violations and 46.7 GB at 40% of its first iteration, so it was stopped. The routed database holds the guides of every net from global route, which is the likely reason it took the whole block for routing, but this was not confirmed.

The stage now changes cell flavors only, which keeps every wire (``4169432``), and the steps that add cells are off (``ECO_NEW_CELLS = 0``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result on run 9 (flow's extraction, SS)
   * - delay cells of leaves later than 345 ps to SLVT
     - no leaf over 345 ps on the routed block (at global route 149 leaves, up to 351.5 ps)
   * - registers at setup misses below 5 ps to SLVT
     - 22 of 22; setup -8.14 ps to +6.14 ps, TNS 0
   * - drivers of pins over the slew limit to SLVT
     - 12 of 13; 80 pins over the limit to 45, all but a few of them the test enables (``SE``) of clock gate copies at up to 359.7 ps
   * - on hold paths below 5 ps, the cell nearest the endpoint with 25 ps of setup room to a slower flavor
     - 7 cells in two rounds, 78 endpoints left; hold stays at -4.19 ps (SRAM write data of sample buffer 0, scan inputs in the deskew unit)

The hold and slew misses that are left need cells, and so a working incremental route.

Supply connections
------------------

The 442 shift-mode hold buffers are marked don't-touch so that later repairs keep them, and ``global_connect`` skips don't-touch cells: all 442 had no supply connection in the routed database. The final stage now clears the mark before it connects the supplies (``4169432``).

Sign-off
--------

``signoff run signoff/crsic.toml --record`` on run 9's final database (flow of ``4169432``; the build folder was made by the flows of ``76f9d8d`` to global route, ``0dccaa5`` for the detailed route and ``4169432`` for the ECO and final stages, and the stages' inputs are otherwise the same). It took 92 minutes and gave ``SIGNOFF FAIL``: 23 checks passed, and routing, drc, lvs, slack and electrical failed. ``runs/signoff.csv`` is from this run.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 8
     - Run 9
   * - setup, ``func``, SS
     - -31.5 ps, 5 endpoints
     - met (+6.1 ps in the hand-off read-back)
   * - hold, ``func``, SS / TT / FF
     - -8.8 / -7.5 / -7.1 ps
     - -3.7 / -0.15 / -2.2 ps (1, 1 and 4 endpoints)
   * - hold, ``shift``
     - -170.8 ps
     - -3.7 / -0.15 / -2.2 ps, the same paths
   * - slew
     - 39 pins, worst 383 ps
     - 45 pins at SS, worst 359.7 ps (test enables of clock gate copies)
   * - port buffers
     - ``scan_in[6]`` without one
     - met
   * - ``core_clk`` insertion and skew at SS (``make clock-report``)
     - 325.4 to 401.6 ps, 76.2 ps
     - 269.1 to 338.2 ps, 69.1 ps (met); FF 187.6 to 217.0 ps
   * - utilization (``make check-floorplan-final``)
     - 59.89%
     - 58.84% (bound 58%)
   * - routing and drc
     - passed
     - failed: 8,506 corner-spacing and 37,467 minimum-area misses in the routing check, 51,739 V1.M2.EN.2 in the deck
   * - lvs
     - passed
     - 10 M2 wires or vias of the database missing from the GDS

Sign-off's routing check finds tens of thousands of misses where the detailed route's own count ended at 0, and run 8 passed it. Run 9 is the first run whose detailed route ran in a session of its own from the saved global-route database, and the first with the ECO's flavor swaps. Which of the two, or something else, left these wires was not traced before this record landed. KLayout's DEF reader warned 11 times that it joined M2 paths with short end segments (``6_gds.log``), and those are the 10 pieces missing from the GDS.

The own checks on the final database passed except the utilization: scan shift (8 chains of 2,211 flops), the four-state reset simulation, the Gray report (worst path 207.0 ps and worst spread 22.3 ps at SS, both lane 2; 99.2 ps and 10.9 ps at FF), the clock report, and the bad-input cases of each. ``make handoff`` built and read back every view (``READBACK VIEWS ... PASS`` for all four models, 288 ports, 0 port slacks different from the original constraints).

Not run
-------

- No ``make signoff`` on a clean checkout. The figures come from the build folder of run 9, rebuilt stage by stage as described above.
- The routing and drc misses were not traced, and no run was made with the detailed route back in the global-route session.
- The ECO steps that add cells are off, so the hold and slew misses that need cells are left.
