Buttress-CRSIC integration
==========================

``crsic`` is a flat hard block of 325.35 x 260.28 um in ASAP7, placed once per downlink component carrier (three times in the modem). It takes four 8b/10b lanes from the transceiver-interface PHY on the west edge, loads pilot waveforms from the shared transform engine on the north edge, talks to the register ring on the south edge and hands the cleaned 128-bit sample stream to the demodulator FFT on the east edge. The core runs at 1.0625 GHz. This note gives what chip integration needs to place, route, time and test the block from its hand-off views alone.

The block is signed off in release 1.1: the ``signoff`` command gives SIGNOFF PASS and every own check of the project passes. Every figure below comes from the final database of run 15, ``make signoff`` of ``69d437d`` on 12 threads (release 1.1), and the tables of pins, port budgets and power are printed from its build by ``scripts/integration_tables.py``. The port-arc comparison of the models comes from the views that run 15 wrote. Figures that rest on the typical-only SRAM views are estimates and are marked so, and they are listed at the end.

The hand-off views were written from the final database of run 15, whose ECO gave 35 cells another flavor and added 83 shift-mode hold buffers, 9 slew buffers and 32 hold buffers to the routed block. Every check of the ``signoff`` command passes on it, and the read-back of every view passed.

Views
-----

``make handoff`` writes the views into ``build/flow/handoff`` from the final database (``6_final.odb``, its netlist, GDS and SPEF), and then reads every one back with ``scripts/handoff_readback.sh``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``crsic.gds``
     - the routed block, with the standard cells as instances of the kit's cells. The SRAM cells ``fakeram7_2048x39`` (eight instances) and ``fakeram7_64x256`` (one) are empty, and the chip must merge their layout.
   * - ``crsic.lef``
     - abstract: size, signal pins with layer and position, supply pins on the M9 straps, obstructions over M1 to M7 and V1 to V6, and the block's own M8 straps as obstructions
   * - ``crsic.v``, ``crsic.spef``
     - final netlist (physical-only cells left out) and its parasitics. The flow has one extraction corner, so one SPEF serves every corner.
   * - ``crsic_func.sdc``, ``crsic_shift.sdc``
     - constraints of each mode, with the port budgets resolved to numbers against the clock ports at SS
   * - ``crsic_func_ff.sdc``, ``crsic_shift_ff.sdc``
     - the same at FF
   * - ``crsic_func_ss.lib``, ``crsic_func_ff.lib``, ``crsic_shift_ss.lib``, ``crsic_shift_ff.lib``
     - timing models of each mode and corner, written from the final database with extracted parasitics (SS 0.63 V 100 C, FF 0.77 V 0 C)
   * - ``gray_ss.txt``, ``gray_ff.txt``
     - arrival and spread of every Gray pointer bus at its first synchronizer

The read-back opens the GDS in KLayout (one top cell, extent equal to the abstract's size, only the two SRAM cells empty), reads the abstract with each model into OpenROAD and links a harness to each model, and times each SDC with the netlist and SPEF in OpenSTA. It fails on any message from these reads and on a missing view, and ``make handoff-readback-bad`` shows it failing on a cut model, a missing SDC, a changed budget and a model arc 50 ps too short.

The constraints of the repository (``constraints/func.sdc`` and ``constraints/shift.sdc``) place the port budgets at the mean clock arrival of the block's registers, through a helper of the sign-off tool. The hand-off SDC files move each budget to the clock port by the clock arrival of the reference register at that corner, late arrival for ``-max`` and early for ``-min``, so they need no script and hold plain numbers. Because the tree's delay differs between corners, each mode has one file per corner. The read-back times each file with ``crsic.v`` and ``crsic.spef`` at its own corner and compares the setup and hold slack of every port with the slack that the original constraints give on the database: in run 15, all 288 ports agreed within 0.1 ps in all four files.

Each timing model is written in a session that loads only its own corner, and from the constraints without ``set_driving_cell``, because the model writer would add the clock port's driver into every arc. The models carry no OCV derate and no uncertainty, and the chip applies its own. Their supply pins are Liberty ``pg_pin`` entries (``VDD`` at the corner's voltage, ``VSS``). The clock-to-output arcs are the late ones only, so the FF model gives hold at its outputs with the FF late delay, not the early one. Timed with propagated clocks, the models include the block's own clock insertion in every arc. With ideal clocks OpenSTA takes the model's clock tree latency out of its arcs.

