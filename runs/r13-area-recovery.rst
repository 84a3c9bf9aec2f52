Run 13: area recovery to the utilization bound
==============================================

Run 12 ended at 58.93% utilization against the floorplan check's bound of 58%, about 760 um2 of cells too many. We first broke down where the area after placement goes and how much of it the final timing still needs, on run 12's own databases, and then put every fix that the breakdown supports into one run, judged at the tree stage and at global route before the detailed route.

Breakdown of run 12
-------------------

``make area-breakdown`` (``scripts/area_breakdown.tcl``) compares the instance sets of the stage databases, so that each cell is counted at the stage that added it, and times the final database with its SPEF. Areas are cell areas from the LEF, without fill, decaps and taps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area
     - Utilization
     - Added
   * - scan netlist placed (``3_2_scan``)
     - 16,935.3 um2
     - 55.87%
     -
   * - placement (``3_place``)
     - 17,911.8 um2
     - 57.06%
     - electrical repair buffers 548.0 um2 (3,393) and 380.2 um2 of wire repeaters (2,069), setup repair 48.2 um2
   * - tree (``4_1_tree``)
     - 18,906.4 um2
     - 58.27%
     - 4,439 delay cells 453.0 um2, 1,197 gate copies 366.5 um2, branches, leaves and repeaters 141.7 um2, other cells 33.4 um2
   * - tree repair (``4_2_func``, ``4_cts``)
     - 19,210.8 um2
     - 58.64%
     - 2,639 hold buffers 192.4 um2, 442 shift-mode hold buffers 32.2 um2, repair 79.8 um2
   * - global route (``5_1_grt_repair``)
     - 19,441.1 um2
     - 58.92%
     - 1,057 hold buffers 77.1 um2, repair 153.2 um2
   * - ECO (``5_3_eco``)
     - 19,448.5 um2
     - 58.93%
     - 89 hold buffers, 13 slew buffers

What the final timing needs of each class:

- Balance cells. Of the 4,439 delay cells, every child of 199 branches carried the same chain or more. Shared once at each branch's input, the same delays take 900 cells (91.9 um2), and one level higher 500.
- Hold buffers. At FF on the final block, 1,038 of the 2,013 endpoints that the tree stage buffered ended with more than 20 ps of hold slack, and 344 of the 346 scan inputs fed over more than 20 um did (median 46.3 ps). A buffer whose removal leaves every endpoint behind it at 8 ps or more could go: 815 of the tree stage's, 155 of the shift session's, 799 of global route's and 1 of the ECO's, 129 um2 in all.
- Margins. The final slack less each stage's own estimate, on the endpoints the stage repaired, at FF:

  .. list-table::
     :header-rows: 1

     * - Stage estimate
       - Endpoints
       - 1% quantile
       - 5% quantile
       - Median
       - More than 10 ps worse
     * - tree, ``func``
       - 2,013
       - -8.3 ps
       - -3.5 ps
       - +1.8 ps
       - 14
     * - tree, ``shift``
       - 91
       - -3.9 ps
       - -1.1 ps
       - +5.6 ps
       - 0
     * - global route, scan inputs fed over 20 um
       - 346
       - -16.1 ps
       - -9.2 ps
       - -1.3 ps
       - 13
     * - global route, other endpoints
       - 401
       - -14.6 ps
       - -8.5 ps
       - -1.3 ps
       - 14

  The tree's 10 ps margin covers more than its estimate's 1% error. The long scan links' 40 ps of uncertainty (32 ps over the 8 ps of the constraints, with the 10 ps margin on top) is more than twice their 16.1 ps.
- Placement repair. Of the 5,291 electrical repair buffers from placement (909 um2), 2,667 sit on paths with more than 100 ps of setup slack at SS in the final block (499 um2). Their setup slack does not say that they can go, since they repair slew, capacitance and wire length, but it says that a smaller size would serve many. The setup-driven rebuffers, splits and upsizes on paths with more than 100 ps are about 76 um2.
- Clock gates. The 1,550 copies take 366.5 um2 beyond the 353 gates of synthesis, and the ICG sizes differ little in area (ICGx1 0.26 um2, ICGx4 0.31 um2).

