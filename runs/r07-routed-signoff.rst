Run 7: routed block and the whole sign-off run
===============================================

The committed flow from ``86ef79f`` (synthesis, placement, the own core tree, global and detailed routing, fill, GDS), with the final stage's net renaming added afterwards, on 8 threads.

Detailed routing, violations after each iteration: 25,878, 2,619, 1,347, 33, 1, 1, 0 (2 h 12 min, peak 46.2 GB). Wire 727,640 um, 1,306,583 vias, nothing on M8 or M9. Global route had no overflow. Hold repair inserted 12,291 buffers at the tree, 271 more, and 775 at global route.

Tree at placement parasitics (ps, derates 1): ``core_clk`` 374.6 to 413.3 at SS (skew 38.8), 221.8 to 265.3 at FF (43.5); lanes 167.2 to 216.8 at SS; ``ring_clk`` 275.3 to 290.5. A trial with SLVT tree buffers and gates on the same placement gave ``core_clk`` 338.6 to 369.9 at SS (skew 31.3) and 5,290 delay cells: still over 350 ps, so it was not taken.

Sign-off run 1 failed rtl, structure, crossings, equiv, power, ir, gatesim and parasitics on one fault of the flow: each tree buffer and its output net had the same name, which Verilog and SPEF cannot hold. The final stage now renames such nets (6,377).

Sign-off run 2 (``signoff run signoff/crsic.toml --record``, the figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   FAIL  crossings    2 of 9 items passed
   FAIL  rtl          5 of 6 items passed
   figures: power_mw=84.42 setup_slack_ns=-0.060658 hold_slack_ns=-0.2904
   SIGNOFF FAIL crsic (not signed off): 24 passed; failed: rtl, crossings; open: slack, electrical

Own checks on the run 2 database: scan shift through all eight chains PASS; Gray-bus report PASS at SS and FF; clock report FAIL at SS (``core_clk`` insertion), PASS at FF; final floorplan check 111 of 112 (utilization 59.83%). Every open item is in ``signoff/pending``.