The read-back compares every arc of each model with the block's own timing at the model's corner: clock-to-output at every output, and setup and hold at every input except the resets, ``scan_en`` and ``scan_mode`` (400 arcs in each functional model, 130 in each shift model). Both sides have every compared budget at 0, no uncertainty and no derate, and 10 fF on each output, and the block's figures leave out the delay of the BUFx4 that the constraints put on each input and clock port, since the chip times its own driver there. The tables are ``build/flow/reports/handoff/handoff_arcs_*.txt``. An arc that is shorter in the model than in the block is optimistic, and the read-back fails where that exceeds the margin stated for the port.

Two faults were found this way and one was in the model writing. The writer times each output at the constraints' 10 fF and then adds the driver's delay from the pin's own capacitance up to the load that the chip gives, so the 10 fF was counted twice. Behind a weak driver this is large: in release 1.0, ``smp_data[0]`` was driven by an INVx1 with 0.68 fF of wire, and its model arc was 58.9 ps too long. Each output table is now moved down by that step. On release 1.0's database the SS model then gave 442.0 ps for ``smp_data[0]``, the block's own figure at a clock edge without slew; in run 15 it gives 444.9 ps against the block's 449.3 ps with the slew of the clock port's BUFx4, the 4.3 ps of the table below. The second was in the comparison. The block's figures counted the BUFx4 on the ``ring_clk`` port, which the model leaves out, and this made ``ring_out_data[0]`` look 14.9 ps optimistic.

What remains comes from the port slews. The models are written with no driver on any port, so the block's first stages see a step at each pin, while the block was closed with the slew of a BUFx4. The chip must add the margins below to the model's arcs. They hold while the slew at a pin is no slower than a BUFx4 gives. No hold arc is optimistic.

.. list-table::
   :header-rows: 1

   * - Model
     - Clock-to-output, model less block
     - Setup, model less block
     - Margin to add (ps)
   * - ``crsic_func_ss.lib``
     - -4.3 ps (``core_clk`` outputs) to -1.8 ps (``ring_out_*``)
     - -17.3 ps (``wave_data[29]``) to -1.5 ps
     - ``wave_data`` setup 21, other ``wave_*`` setup 4, ``lane_data0`` 6, other lanes 4, ``ring_in_*`` 6, ``scan_in`` 4, ``ring_out_*`` 3, other outputs 5
   * - ``crsic_func_ff.lib``
     - -1.6 ps (``core_clk`` outputs) to +2.0 ps (``ring_out_*``)
     - -6.7 ps (``wave_data[29]``) to -0.9 ps
     - ``wave_data`` setup 8, other ``wave_*`` 2, ``lane_data0`` 5, other lanes 3, ``ring_in_*`` 6, ``scan_in`` 2, outputs 3
   * - ``crsic_shift_ss.lib``
     - -4.3 ps at every output
     - -5.9 ps (``lane_rst_n0``) to -1.5 ps
     - ``lane_rst_n0`` 7, ``lane_rst_n3`` 6, ``lane_data0`` 6, other inputs 4, outputs 6
   * - ``crsic_shift_ff.lib``
     - -1.6 ps at every output
     - -2.6 ps (``lane_rst_n0``) to -0.8 ps
     - ``lane_rst_n0`` 4, other inputs 3, outputs 3

The figures are from run 15's read-back (``build/flow/reports/handoff/handoff_arcs_*.txt``). The margins are set in ``scripts/handoff_timing.tcl``. Each is the worst arc of its port group in the read-backs of release 1.0 (run 12), run 13 and run 15, plus 0.5 ps, rounded up to a whole ps, and no margin is lower than release 1.1 stated (which keeps ``wave_data`` at 21 ps at SS and the shift-mode outputs at 6 ps at SS). From one of these databases to another the worst arc of a group moved by at most 0.4 ps, except at ``wave_data``, whose worst bit changes from run to run (19.0 ps at ``wave_data[27]`` in release 1.0, 18.9 ps at ``wave_data[30]`` in run 13 and 17.3 ps at ``wave_data[29]`` in run 15). Every arc of run 15 lies inside its margin, the closest by about 0.6 ps (``scan_in[0]`` and ``wave_last`` at FF in ``func``), so the margins of the table cover every arc and need nothing added. The clock-to-output arcs at FF are compared late against late. The early side at the outputs has not been compared. ``wave_data[29]``, like ``wave_data[27]`` in release 1.0, drives a hold buffer ahead of its port buffer; how much of its 17.3 ps at SS comes from the port slew was not measured for run 15 (in release 1.0, 11.6 ps of ``wave_data[27]``'s 19.0 ps were not explained by it).