Trials at the tree stage
------------------------

Each trial rebuilt the tree stage from run 12's placement (``3_place.odb``, the same file as this run's), on 12 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Delay cells
     - ``core_clk`` at the tree, SS (FF skew)
     - Hold buffers, tree and shift sessions
   * - run 12
     - 
     - 4,439
     - 307.6 to 350.7 ps, skew 43.1 (49.1)
     - 2,639 and 442
   * - A
     - chains shared at branch inputs
     - 388
     - 300.3 to 351.3 ps, skew 51.0 (43.3)
     - 2,044 (stopped before the shift session)
   * - B
     - A, with leaves and gate copies of 30 sinks within 40 um
     - 375, 1,162 gates
     - 308.1 to 360.6 ps, skew 52.5 (40.9)
     - 2,281 (stopped)
   * - C
     - A, tree hold margin 4 ps
     - 388
     - as A
     - 1,235 (stopped)
   * - D
     - A, then a second pass at the leaves
     - 388 + 262
     - 309.5 to 353.1 ps, skew 43.6 (45.7)
     - 2,351 and 458
   * - E
     - D, tree hold margin 4 ps
     - 650
     - as D
     - 1,597 and 1,129

Sharing the chains alone left leaves early, because a chain that drives a branch buffer gives a slightly different step than one that drives a leaf. The second pass brought the skew back to run 12's. Larger leaves put the latest register 9 ps later, against the 350 ps cap, so the leaf size stays. With the tree margin at 4 ps and the shift session's at 10 ps, the shift session took up most of what the functional repair left (E), so both margins came down together.

Fixes
-----

- Delay chains shared at branch inputs, with the second pass at the leaves (``72ef52e``).
- Hold margins from the measured estimate error (``584e561``): 4 ps at the tree stage in both modes, 10 ps at global route, and 16 ps of uncertainty on the long scan links in place of 40.
- Repair buffer sizes at global route (``584e561``, ``3310ce2``, ``9a6c4ea``, ``6d8a9b4``). After the stage's last repair, every placement repair buffer whose paths keep 25 ps of setup slack steps down a size, in up to four rounds, and a buffer whose paths fall below 25 ps or whose pins exceed 256 ps of slew takes its size back.
- The long scan links were not stitched again. They keep their buffers, at the lower uncertainty.

The buffer-size step took three tries to work. Trial F was built from run 12's placement with every fix above, and trial G and this run's first global route started from tree databases whose reports are the same files as F's (G from F's own database, this run from its own tree stage).

- Trial F read its timing straight after ``replace_cell``. The swapped nets had lost their parasitics, so the step saw -23.2 ps of setup throughout and took 373.9 um2 back. After the incremental route that followed, the block read -142.6 ps, against run 12's -25.95 ps at the same point. Its global route ended at 57.87% utilization.

  .. code-block:: text

     Buffer sizes: 6573 of 7344 repair buffers could step down, 373.9 um2 given back
     worst slack max -23.24
     ...
     tns max -11640.45
     wns max -142.63

- Trial G estimated the parasitics after each batch. The rounds took back 594 and 368 buffers in the first two rounds, where F had taken back 9 and 165, and gave 322.6 um2. The hold repair after the step then stopped:

  .. code-block:: text

     Buffer sizes: 6573 of 7344 repair buffers could step down, 322.6 um2 given back
     [ERROR EST-0104] inconsistent parasitics state
     Error: grt.tcl, 142 EST-0104

- Routing each batch incrementally before the estimate gave the same error in this run's first global route, and so did one more incremental route after the rounds (trial G again), and swapping the masters in the database (``swapMaster``) in place of ``replace_cell``, in a test that swapped 200 buffers on the trial's first global route and then ran one pass of hold repair. The step now runs after the stage's hold repair, and no resizer command follows it in the session.

