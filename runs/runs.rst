Runs
====

Every run that decided something, in order. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 3% setup uncertainty, ideal clocks before the tree. Overflow and DRC counts come only from routed runs. Hold is the worst hold slack in ps at either corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - bench bring-up
     - ``9d6eb80`` to ``ec6ff5b``
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - r01-bench-bring-up.rst
   * - first placement
     - ``9d6eb80``
     - global placement, electrical repair
     - -832
     - -713
     - not run
     - not run
     - not run
     - 17,989 cells, 28,652 macros
     - r02-first-placement.rst
   * - placement with timing repair
     - ``a4c5c38``
     - placement, four passes of timing repair
     - -423
     - -148
     - not run
     - not run
     - not run
     - 48,109 design
     - r02-first-placement.rst
   * - delay-target mapping
     - ``19ff470``
     - placement, four passes of timing repair
     - -184
     - -0.43
     - not run
     - not run
     - not run
     - 46,825 design
     - r03-placed-timing.rst
   * - trial netlist, four passes
     - ``876c9a0``
     - placement, four passes of timing repair
     - -50.9
     - -0.09
     - not run
     - not run
     - not run
     - 
     - r03-placed-timing.rst
   * - trial netlist
     - ``1040822``
     - placement, ten passes of timing repair
     - -29.6
     - -0.05
     - not run
     - not run
     - not run
     - 46,736 design (57%)
     - r03-placed-timing.rst

   * - first global route, stock tree
     - ``c63260d``
     - global route, repair (stopped)
     - -131
     - -8.77
     - -226
     - none
     - not run
     - 
     - r05-first-route.rst
   * - own clock tree
     - ``219707c``
     - clock tree, repair
     - -34.3
     - -0.127
     - +10
     - not run
     - not run
     - 59.7% with the tree and hold buffers
     - r06-clock-tree.rst
   * - routed block, sign-off run 2
     - ``86ef79f``, ``e9e364b``
     - GDS, whole sign-off run
     - -60.7
     - -0.62
     - -290 (shift removal)
     - none
     - 0
     - 20,194 cells, 59.8%
     - r07-routed-signoff.rst
   * - closure steps, sign-off run 3
     - ``6c1a025``
     - GDS, whole sign-off run
     - -31.5
     - -0.058
     - -171 (shift)
     - none
     - 0
     - 20,239 cells, 59.9%
     - r08-closure-steps.rst
   * - tree without nested gates, scan order by leaf
     - ``76f9d8d``
     - global route
     - -26.6
     - -0.136
     - +0.25
     - none
     - 
     - 4,122 hold buffers in all (run 8: 15,482)
     - r09-tree-scan-order.rst
   * - run 9 routed, ECO by cell flavor, whole sign-off
     - ``0dccaa5``, ``4169432``
     - GDS, sign-off (SIGNOFF FAIL)
     - +6.1
     - 0
     - -3.7
     - none
     - 0 in the router; sign-off: 45,973 routing misses
     - 58.84%
     - r09-tree-scan-order.rst
   * - run 10, run 9's routed block through the two-session ECO
     - ``da2a6c6``
     - GDS, sign-off (SIGNOFF FAIL)
     - +6.1
     - 0
     - -3.7
     - none
     - 0 in the router and in sign-off's routing check and deck
     - 58.84%
     - r10-eco-patches.rst
   * - run 11, clean checkout to sign-off, ECO with new cells
     - ``c588f45`` to ``7b43efb``
     - GDS, sign-off (SIGNOFF FAIL)
     - +6.07
     - 0
     - -0.01 (shift, FF)
     - none
     - 0 in the router, 0 in sign-off's routing check and deck
     - 58.92%
     - r11-clean-eco-cells.rst
   * - run 12, clean checkout to sign-off, shift-mode hold in the ECO
     - ``1335c4b`` to ``64fc82a``
     - GDS, sign-off (SIGNOFF FAIL on the stale pending row alone), release run
     - +6.07
     - 0
     - +5.2 (func, FF)
     - none
     - 0 in the router, 0 in sign-off's routing check and deck
     - 58.93%
     - r12-shift-hold-eco.rst
   * - tree trials A to E, shared delay chains and hold margins
     - ``72ef52e`` and settings
     - tree stage on run 12's placement
     - 
     - 
     - 
     - not run
     - not run
     - 650 delay cells in place of 4,439 (D)
     - r13-area-recovery.rst
   * - trials F and G, repair buffer sizes at global route
     - ``584e561``, ``3310ce2``
     - global route (F); G stopped on EST-0104
     - -142.6 (F)
     - -11.6 (F)
     - 
     - none
     - not run
     - 57.87% (F)
     - r13-area-recovery.rst
   * - run 13, clean checkout, area recovery
     - ``3310ce2`` to ``079b90a``
     - sign-off: SIGNOFF FAIL on setup only (26 passed); own checks 19 passed, clock report failed (``core_clk`` skew 86.0 ps)
     - -14.6
     - -0.020
     - +3.4
     - none
     - 0
     - 18,632 um2 of cells, 57.93%
     - r13-area-recovery.rst
   * - run 14, clock-network buffers kept at global route, setup by flavor after the ECO
     - ``e5dbb50``
     - global route, from run 13's tree stage; stopped in detailed route, since its clock report at global route equalled run 13's
     - -23.9 (global route)
     - -0.10 (global route)
     - +7.8 (global route)
     - none
     - not run
     - 47,593 um2, 57.92% at global route
     - r13-area-recovery.rst
   * - run 15, clock nets marked before the balance (release 1.1)
     - ``69d437d``
     - sign-off: SIGNOFF PASS, 27 passed; own checks 21 passed, 0 failed
     - +5.78
     - 0
     - +3.75
     - none
     - 0
     - 18,629 um2 of cells, 57.93%; ``core_clk`` skew 69.6 ps in the clock report (run 13: 86.0); 79.4 mW
     - r13-area-recovery.rst
   * - run 16, release 1.1 rebuilt from empty, and the tracker ECO's first trial
     - ``222b6a9`` (base), ``aa738ba`` (ECO)
     - base: final database, 3 h 51 min; ECO: repair of the touched nets; the route of the touched nets stopped at 72 violations
     - -363.6, then -43.8 with the integrator taken at count 3 (through the ECO's new cells, before route)
     - 
     - +8.9, then +7.3 (through the ECO's new cells, FF)
     - none
     - 0 in the base's detailed route
     - 519 cells added and 226 removed by the ECO, then 339 and 185
     - r16-tracker-eco.rst
   * - run 17, the four RTL mends and the tracker change, laid out from synthesis (release 1.2)
     - ``1491aa9`` (stages), ``d0df693`` (ECO's last session, sign-off)
     - sign-off: SIGNOFF PASS, 27 passed; the first sign-off, before the last session's hold pass, failed on -1.6 ps of hold at FF
     - +6.54
     - 0
     - +5.50
     - none
     - 0
     - 18,625 um2 of cells, 57.92%; 79.0 mW
     - r17-rtl-mends.rst

Report excerpts of the placements are in ``place-first-rtl.txt`` and ``place-repair.txt``, with their pictures. ``place.png`` is the picture of the latest placement.