Pins
----

Signal pins sit on the die edge, 0.2 um deep and 0.024 um wide, on M4 on the west and east edges and on M5 on the north and south edges. Positions are pin centres in um from the lower left corner of the die (run 15 abstract). The pins of a group lie on the routing tracks at steps of 0.960 to 1.008 um, about 1 um apart on average.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
     - Position
     - Neighbour
   * - west
     - ``lane_clk0``, ``lane_rst_n0``, ``lane_data0[0]`` to ``[9]``
     - M4
     - y = 233.244 down to 222.252
     - transceiver-interface PHY, lane 0
   * - west
     - the same for lane 1
     - M4
     - y = 168.156 down to 157.164
     - PHY, lane 1
   * - west
     - the same for lane 2
     - M4
     - y = 103.116 down to 92.124
     - PHY, lane 2
   * - west
     - the same for lane 3
     - M4
     - y = 38.028 down to 27.036
     - PHY, lane 3
   * - east
     - ``smp_data[0]`` to ``[127]``, ``smp_valid``, ``smp_frame``
     - M4
     - y = 4.140 up to 87.468, at steps of 0.624 to 0.672 um
     - demodulator FFT
   * - north
     - ``wave_valid``, ``wave_ready``, ``wave_last``, ``wave_stream[0]`` to ``[2]``, ``wave_data[0]`` to ``[63]``
     - M5
     - x = 232.044 up to 301.020
     - shared transform engine
   * - south
     - ``ring_in_data[0]`` to ``[7]``, ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``, ``core_rst_n``
     - M5
     - x = 150.684 up to 161.676
     - previous ring node, ring clock and reset
   * - south
     - ``core_clk``
     - M5
     - x = 162.684
     - modem PLL clock tree
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - M5
     - x = 163.692 up to 189.660
     - chip test controller, next ring node

The abstract obstructs M1 to M7 over the whole block, so the chip routes over it on M8 and M9 only, between the block's M8 straps and around its M9 supply pins.

Clocks
------

``core_clk`` enters at the middle of the south edge and each lane clock at its lane's group on the west edge. The figures are the latest and earliest arrival of the rising edge at any register or SRAM clock pin, from the clock port, with the constraints' 5% OCV (``make clock-report``, run 15).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
     - Skew at FF (ps)
     - Target
   * - ``core_clk``
     - 941.176 ps
     - 260.8 to 330.4
     - 69.6
     - 179.2 to 219.3
     - 40.1
     - 350 ps insertion, 80 ps skew
   * - ``lane_clk0``
     - 8.0128 ns
     - 178.3 to 193.9
     - 15.6
     - 99.5 to 110.1
     - 10.6
     - 350 ps, 80 ps
   * - ``lane_clk1``
     - 8.0128 ns
     - 167.7 to 184.6
     - 17.0
     - 93.2 to 105.4
     - 12.1
     - 350 ps, 80 ps
   * - ``lane_clk2``
     - 8.0128 ns
     - 165.1 to 182.4
     - 17.3
     - 91.9 to 104.1
     - 12.2
     - 350 ps, 80 ps
   * - ``lane_clk3``
     - 8.0128 ns
     - 180.0 to 195.2
     - 15.1
     - 99.8 to 110.3
     - 10.4
     - 350 ps, 80 ps
   * - ``ring_clk``
     - 10 ns
     - 242.0 to 255.2
     - 13.2
     - 138.7 to 152.1
     - 13.4
     - 80 ps skew