Detailed-route memory
---------------------

The ECO's route of about 190 nets grows to the size of the whole route (47.4 GB in run 12, on a machine of 47.2 GiB), so we measured the first iteration's memory against the thread count. A trial routed trial F's global-route database on 4 threads, against run 12's route on 12 threads:

.. list-table::
   :header-rows: 1

   * - Point of the first iteration
     - Run 12, 12 threads
     - Trial, 4 threads
   * - start of detail routing
     - 4.2 GB
     - 4.2 GB
   * - 10%
     - 16.3 GB (1 min 2 s)
     - 14.9 GB (3 min 8 s)
   * - 20%
     - 31.6 GB (2 min 47 s)
     - 30.2 GB (7 min 58 s)
   * - 30% to 100%
     - 31.4 to 39.7 GB, peak 42.0 GB
     - (stopped at 20%)

The memory follows the router's progress over the die and not its threads, and run 11's trial showed that it does not follow the fillers either. The router's own lines give 360,325 components, of which about 220,000 are fillers and decaps, and region queries of 3.88 million M1 shapes and 5.36 million V1 shapes. The ECO's route starts its first iteration over the whole die in the same way (``Completing 10% with 0 violations``, 24.0 GB, then 43.8 GB at 20% in run 12), which is why 190 nets cost as much as 130,000. The cause inside the router was not found, and the release build still needs the whole machine in its detailed route and ECO.

Run 13
------

