Run 5: first global route
=========================

The first route started from the tree that the stock builder made at ``c63260d`` (``core_clk`` from 358 to 930 ps, 572 ps of skew, 12,684 hold buffers) and was stopped during repair at global route.

What the tools said:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 18042 terminals.
   [INFO RSZ-0094] Found 724 endpoints with setup violations.
     0* | ... | -131.211 | -8768.7 | -14843.1 | 724 | gen_stream\[0\].u_clock_gate.u_icg/ENA
   [INFO RSZ-0046] Found 5486 endpoints with hold violations.
     0  | ... | -226.061 | -131116.797 | u_wave_load.upper_half[17]_reg/D

Global route itself had no overflow. Two faults made the run worth stopping.

- ``scan_en`` reached 18,042 pins through no buffer at all. Both modes hold it by case analysis, so ``repair_design`` takes it for a constant and never buffers it, and sign-off's slew and capacitance checks would fail on it. The flow now reads the constraints through ``read_constraints``, which frees ``scan_en``, gives it an input delay of 0 on ``core_clk``, bounds it by a loose ``set_max_delay`` of 5 ns (it changes only between shift and capture, at 100 MHz) and takes it out of hold repair. Placement then buffers it (8 loads at the port) and gives the same WNS of -29.6 ps. A first try without the delay bound let the ``core_clk`` to lane bound of 800 ps apply to the lane flops' scan enables, and placement repair opened at -1,863 ps on 13,536 endpoints.
- The hold repair worked against 570 ps of skew, so its buffers would have served a tree that was about to be replaced.

The build folder also held a placement of an older netlist (134,256 cells) from before the last RTL changes; it was replaced by the placement of the committed netlist before this run, and the clock-tree work from then on used that one.

.. list-table::
   :header-rows: 1

   * - Placement
     - ``scan_en`` loads at the port
     - WNS (ps)
     - TNS (ns)
   * - ``c63260d``
     - 18,042
     - -29.6
     - -0.049
   * - ``cf7b020``
     - 8
     - -29.6
     - -0.049