- ``core_clk`` meets the 350 ps insertion target at SS, with its latest register at 330.4 ps, 19.6 ps inside the target, and 69.6 ps of skew (run 15, ``make clock-report``; release 1.0: 338.1 ps and 70.1 ps). At FF the latest register is at 219.3 ps. The hand-off SDC and the models contain the block's own insertion at each corner.
- The lane clocks serve the PHY's hold window. The PHY holds each symbol 0.9 ns after the recovered edge at the pin, and the receiver's registers capture it at most 195.2 ps after that edge at SS and 110.3 ps at FF (run 15). These are the latest arrivals over the four lane clock rows of the table, both at ``lane_clk3``. The hold slack at the lane data pins is 815.9 ps at SS and 837.4 ps at FF (run 15, functional mode).
- Sign-off's report gives a clock skew figure of 90.1 ps (``clock_skew_ns``) for run 15. It is the largest spread of clock arrival over the flop clock pins of one clock, in any mode and at any corner, without OCV and without the SRAM clock pins. The largest is ``core_clk`` in ``shift`` at SS, 243.0 to 333.0 ps, because in shift mode the muxes put the lane and ring registers on ``core_clk`` and their trees are not balanced against the core tree. Shift runs at 100 MHz and its hold passes at every corner. In ``func`` the same figure for ``core_clk`` is 74.2 ps at SS (243.0 to 317.2 ps), 43.9 ps at TT and 37.8 ps at FF, and the lanes are at most 27.1 ps. The 80 ps target of the specification holds per clock domain in functional mode, which the table above gives with OCV and with the SRAM clock pins (69.6 ps). Both measures find the earliest ``core_clk`` sink in ``func`` at SS on the same pin, ``u_capture.gen_antenna[1].write_code[34]_reg/CLK``. The clock report reads its late arrival, 260.8 ps with the 5% OCV and 248.4 ps without it, while sign-off takes the midpoint of its early and late arrivals, 225.1 and 260.8 ps, which is 243.0 ps. The two differ by more than the derate because the timer gives the early path the low end of each input pin's capacitance range in the library, so that without derate the same tree path reaches the pin at 237.0 ps early and 248.4 ps late. Sign-off's port skew figure, 36.8 ps, is the spread at the port registers and is judged against each port's own limit.
- The clocks are asynchronous to each other. Every crossing is a Gray pointer or a qualified word under ``set_max_delay 800 -ignore_clock_latency``, and no two trees are balanced against each other. In run 15 every Gray pointer bus met its limits of 800 ps a bit and 250 ps of spread: worst path 165.3 ps and worst spread 25.0 ps at SS, 81.0 ps and 12.2 ps at FF (``gray_ss.txt``, ``gray_ff.txt``).

Port budgets
------------

The block assumes the budgets below outside each port, taken from the specification and set against the mean clock arrival of its own registers. The SDC columns give the same budget against the clock port, as in the hand-off SDC files. The last columns are the worst port slack that the block leaves inside the budget, with the original constraints (run 15).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - SDC at SS, max / min (ps)
     - SDC at FF, max / min (ps)
     - Setup slack SS / FF (ps)
     - Hold slack SS / FF (ps)
   * - ``lane_dataN`` in
     - ``lane_clkN``
     - valid 3.2 ns after the edge at the pin, held 0.9 ns
     - 3200.0 / 900.0
     - 3200.0 / 900.0
     - 4496.8 / 4551.0
     - 815.9 / 837.4
   * - ``wave_valid``, ``wave_data``, ``wave_stream``, ``wave_last`` in
     - ``core_clk``
     - 470 ps input delay
     - 771.4 / 260.4
     - 669.1 / 172.5
     - 30.4 / 224.4
     - 69.8 / 14.5
   * - ``wave_ready`` out
     - ``core_clk``
     - 470 ps output delay
     - 168.6 / -260.4
     - 270.9 / -172.5
     - 234.7 / 332.5
     - 169.1 / 89.8
   * - ``smp_valid``, ``smp_data``, ``smp_frame`` out
     - ``core_clk``
     - 425 ps output delay
     - 123.6 / -260.4
     - 225.9 / -172.5
     - 91.5 / 287.3
     - 82.2 / 40.3
   * - ``ring_in_valid``, ``ring_in_data`` in
     - ``ring_clk``
     - 4.0 ns input delay
     - 4246.8 / 210.7
     - 4143.2 / 123.0
     - 5505.0 / 5598.7
     - 22.6 / 3.8
   * - ``ring_out_valid``, ``ring_out_data`` out
     - ``ring_clk``
     - 4.0 ns output delay
     - 3753.2 / -210.7
     - 3856.8 / -123.0
     - 5455.5 / 5565.9
     - 157.7 / 80.9
   * - ``scan_in`` in (functional mode)
     - ``core_clk``
     - 376.5 ps input delay
     - 677.9 / 260.4
     - 575.6 / 172.5
     - 244.5 / 371.1
     - 40.0 / 16.1
   * - ``scan_out`` out (functional mode)
     - ``core_clk``
     - 376.5 ps output delay
     - 75.1 / -260.4
     - 177.4 / -172.5
     - 162.1 / 313.7
     - 163.6 / 91.4