A first clean ``make signoff`` of ``584e561`` was stopped in its global route when trial F showed the buffer-size step's fault. Run 13 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``3310ce2`` in an empty build folder, on 12 threads. Its first global route stopped on EST-0104 (above), and the checkout was moved to ``6d8a9b4`` before the global route ran again in the same folder. ``9a6c4ea`` and ``6d8a9b4`` change only ``flow/grt.tcl``, so the stamps rebuilt nothing ahead of global route, and every stage up to the detailed route was built from the inputs of ``6d8a9b4``. The ECO stage runs from those of ``079b90a`` (below). The tree stage's reports are the same files as trial F's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 13
   * - tree: delay cells
     - 4,439
     - 388 shared and 262 at leaves
   * - tree: ``core_clk``, SS (derates off)
     - 307.6 to 350.7 ps, skew 43.1 ps
     - 309.5 to 353.1 ps, skew 43.6 ps
   * - tree: ``core_clk``, FF
     - 194.1 to 243.2 ps, skew 49.1 ps
     - 196.7 to 242.3 ps, skew 45.7 ps
   * - tree: hold buffers, ``func`` and ``shift``
     - 2,639 and 442
     - 1,597 and 413
   * - global route: hold buffers
     - 1,057 for 634 endpoints
     - 649 for 656 endpoints
   * - global route: repair buffers stepped down
     - (no step)
     - 6,573 of 7,344 could step, 323.4 um2 given back in four rounds
   * - global route: setup, SS
     - WNS -25.95 ps, TNS -131.3 ps
     - WNS -23.92 ps, TNS -98.0 ps
   * - global route: hold
     - +0.25 ps
     - +7.77 ps
   * - global route: design area
     - 48,412 um2, 58.92%
     - 47,593 um2, 57.92%
   * - detailed route
     - 27,319, 2,731, 1,418, 32 and 0 violations, 732,691 um, 46 min 22 s, peak 43.5 GB
     - 26,327, 2,556, 1,277, 24, 3, 3 and 0 violations, 727,266 um, 40 min 51 s, peak 43.6 GB
   * - routed block, flow's extraction, SS
     - setup -12.69 ps, hold -4.18 ps, slew up to 406.1 ps
     - setup -6.93 ps, hold -11.39 ps, slew up to 383.2 ps
   * - ECO, shift session
     - 55 endpoints, 56 buffers
     - 93 endpoints, 100 buffers
   * - ECO, new cells
     - 102 cells, 193 nets routed again
     - 135 cells new, resized or moved (two repeaters on ``smp_data[6]`` and ``smp_data[41]``), 247 nets routed again
   * - ECO route, first attempt
     - 539, 267, 261 and 0 violations, peak 47.4 GB
     - 526 and 266 violations, then ``[ERROR DRT-1231] Pin gen_stream\[0\].u_regenerator.sample_held\[19\]_reg/SI does not have access point``, peak 46.9 GB
   * - ECO route, second attempt
     - (not needed)
     - with the net ``_007957_`` of that pin unrouted as well: 513, 266, 271, 4 and 0 violations, 28 min 43 s, peak 46.9 GB
   * - ECO, flow's extraction, SS: routed, after the flavor swaps, after the new cells
     - setup -12.69, +6.07 and +6.07 ps; hold -4.18, -4.18 and +5.02 ps
     - setup -6.93, +1.48 and -14.59 ps; hold -11.39, -11.39 and +5.09 ps
   * - final design area (``make check-floorplan-final``)
     - 58.93%, fail
     - 47,603 um2, 57.93%, pass
   * - sign-off
     - SIGNOFF PASS, 28 checks passed (with run 11's pending row removed)
     - SIGNOFF FAIL, 26 passed, failed: ``slack`` (setup in ``func`` at SS: -14.6 ps at ``smp_data[6]``, -5.4 ps at ``smp_data[41]``, 2 of 37,632 endpoints)
   * - hold in ``func`` and ``shift``, SS, TT, FF (sign-off)
     - +14.9, +12.2, +5.2 ps; +15.3, +12.2, +5.43 ps
     - +20.8, +10.7, +3.6 ps; +3.4, +7.1, +5.4 ps
   * - workload power, clock share (sign-off)
     - 89.47 mW, clock 22.8 mW
     - 79.44 mW, clock 13.2 mW
   * - IR drop, worse rail (sign-off)
     - 2.21%
     - 2.10% (14.7 mV)
   * - ``core_clk`` in the clock report, SS (FF)
     - 268.0 to 338.1 ps, skew 70.1 ps (28.7 ps)
     - 263.1 to 349.1 ps, skew 86.0 ps, fail (182.8 to 220.6 ps, 37.8 ps)
   * - sign-off's ``clock_skew_ns``, ``port_skew_ns``
     - 86.0 ps, 38.6 ps
     - 103.6 ps, 39.1 ps
   * - Gray pointer buses, worst path and spread, SS (FF)
     - 207.6 and 23.3 ps (99.4 and 10.9 ps)
     - 190.4 and 21.8 ps (92.6 and 10.0 ps)
   * - wire, own checks
     - 732,767 um; 20 passed and 1 listed as pending
     - 727,359 um; 19 passed, 2 failed (``signoff``, ``clock-report``): the scan check, both reset checks, the Gray report, the floorplan check, the hand-off read-back and every bad-input case passed

.. code-block:: text

   Core tree: 1622 leaves from 191.3 to 350.7 ps, target 329.7 ps, 388 delay buffers shared, 262 at leaves afterwards, 4439 without sharing
   Buffer sizes: round 1, 4873 stepped down, 594 taken back
   Buffer sizes: 6573 of 7344 repair buffers could step down, 323.4 um2 given back
   Design area 47593 um^2 58% utilization.

At global route the block is 66 um2 inside the 58% bound. Run 12's ECO added 102 cells (about 7 um2).

The ECO's retry did not start. The make rule was to start a second attempt with the nets that the first attempt's route named, but the error that ``detailed_route`` raises carries only its code:

.. code-block:: text

   Error: eco_apply.tcl, 305 ECO: detailed route stopped (0 nets listed): DRT-1231

The sign-off script's next step then built the ECO stage again from its first session. ``079b90a`` makes the rule take the pins from the failed attempt's log, and the next attempt unroutes their nets. That rebuild was stopped, the checkout was moved to ``079b90a``, and ``make signoff`` went on in the same folder from the ECO stage, which the change reaches (its stamp hashes ``flow/eco_apply.tcl``). No earlier stage's input changed.

The retry worked on the second build of the ECO stage. The first attempt stopped at the same pin, the make rule took it from the log (``ECO: gen_stream\[0\].u_regenerator.sample_held\[19\]_reg/SI had no access point, its net _007957_ is routed again``), and the second attempt routed clean.

Two misses
----------

Utilization met its bound at 57.93%, and the block met every other target except two, both found in the final block.

- Setup. The ECO's first session closed setup by flavor (+1.48 ps), and its new cells came after: two repeaters, on the 81 um last nets of ``smp_data[6]`` and ``smp_data[41]``, and 100 shift-mode hold buffers. The flow's extraction read -14.59 ps after them, and sign-off read -14.6 ps at the same register. In sign-off's path the last net is now ``wire412`` (BUFx12f) to the repeater (BUFx12f, 34.4 ps) to the register: the repeater cost more than the half wire it saved, since the net already had a strong driver. ``a9d62b0`` adds a stage after the ECO (``flow/eco_setup.tcl``) that times the ECO database on the ECO's own extraction and gives SLVT to the two slowest LVT or RVT cells of each path below 5 ps, where 20 ps of hold stays. On run 13's ECO database it swapped four cells in one round and read +5.36 ps, hold unchanged at +5.09 ps (flow's extraction; that database was not signed off). The repeater rule itself was left as it is.
- Skew. The clock report read 86.0 ps for ``core_clk`` at SS, where the tree stage had left 43.6 ps (run 12: 43.1 and 70.1 ps). The same report on the stage databases, all with the placement estimate and the clock wires at M5's RC, gives:

  .. list-table::
     :header-rows: 1

     * - ``core_clk``, SS, clock report
       - Run 12
       - Run 13
     * - tree stage (``4_1_tree``, ``4_cts``)
       - 323.0 to 368.3 ps, skew 45.3 ps
       - 325.0 to 370.7 ps, skew 45.8 ps
     * - global route (``5_1_grt``)
       - 292.9 to 342.4 ps, skew 49.6 ps
       - 295.8 to 356.5 ps, skew 60.7 ps
     * - routed block (with its SPEF)
       - 268.0 to 338.1 ps, skew 70.1 ps
       - 263.1 to 349.1 ps, skew 86.0 ps

  Between the tree stage and global route, the arrival at the trunk's branch buffers on the far side (behind ``wire5978``) fell by 31 ps, on the same cells at the same places, while the near side (behind ``wire5981``, where the latest leaves hang on the shared chains) fell by 4 to 12 ps. The three spans of the far trunk, from ``wire5978`` to ``wire5976`` to ``max_length5975`` to ``clock_branch_380``, read 11, 4 and 12 ps faster each, with the cells in them. Their nets come from the tree stage's ``repair_clock_nets`` with the signal type, so the tree stage's estimate timed them with the signal wires' RC; global routing marks them as clock nets (``getSigType`` SIGNAL in ``4_cts``, CLOCK in ``5_1_grt``), and they are then estimated, and routed, as clock wires. The balance was set on the slower figure. In run 12 the latest leaves carried their chains at the leaves; in run 13 they carry them on the near trunk (four shared cells at ``clock_branch_374``, one at ``clock_branch_345``, one at the leaf), which the change of estimate hardly moves, so the far side's gain became skew. ``eb1ef8e`` marks every net of the clock network as a clock net before the balance.

  The buffer-size step at global route had also taken three of the trunk's repeaters down, because a clock pin has no setup slack of its own: ``wire5974`` BUFx4f to BUFx2, ``wire5984`` BUFx12f to BUFx6f and ``wire5986`` BUFx6f to BUFx2. They drive the lane and ring trunks (90, 668 and 758 sinks), which the functional ``core_clk`` figure does not pass through, and which shift mode hangs on ``core_clk``: sign-off's ``clock_skew_ns``, which is ``core_clk`` in ``shift``, read 103.6 ps against run 12's 86.0 ps. ``e5dbb50`` keeps every buffer of the clock network out of the step.

