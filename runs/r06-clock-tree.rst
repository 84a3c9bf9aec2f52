Run 6: clock trees
==================

The stock tree builder gave ``core_clk`` 358 to 930 ps of insertion and 572 ps of skew at SS, with 12,684 hold buffers behind it. The tree report showed where it went: each of the 353 clock gates that synthesis infers drove its own subtree, the four stream gates carried 1,609 sinks over half the die with 14 nested gates, and the builder balanced the gated branches against the free ones with chains of eight BUFx12 delay buffers ahead of the gates.

.. code-block:: text

   Clock core_clk
      0.00    0.00 source latency
    358.11         network latency u_capture.gen_antenna[2].write_code[37]_reg/CLK
            929.69 network latency u_wave_load.high_pending_reg/CLK
    ...
    180.14 ^ delaybuf_412_core_clk/Y (BUFx12_ASAP7_75t_L)
    ...
    347.31 ^ delaybuf_419_core_clk/Y (BUFx12_ASAP7_75t_L)

Stock and tuned ``clock_tree_synthesis`` (split gates, ICGx4, a port buffer, wider buffer spacing) gave register means of 470 to 695 ps, from nine-level binary trees and the delay chains. The flow now builds the core tree itself (``flow/clock.tcl``, specified in the plan): gates split by location into 986 ICGx4 copies of at most 40 sinks within 50 um, leaves of at most 20 sinks within 30 um, three branch levels, repeaters every 100 um, and BUFx4 chains at the leaves up to the 99th percentile of leaf arrivals. Repeaters every 60, 70 or 150 um, two branch levels, or parent gates limited to 10 sinks each gave later leaves (427 to 503 ps).

Arrival at every register and SRAM clock pin, derates off, placement parasitics, on the placement of ``cf7b020`` (run of ``219707c`` in the flow's build folder):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min to max (ps)
     - SS skew
     - FF min to max
     - FF skew
   * - ``core_clk``
     - 374.6 to 413.3
     - 38.8
     - 221.8 to 265.3
     - 43.5
   * - ``lane_clk0`` to ``lane_clk3``
     - 167 to 217
     - 16 to 20
     - 84 to 111
     - 9 to 11
   * - ``ring_clk``
     - 275 to 291
     - 15
     - 147 to 156
     - 9

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - Stock builder (``c63260d``)
     - Own tree (``219707c``)
   * - ``core_clk`` skew at SS
     - 572 ps
     - 39 ps
   * - Setup WNS / TNS at SS
     - -150 ps / -2.78 ns
     - -34.3 ps / -0.127 ns
   * - Hold WNS
     - -188 ps
     - +10 ps (the margin)
   * - Hold buffers
     - 12,684
     - 12,562

What is still missed: ``core_clk`` insertion is 413 ps at SS against the cap of 350 (the farthest registers are about 400 um from the port, the repeated M5 trunk costs about 0.45 ps/um, and the latest leaves sit behind two gates); it holds at FF. Moving the trunk to M6 or M7 with a non-default rule is the next thing to try; it was not tried. One more delay buffer on the ``smp_data`` leaves gained 10 ps of setup but put those port registers 35 ps after the mean arrival, outside the 30 ps window, so it was left out. Of the 12,562 hold buffers, 7,394 drive a scan input directly, so most of them serve the scan paths that the flow times with ``scan_en`` free. With the tree they take the utilization to 59.7%.