- Every input port is timed with a BUFx4 (RVT) driving it, and every output with a 10 fF load.
- The min budgets are 0 against the mean register arrival, so an input may change right at the clock edge as the block's registers see it, and an output holds until that edge.
- In ``shift`` every port except ``core_clk``, ``scan_mode`` and ``scan_en`` has 4.0 ns either way against ``core_clk`` at 10 ns. Against the clock port this is 4306.3 / 264.6 ps for inputs and 3693.7 / -264.6 ps for outputs at SS, and 4201.5 / 174.6 and 3798.5 / -174.6 ps at FF (run 15).
- The reset ports are asynchronous. They are bounded by ``set_max_delay 800 -ignore_clock_latency`` to their synchronizers and have no hold relation.

Resets
------

Each clock domain has its own active-low reset port. A reset is asserted asynchronously and released through a two-stage synchronizer, two cycles of the receiving clock after the port rises. Each reset port must be held low for at least 40 ns, so that every synchronizer of it sees the pulse in the slowest receiving clock and a ring request sent just before the ring node sees a core reset still reaches the core inside it. The specification (section Resets) gives the internal effect of each.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Ports while it is asserted
     - First transfer after it ends
   * - ``core_rst_n``
     - ``wave_ready`` is low and no beat is taken. ``smp_valid`` is low, since the deskew leaves alignment. The ring node answers every access for this node with status 1 (core in reset) within 16 ring cycles and forwards other frames. The lane receivers are held in reset.
     - A beat offered in the first cycle after the release, with ``wave_ready`` high, is taken. Ring accesses are served normally from the first frame after the release. Samples leave again once the lanes have relocked at their first comma and realigned at the next common marker.
   * - ``lane_rst_nN``
     - Lane N writes nothing into its elastic buffer. ``smp_valid`` stops, since the deskew leaves alignment. The other lanes keep running and the ring and waveform ports work as usual.
     - The lane takes symbols from its first comma after the release. Samples leave again from the next common marker of the four lanes.
   * - ``ring_rst_n``
     - The ring node takes no frame and sends none (``ring_out_valid`` low). A request that waits for the core is cleared without an answer. Core state and registers are kept.
     - A frame that starts in the first ``ring_clk`` cycle after the release is taken and answered normally.

The PHY holds ``lane_rst_nN`` low while its recovery of lane N is unlocked.

Scan
----

The flow inserts eight chains from ``scan_in[i]`` to ``scan_out[i]``, balanced by flop count. The figures are from ``make scan-check`` on the run 15 netlist, which shifted zeros, ones and a random pattern through every chain at 100 MHz with no mismatch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0, 1, 3, 7
     - 2,211 each
     - 0
   * - 2, 5, 6
     - 2,211 each
     - 2 each
   * - 4
     - 2,211
     - 4

- Every chain inverts: ``scan_out[i]`` gives the complement of the bit shifted in, and the test program must expect it.
- ``scan_mode`` = 1 drives every lane and ring clock root from ``core_clk`` through its clock mux and holds every reset synchronizer output inactive. All 17,688 scan flops are then clocked by ``core_clk``, and a chain that changes domain does so through a lockup latch (10 in all).
- ``scan_en`` = 1 shifts and holds every clock gate open. ``scan_en`` = 0 with ``scan_mode`` = 1 captures.
- Shift runs at 100 MHz on ``core_clk``, with the port budgets of ``crsic_shift.sdc``. Both pins are static in functional use and must be tied to 0 there.
- In run 15, shift-mode hold passes at every corner (+17.98, +10.42 and +5.29 ps at SS, TT and FF). The ECO adds the hold buffers that shift mode alone needs, 83 in run 15 for 79 endpoints: on the ring reset's synchronizer inputs, on scan links, on SRAM data inputs and on register-to-register paths that are short in both modes, which the shift session reaches ahead of the functional hold repair.