The smaller clock trunk also cut clock power: 13.2 mW against run 12's 22.8 mW, of 79.44 mW in all against 89.47 mW. Some of that saving may go with the fix; run 14 will give the figure.

Breakdown of run 13
-------------------

``make area-breakdown`` on run 13's build (the same script as for run 12; the ``6_final`` database was taken as built, ``make -o``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area
     - Utilization
     - Run 12
   * - placement (``3_place``)
     - 17,911.8 um2
     - 57.06%
     - 57.06%
   * - tree (``4_1_tree``): 650 delay cells 66.3 um2, 1,197 gate copies 366.5 um2
     - 18,519.7 um2
     - 57.80%
     - 58.27%
   * - tree repair (``4_cts``): 1,597 and 413 hold buffers, 146.5 um2
     - 18,743.1 um2
     - 58.07%
     - 58.64%
   * - global route (``5_1_grt``): 649 hold buffers 47.3 um2; 4,816 cells resized, -267.5 um2, most of them repair buffers a size down
     - 18,621.5 um2
     - 57.92%
     - 58.92%
   * - ECO (``5_3_eco``)
     - 18,631.8 um2
     - 57.93%
     - 58.93%

Hold at FF on the final block against each stage's own estimate (final slack less estimate), with the new margins:

.. list-table::
   :header-rows: 1

   * - Stage estimate
     - Endpoints
     - 1% quantile
     - 5% quantile
     - Median
   * - tree, ``func``
     - 989
     - -5.4 ps
     - -1.1 ps
     - +4.0 ps
   * - tree, ``shift``
     - 84
     - -2.5 ps
     - -1.1 ps
     - +5.3 ps
   * - global route, scan inputs fed over 20 um
     - 71
     - -12.9 ps
     - -8.9 ps
     - +0.1 ps
   * - global route, other endpoints
     - 584
     - -11.6 ps
     - -7.9 ps
     - -0.3 ps

