Run 10: the ECO saves the routed wires as the router left them
==============================================================

Run 9's routed database (``5_2_route.odb``) through the ECO and final stages of ``da2a6c6``, on 8 threads, in run 9's build folder. Nothing ahead of the ECO was built again (the stage stamps matched). The run answers the one new class of run 9, where sign-off's routing check and the layout deck found tens of thousands of misses on a block that the router had left at 0 violations.

Diagnosis
---------

Sign-off's routing check notes on run 9's database:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage of run 9 extracted the routed block to time its flavor swaps and then saved that session's database. Extraction drops the small patches that the detailed router adds where a wire end or a via landing is short of the minimum area or the via enclosure. The saved block therefore lacked every patch, and each such spot came back as a miss. This explains all three failing checks.

- Minimum area, 36,111 on M2 and 1,356 on M3.
- V1.M2.EN.2 in the deck (51,739) and the corner-spacing misses around the bare via landings.
- The ten M2 pieces missing from the GDS. Without their patches, they were segments a few nanometres long with no extension, which KLayout's DEF reader joins away.

Run 8 had no ECO stage, and its final stage writes the database before it extracts, so it passed.

Fix
---

The ECO now runs in two sessions (``flow/eco.tcl``, ``flow/eco_apply.tcl``). The first extracts and decides the flavor swaps as before, writes them to ``5_3_eco.swaps`` and saves no database. The second reads ``5_2_route.odb`` as the router wrote it, applies the 40 swaps by ``swapMaster`` (same footprint, so no wire moves) and saves ``5_3_eco.odb``. The final DEF grew from 87.7 MB to 155.3 MB with the patches back in.

Sign-off
--------

``signoff run signoff/crsic.toml --record`` on run 10's final database took 6,237 s and gave ``SIGNOFF FAIL`` with 23 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9
     - Run 10
   * - routing rules
     - 8,506 corner-spacing, 37,467 minimum-area, 28 others
     - none
   * - drc deck
     - M2.S.6 411, M3.S.6 2,791, V1.M2.EN.2 51,739, V1.S.3 14
     - none of the judged rules
   * - gds/wires (drc and lvs)
     - 10 M2 pieces missing
     - 0
   * - hold, SS / TT / FF
     - -3.7 / -0.15 / -2.2 ps
     - the same
   * - slew at SS
     - 45 pins, worst 359.7 ps
     - the same
   * - setup, SS
     - +6.1 ps
     - +6.1 ps

Routing, drc and lvs still read FAIL in this run, but only on their own pending rows (``nothing fails under the pending row ...: remove the row``), because signoff/pending still held run 9's rows. Those rows are now removed. Slack and electrical are open on the rows that stay. The figures written to runs/signoff.csv are equal to run 9's.

The own checks on this database passed except the utilization (58.84% against the bound of 58%). Scan shift passed on all 8 chains, and so did the four-state reset simulation. The Gray report gave a worst path of 207.0 ps and a worst spread of 22.3 ps at SS. ``core_clk`` read 269.1 to 338.2 ps and 69.1 ps of skew at SS. The hand-off views were built and read back clean, and the bad copy of them failed as it must.

ECO with new cells, a trial
---------------------------

The second session also carries the repairs that add cells (``ECO_NEW_CELLS = 1``). A trial on run 10's swaps and extraction (8 threads, beside run 10's sign-off and the global route of the clean run) gave:

- electrical repair: 56 slew misses, 122 buffers in 69 nets, 3 cells resized
- hold repair: 78 endpoints, worst -4.19 ps, 75 hold buffers
- 200 cells new, resized or moved, 349 nets without wires

The detailed route kept the other wires this time. It stood at 478 violations at 30% and 40% of its first pass (run 9's trial had 1.35 million), so the patches were also what had sent that trial over the whole block. It was still slow and large, because the first pass visits every part of the die: 21 minutes for 30%, 31 minutes for 40%, 37.8 GB. It then stopped with the error that the sign-off notes describe for ECO routes:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_stream\[0\].u_regenerator.stage_lag\[6\]\[2\]_reg/SE does not have access point

That pin is on an untouched register beside the new ``scan_en`` buffers. The remedy is to destroy the wires of such nets and route again, which was not tried here, because the clean run's detailed route needed the memory. ``ECO_NEW_CELLS`` stays at 0.

Test enables at global route
----------------------------

The 45 slew misses sit on one net. A BUFx24 of the ``scan_en`` tree drives the test enables (``SE``) of 92 clock gate copies over a 52 um square, and sign-off reads 359.7 ps at SS where the library allows 320 ps. Three trials repeated the start of the global-route stage on run 9's tree (``4_cts.odb``, 4 threads) and reported the estimated slew at the 1,550 gate ``SE`` pins after ``repair_design``. Before the repair the worst was 365.0 ps, with 282 pins over 256 ps.

.. list-table::
   :header-rows: 1

   * - Repair
     - Buffers inserted
     - Worst ``SE`` slew after (ps)
     - ``SE`` pins over 256 ps
   * - as in run 9 and 10
     - 217 (from run 9's log)
     - not reported
     - not reported
   * - ``-slew_margin 20``
     - 724, 49 cells resized
     - 320.0
     - 92
   * - ``set_max_fanout 32``
     - 911
     - 378.6
     - 592
   * - ``set_max_transition 256``
     - 759, 64 cells resized
     - 256.0
     - 0

The slew margin did not reach the load pins of the wide net, and the fanout bound made its branches worse. The flow now repairs to 256 ps at global route (``GRT_MAX_TRANSITION``), a limit of the flow alone, which covers the 12% by which the estimate fell short on this net. The extra 542 buffers add about 0.1 point of utilization. No run has taken this change through detailed routing yet.

Not run
-------

- No second round of the trial with the nets of the DRT-1231 pins unrouted.
- The memory of the detailed route (about 39 GB for most of a first pass, here and in run 9) was not traced. Its suspects are the 219,131 fillers and decaps placed ahead of it (360,179 components in all) and the number of V1 shapes.