Power
-----

The block's grid has M1 and M2 rails on every row, M5 and M6 straps at 5.4 um over the logic and the macros, M7 straps at 21.6 um, and M8 and M9 straps of 1.6 um at 25.2 um. The SRAMs take the M5 straps on their M4 supply bars. The supply pins are the M9 straps, vertical and running from y = 2.151 to 258.129 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 straps (centre x, um)
     - Feed points in the IR analysis (x, y in um)
   * - ``VDD``
     - 9.36 + 25.2 k, k = 0 to 12
     - every strap at y = 25.2, 75.6, 126.0, 176.4 and 226.8 (65 points)
   * - ``VSS``
     - 6.16 + 25.2 k, k = 0 to 12
     - every strap at y = 50.4, 100.8, 151.2, 201.6 and 252.0 (65 points)

The IR analysis models the chip grid above the block as horizontal straps of each rail every 50.4 um, crossing the block's M9 straps of the same rail, with a feed point at each crossing. The chip grid must reach the M9 straps at least at these points, or the block's IR figures do not hold.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Power in the workload run, TT 0.70 V
     - 79.4 mW (estimate): clock 13.2, sequential 14.2, combinational 12.1, SRAMs 40.0 (estimate); 1.6 mW of the total is leakage (run 15; release 1.0: 89.5 mW, clock 22.8)
     - sign-off power check, run 15
   * - SRAM power in the IR analysis
     - Liberty power of the workload run, plus 2 mW for each 2048x39 and 3 mW for the tap store (estimate)
     - sign-off configuration
   * - IR drop, ``VDD``
     - 15.2 mV, 2.17% of 0.70 V (estimate), worst at ``clock_branch_302`` (run 15)
     - sign-off IR check, run 15
   * - IR drop, ``VSS``
     - 14.7 mV, 2.10% of 0.70 V (estimate), worst at ``clock_leaf_9`` (run 15)
     - sign-off IR check, run 15

The sign-off power and IR checks of run 15 passed. The 3% limit of the specification is for this block alone. The drop of the chip grid down to the feed points adds to it, so the chip's share must be budgeted on top.

Open items and estimates
------------------------

Figures that rest on the typical-only SRAM views are estimates. The SRAM Liberty views exist only at the typical corner, so sign-off derates their arcs by 10% at every corner.

- Every timing path into or out of an SRAM inside the block, and so the block's internal slack figures near the macros. No port arc passes through an SRAM, since every SRAM output is registered first and no port reaches a macro directly.
- The total workload power of 79.4 mW, the SRAMs' share of 40.0 mW and the IR drop of each rail (run 15).

Setup passes in ``func`` at SS, with a worst slack of +5.78 ps. Hold passes in ``func`` at every corner (+17.98, +10.42 and +3.75 ps at SS, TT and FF) and in ``shift`` (+17.98, +10.42 and +5.29 ps). Slew, capacitance and the port buffers pass (run 15). The block keeps about 4 ps of hold margin at FF, and its worst hold path at FF is a port path, from ``ring_in_data[6]`` to the ring node's input register (+3.75 ps). Hold at a port path timed flat in the chip, with the chip's own extraction and clock, can read a few ps worse than in the block alone, so such paths should be checked in the chip's flat timing.

No item is open, and the project keeps no pending list: the utilization of release 1.0 (58.93%) is 57.93% in run 15, inside the bound of 56% + 2.

What was run for this note: ``make signoff`` of ``69d437d`` (run 15), whose hand-off stage wrote every view from the final database and read each one back, and ``signoff run signoff/crsic.toml --release`` on the same build. ``scripts/integration_tables.py`` printed the pin, budget and power figures and sign-off's clock figures from run 15's build, and the arc ranges of the model table were read from the read-back's tables. The views have not been placed in a chip, routed to or merged with SRAM layout.