A hold buffer whose removal would leave every endpoint behind it at 8 ps or more: 377 of the tree stage's 1,597 (27.5 um2), 200 of the shift session's 413 (14.6 um2), 88 of global route's 649 (6.4 um2) and 9 of the ECO's 126, about 50 um2 in all against run 12's 129 um2. The balance cells left could share once more for about 31 um2 (633 to 327 cells by the same count). Neither was taken: utilization met its bound, and both would change the skew and hold that runs 14 and 15 are there to settle.

Runs 14 and 15
--------------

Run 14 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``e5dbb50``, on 12 threads, in a new build folder that held copies of run 13's stage results and stamps up to the tree stage; those stages' inputs are the same files in ``e5dbb50`` as in ``6d8a9b4``, so the stamps matched and the run started at global route. Its global route kept the 8 clock-network buffers at their size and otherwise gave the same figures as run 13's (6,565 of 7,336 buffers stepped, 323.2 um2; WNS -23.92 ps, TNS -97.96 ps, hold +7.77 ps; 47,593 um2). The clock report on its global-route database gave the same ``core_clk`` figures as run 13's to 0.1 ps (295.8 to 356.5 ps, 60.7 ps), which is how the estimate above was found to be the cause. Run 14 was stopped in its detailed route.

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``69d437d`` (``eb1ef8e`` with the comment's figures corrected; a first start on ``eb1ef8e`` was stopped in its tree stage for that), on 12 threads, in a new build folder with copies of run 13's results and stamps up to placement, so it starts at the tree stage.

Its tree stage marked 324 nets of the clock network as clock nets. Against run 13's tree stage on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 13
     - Run 15
   * - balance
     - target 329.7 ps, 388 shared and 262 leaf delay cells
     - target 301.2 ps, 445 shared and 219 leaf delay cells
   * - ``core_clk``, SS, derates off (the stage's report)
     - 309.5 to 353.1 ps, skew 43.6 ps
     - 281.1 to 325.6 ps, skew 44.5 ps
   * - ``core_clk``, SS, clock report on ``4_cts``
     - 325.0 to 370.7 ps, skew 45.8 ps
     - 295.2 to 341.9 ps, skew 46.7 ps
   * - hold buffers, ``func`` and ``shift``
     - 1,597 and 413
     - 1,547 and 396

The trunk now reads about 28 ps faster at this stage, as it did at run 13's global route.

At global route:

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 13
     - Run 15
   * - ``core_clk``, SS, clock report on ``5_1_grt``
     - 295.8 to 356.5 ps, skew 60.7 ps
     - 295.2 to 341.9 ps, skew 46.7 ps, as at the tree stage
   * - hold buffers
     - 649 for 656 endpoints
     - 691 for 716 endpoints
   * - repair buffers stepped down
     - 6,573 of 7,344, 323.4 um2
     - 6,531 of 7,303 (8 clock-network buffers kept), 320.9 um2
   * - setup, SS
     - WNS -23.92 ps, TNS -98.0 ps
     - WNS -43.23 ps, TNS -217.1 ps, worst at ``smp_data[53]``, ``[60]``, ``[59]`` (-43.2, -31.3, -30.9 ps)
   * - hold
     - +7.77 ps
     - +8.62 ps
   * - design area
     - 47,593 um2, 57.92%
     - 47,591 um2, 57.92%

The tree stage's estimate of the clock now holds at global route. Setup is 19 ps worse at the output registers on the east edge.

Detailed route: 16,813, 1,897, 1,018, 16, 8, 5, 5 and 0 violations at the end of its iterations, 726,919 um, 43 min 8 s, peak 43.4 GB. In the ECO's first session (flow's extraction, SS) the routed block read setup -33.96 ps (TNS -85.8 ps) and hold -8.37 ps; 23 registers at setup misses and 3 slew drivers took SLVT, 10 cells on hold paths a slower flavor, 35 swaps in all, and setup read +5.78 ps, so no endpoint was below the 5 ps that calls for a repeater. The shift session listed 83 hold buffers for 79 endpoints.

The machine's session ended while the new-cell session's route ran. The same command, started again in the same checkout and folder, rebuilt the ECO stage from its first session (its stamp had not been written) and gave the same first two sessions' figures. The new-cell session added 9 slew buffers (1 cell resized) and 32 hold buffers beside the 83 shift-mode hold buffers, 125 cells new, resized or moved in all, and routed 240 nets again. Its route needed all three attempts of the make rule:

.. list-table::
   :header-rows: 1

   * - ECO route
     - Violations at the end of each iteration
     - Stop
     - Peak memory
   * - attempt 1
     - 447, 262
     - ``[ERROR DRT-1231] Pin gen_lane\[0\].u_elastic_buffer.entries\[1\]\[8\]_reg/D does not have access point``, in the second optimization iteration
     - 47,096 MB
   * - attempt 2, that pin's net unrouted as well
     - 447, 262
     - DRT-1231 at ``u_regs.update_cycles_max\[7\]_reg/SI``, in the second optimization iteration
     - 46,751 MB
   * - attempt 3, both nets unrouted as well (242 nets)
     - 447, 258, 260, 2, 0
     - clean, 727,012 um, 24 min 22 s of routing
     - 46,674 MB

A fourth stop would have failed the stage, since the rule allows three attempts. The ECO stage took 1 h 48 min in all. The ECO setup stage then read +5.78 ps of setup and +5.14 ps of hold on the ECO's extraction and swapped no cell.

Run 15 final
------------

Run 15 passed every check: ``SIGNOFF PASS crsic: 27 passed`` (not applicable: lock, frozen, antenna, rebuilt, levels, faults, record; sign-off found no lock to compare beside that checkout) and own checks 21 passed, 0 listed as pending, 0 failed. ``signoff run signoff/crsic.toml --release`` on the same build, with ``signoff/pending`` removed from the checkout: ``SIGNOFF PASS crsic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, its record check against ``runs/signoff.csv`` passing 18 of 18 items.

.. list-table::
   :header-rows: 1

   * - Final block
     - Run 12 (release 1.0)
     - Run 13
     - Run 15
   * - utilization (``make check-floorplan-final``)
     - 58.93%, fail
     - 57.93%, pass
     - 57.93%, pass (18,629.3 um2 of cells in sign-off's count)
   * - setup in ``func`` at SS (sign-off)
     - +6.07 ps
     - -14.6 ps
     - +5.78 ps at ``smp_data[6]_reg``
   * - hold in ``func`` and ``shift``, SS, TT, FF (sign-off)
     - +14.9, +12.2, +5.2 ps; +15.3, +12.2, +5.43 ps
     - +20.8, +10.7, +3.6 ps; +3.4, +7.1, +5.4 ps
     - +17.98, +10.42, +3.75 ps; +17.98, +10.42, +5.29 ps (FF ``func``: ``ring_in_data[6]`` to the ring node's input register)
   * - workload power, clock share (sign-off)
     - 89.47 mW, clock 22.8 mW
     - 79.44 mW, clock 13.2 mW
     - 79.44 mW, clock 13.2 mW
   * - IR drop, worse rail (sign-off)
     - 2.21%
     - 2.10%
     - 2.17% (``VDD``, 15.2 mV)
   * - ``core_clk`` in the clock report, SS (FF)
     - 268.0 to 338.1 ps, skew 70.1 ps (28.7 ps)
     - 263.1 to 349.1 ps, skew 86.0 ps, fail (37.8 ps)
     - 260.8 to 330.4 ps, skew 69.6 ps (179.2 to 219.3 ps, 40.1 ps)
   * - sign-off's ``clock_skew_ns``, ``port_skew_ns``
     - 86.0 ps, 38.6 ps
     - 103.6 ps, 39.1 ps
     - 90.1 ps (``core_clk`` in ``shift`` at SS; 74.2 ps in ``func``), 36.8 ps
   * - Gray pointer buses, worst path and spread, SS (FF)
     - 207.6 and 23.3 ps (99.4 and 10.9 ps)
     - 190.4 and 21.8 ps (92.6 and 10.0 ps)
     - 165.3 and 25.0 ps (81.0 and 12.2 ps)
   * - SLVT share
     - 16.1%
     - passed (the share was not copied into this record)
     - 16.7% (22,663 of 136,068 cells)
   * - wire, vias
     - 732,767 um
     - 727,359 um
     - 727,013 um, 1,245,480 vias

The hand-off read-back passed on every view. Three model arcs exceed their stated margin by 0.1 to 0.2 ps, inside the read-back's 1 ps tolerance (``doc/integration.rst``, Views).

Against run 12, the utilization fell by 1.0 point, the clock power by 9.6 mW, and the latest ``core_clk`` register came 7.7 ps earlier at SS. Hold at FF in ``func`` is 1.45 ps thinner than in run 12 (+3.75 against +5.2 ps), at a port path; the slack is after the specification's 8 ps of hold uncertainty.

Not run
-------

- Run 15 is not a build from an empty folder: its stages up to placement are run 13's (same inputs by content), and its ECO stage ran twice, since the machine's session ended during the first. A second ``make signoff`` of the release's inputs in an empty folder was started after run 15's ECO; its figures are not in this record.
- ``make area-breakdown`` was not run on run 15's build, so the breakdown tables above are runs 12 and 13.
- The ECO setup stage swapped no cell in run 15, so its swaps have not been through sign-off.
- The margin of ``wave_data[29]``'s model setup arc was not traced to its cause.
- The gate copies were left at 20 sinks within 30 um, and the long scan links were not stitched again.
- The router's memory in the ECO's route (46.7 to 47.1 GB by its count, for about 240 nets) was not reduced; its cause inside the router was not found.
