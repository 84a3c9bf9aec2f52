Buttress-CRSIC integration
==========================

``crsic`` is a flat hard block of 325.35 x 260.28 um in ASAP7, placed once per downlink component carrier (three times in the modem). It takes four 8b/10b lanes from the transceiver-interface PHY on the west edge, loads pilot waveforms from the shared transform engine on the north edge, talks to the register ring on the south edge and hands the cleaned 128-bit sample stream to the demodulator FFT on the east edge. The core runs at 1.0625 GHz. This note gives what chip integration needs to place, route, time and test the block from its hand-off views alone.

Release 1.2 is not yet signed off, because ``make signoff`` has not run from a clean checkout: on run 17's final database the ``signoff`` command gives SIGNOFF PASS and every own check of the project passes, as the steps below ran. The views come from run 17, ``make finish`` on 12 threads with the ECO's last session at ``d0df693``, whose steps of ``make signoff`` then ran as separate commands at ``d0df693`` (the hand-off read-back at ``27d92d6``). Every figure below comes from the final database of run 17, and the tables of pins, port budgets and power are printed from its build by ``scripts/integration_tables.py``. Figures that rest on the typical-only SRAM views are estimates and are marked so, and they are listed at the end.

The hand-off views were written from the final database of run 17, whose ECO gave 23 cells another flavor and added 62 shift-mode hold buffers, 4 slew buffers, 29 hold buffers, one clock delay cell and one repeater to the routed block. Every view was written and read back without a message, and every compared model arc lies inside its margin (read-back at ``27d92d6``).

Changes since release 1.1
-------------------------

Release 1.2 carries the tracker change and four RTL mends, and the block was laid out again from synthesis for them. For the chip, the changes are these.

- The pins are unchanged. We compared the 288 signal pins of run 17's abstract with the ports of release 1.1's RTL top and with release 1.1's pin table. Names and directions are the same, every pin is on the same edge and layer, the pins of each group come in the same order along the edge, and the first and last position of every group are the same to the nm. The die size and the 13 M9 straps of each supply are also unchanged.
- A ring access takes two core cycles more, and its answer leaves the ring node one ring cycle later. The register file takes the request toggle two flops after its synchronizer, and the ring node takes the answer toggle one flop after its own, so that a reset of either side is seen no later than the toggle it returns. The interface gives no fixed access time, so a ring master that waits for the answer needs no change.
- Each reset port must be held low for at least 40 ns (20 ns in release 1.1).
- The scan chains are three or four flops longer, and chains 4 to 7 no longer invert (see Scan).
- The subframe number is counted by a vote of the lanes. The marker writes of all lanes within 32 strobes are one marker, counted when at least half of the lanes that wrote it or are framed wrote it. A change of reference lane inside the skew, or a K28.3 lost or added on one lane, does not move the number. The number read over the ring is free while its valid bit is 0.
- The word that leaves as alignment is lost is cancelled like the words before it.
- A stream's estimate enters the sum only for a word that arrived while the stream was enabled, and the stream's clock gate stays open until the estimate of that last word is taken.
- A ring write of ``timing``, ``integrator`` or ``frequency`` that the core takes during a stream's finishing steps stands (Buttress-CRSIC interface, Ring writes during an update).

The model arcs moved little. The table compares the range of each model's arcs, model less block, with the figures that these notes gave for run 15 (release 1.1). It leaves out the reset ports in functional mode (see Views). No hold arc is optimistic in either run.

.. list-table::
   :header-rows: 1

   * - Model
     - Clock-to-output, run 15
     - Clock-to-output, run 17
     - Setup, run 15
     - Setup, run 17
   * - ``crsic_func_ss.lib``
     - -4.3 to -1.8 ps
     - -4.3 to -1.8 ps
     - -17.3 ps (``wave_data[29]``) to -1.5 ps
     - -19.1 ps (``wave_data[28]``) to -1.5 ps
   * - ``crsic_func_ff.lib``
     - -1.6 to +2.0 ps
     - -1.6 to +2.2 ps
     - -6.7 ps (``wave_data[29]``) to -0.9 ps
     - -7.6 ps (``wave_data[28]``) to -0.9 ps
   * - ``crsic_shift_ss.lib``
     - -4.3 ps
     - -4.3 ps
     - -5.9 ps (``lane_rst_n0``) to -1.5 ps
     - -5.2 ps (``lane_rst_n0``) to -1.5 ps
   * - ``crsic_shift_ff.lib``
     - -1.6 ps
     - -1.6 ps
     - -2.6 ps (``lane_rst_n0``) to -0.8 ps
     - -2.2 ps (``lane_rst_n0``) to -0.7 ps

The margins that the chip adds to the model arcs were raised after release 1.1 by up to 1 ps a group. No margin is higher than release 1.1's plus the 1 ps that its notes asked a chip to add where it allows no optimism at all, so a chip that did so needs no change.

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

The constraints of the repository (``constraints/func.sdc`` and ``constraints/shift.sdc``) place the port budgets at the mean clock arrival of the block's registers, through a helper of the sign-off tool. The hand-off SDC files move each budget to the clock port by the clock arrival of the reference register at that corner, late arrival for ``-max`` and early for ``-min``, so they need no script and hold plain numbers. Because the tree's delay differs between corners, each mode has one file per corner. The read-back times each file with ``crsic.v`` and ``crsic.spef`` at its own corner and compares the setup and hold slack of every port with the slack that the original constraints give on the database. In run 17 all 288 ports agreed within 0.1 ps in all four files.

Each timing model is written in a session that loads only its own corner, and from the constraints without ``set_driving_cell``, because the model writer would add the clock port's driver into every arc. The models carry no OCV derate and no uncertainty, and the chip applies its own. Their supply pins are Liberty ``pg_pin`` entries (``VDD`` at the corner's voltage, ``VSS``). The clock-to-output arcs are the late ones only, so the FF model gives hold at its outputs with the FF late delay, not the early one. Timed with propagated clocks, the models include the block's own clock insertion in every arc. With ideal clocks OpenSTA takes the model's clock tree latency out of its arcs.

The shift models carry no arcs at ``smp_data``, ``wave_data``, ``wave_stream``, ``wave_last``, ``scan_in`` and ``scan_out``. In shift mode the chip times these ports from ``crsic_shift.sdc`` or ``crsic_shift_ff.sdc`` with the netlist and SPEF, whose port slacks the read-back checks as above.

The read-back compares every arc of each model with the block's own timing at the model's corner: clock-to-output at every output, and setup and hold at every input except ``scan_en``, ``scan_mode``, the inputs whose model arcs reach more than one clock and, in functional mode, the reset ports. In run 17 the functional models compare 274 ports and the shift models 68 ports (124 arcs). Both sides have every compared budget at 0, no uncertainty and no derate, and 10 fF on each output, and the block's figures leave out the delay of the BUFx4 that the constraints put on each input and clock port, since the chip times its own driver there. The tables are ``build/flow/reports/handoff/handoff_arcs_*.txt``. An arc that is shorter in the model than in the block is optimistic, and the read-back fails where that exceeds the margin stated for the port.

Two faults were found this way and one was in the model writing. The writer times each output at the constraints' 10 fF and then adds the driver's delay from the pin's own capacitance up to the load that the chip gives, so the 10 fF was counted twice. Behind a weak driver this is large: in release 1.0, ``smp_data[0]`` was driven by an INVx1 with 0.68 fF of wire, and its model arc was 58.9 ps too long. Each output table is now moved down by that step. On release 1.0's database the SS model then gave 442.0 ps for ``smp_data[0]``, the block's own figure at a clock edge without slew. In run 17 it gives 445.1 ps against the block's 449.4 ps with the slew of the clock port's BUFx4, the 4.3 ps of the table below. The second was in the comparison. The block's figures counted the BUFx4 on the ``ring_clk`` port, which the model leaves out, and this made ``ring_out_data[0]`` look 14.9 ps optimistic.

What remains comes from the port slews. The models are written with no driver on any port, so the block's first stages see a step at each pin, while the block was closed with the slew of a BUFx4. The chip must add the margins below to the model's arcs. They hold while the slew at a pin is no slower than a BUFx4 gives. No hold arc is optimistic.

.. list-table::
   :header-rows: 1

   * - Model
     - Clock-to-output, model less block
     - Setup, model less block
     - Margin to add (ps)
   * - ``crsic_func_ss.lib``
     - -4.3 ps (``core_clk`` outputs) to -1.8 ps (``ring_out_*``)
     - -19.1 ps (``wave_data[28]``) to -1.5 ps
     - ``wave_data`` setup 21, other ``wave_*`` setup 4, ``lane_data0`` 6, other lanes 4, ``ring_in_*`` 6, ``scan_in`` 4, ``ring_out_*`` 3, other outputs 5
   * - ``crsic_func_ff.lib``
     - -1.6 ps (``core_clk`` outputs) to +2.2 ps (``ring_out_*``)
     - -7.6 ps (``wave_data[28]``) to -0.9 ps
     - ``wave_data`` setup 8, other ``wave_*`` 2, ``lane_data0`` 5, other lanes 3, ``ring_in_*`` 6, ``scan_in`` 2, outputs 3
   * - ``crsic_shift_ss.lib``
     - -4.3 ps at every output
     - -5.2 ps (``lane_rst_n0``) to -1.5 ps
     - ``lane_rst_n0`` 7, ``lane_rst_n3`` 6, ``lane_data0`` 6, other inputs 4, outputs 6
   * - ``crsic_shift_ff.lib``
     - -1.6 ps at every output
     - -2.2 ps (``lane_rst_n0``) to -0.7 ps
     - ``lane_rst_n0`` 4, other inputs 3, outputs 3

The figures are from run 17's read-back (``build/flow/reports/handoff/handoff_arcs_*.txt``), without the reset ports in the functional models (below). The margins are set in ``scripts/handoff_timing.tcl``. Each is the worst arc of its port group in the read-backs of release 1.0 (run 12), run 13 and run 15, plus 0.5 ps, rounded up to a whole ps, and no margin is lower than release 1.1 stated (which keeps ``wave_data`` at 21 ps at SS and the shift-mode outputs at 6 ps at SS). Every other arc of run 17 lies inside its margin. The closest are the setup arcs of ``lane_rst_n1`` in ``shift`` at SS (-3.9 ps against 4 ps) and of ``wave_data[28]`` in ``func`` at FF (-7.6 ps against 8 ps). The worst bit of ``wave_data`` changes from run to run, and ``wave_data[28]`` is 1.8 ps worse at SS than run 15's worst bit and 1.9 ps inside its margin. How much of its 19.1 ps comes from the port slew was not measured. The clock-to-output arcs at FF are compared late against late. The early side at the outputs has not been compared.

In functional mode the read-back leaves the reset ports out. The constraints bound them by ``set_max_delay 800 -ignore_clock_latency`` with no clock, so the block has no recovery figure to set against the model's arc, which is the synchronizer's recovery check written as a setup arc against the port's clock. Until the far-reset mend ``ring_rst_n`` reached two clocks and was left out for that reason. In shift mode the reset ports are compared. The chip bounds the reset ports as the block does (Port budgets).

Pins
----

Signal pins sit on the die edge, on M4 on the west and east edges and on M5 on the north and south edges. The pins of a group lie on the routing tracks, about 1 um apart on the west, north and south edges and about 0.65 um apart on the east edge. The table is printed from run 17's abstract (``SIZE 325.350 BY 260.280``, ``ORIGIN 0 0``). Positions are pin centres in um from the lower left corner of the die, and each of the 288 signal pins is 0.2 um deep and 0.024 um wide.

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
     - y = 233.244 down to 222.252 (uneven, steps 0.960 to 1.008 um, mean 0.999 um)
     - transceiver-interface PHY, lane 0
   * - west
     - the same for lane 1
     - M4
     - y = 168.156 down to 157.164 (uneven, steps 0.960 to 1.008 um, mean 0.999 um)
     - PHY, lane 1
   * - west
     - the same for lane 2
     - M4
     - y = 103.116 down to 92.124 (uneven, steps 0.960 to 1.008 um, mean 0.999 um)
     - PHY, lane 2
   * - west
     - the same for lane 3
     - M4
     - y = 38.028 down to 27.036 (uneven, steps 0.960 to 1.008 um, mean 0.999 um)
     - PHY, lane 3
   * - east
     - ``smp_data[0]`` to ``[127]``, ``smp_valid``, ``smp_frame``
     - M4
     - y = 4.140 up to 87.468 (uneven, steps 0.624 to 0.672 um, mean 0.646 um)
     - demodulator FFT
   * - north
     - ``wave_valid``, ``wave_ready``, ``wave_last``, ``wave_stream[0]`` to ``[2]``, ``wave_data[0]`` to ``[63]``
     - M5
     - x = 232.044 up to 301.020 (uneven, steps 0.960 to 1.008 um, mean 1.000 um)
     - shared transform engine
   * - south
     - ``ring_in_data[0]`` to ``[7]``, ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``, ``core_rst_n``
     - M5
     - x = 150.684 up to 161.676 (uneven, steps 0.960 to 1.008 um, mean 0.999 um)
     - previous ring node, ring clock and reset
   * - south
     - ``core_clk``
     - M5
     - x = 162.684
     - modem PLL clock tree
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - M5
     - x = 163.692 up to 189.660 (uneven, steps 0.960 to 1.008 um, mean 0.999 um)
     - chip test controller, next ring node

The abstract obstructs M1 to M7 over the whole block, so the chip routes over it on M8 and M9 only, between the block's M8 straps and around its M9 supply pins.

Clocks
------

``core_clk`` enters at the middle of the south edge and each lane clock at its lane's group on the west edge. The figures are the latest and earliest arrival of the rising edge at any register or SRAM clock pin, from the clock port, with the constraints' 5% OCV (``make clock-report``, run 17).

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
     - 268.4 to 333.0
     - 64.6
     - 180.1 to 229.6
     - 49.4
     - 350 ps insertion, 80 ps skew
   * - ``lane_clk0``
     - 8.0128 ns
     - 181.3 to 197.5
     - 16.2
     - 100.4 to 111.5
     - 11.0
     - 350 ps, 80 ps
   * - ``lane_clk1``
     - 8.0128 ns
     - 167.5 to 184.2
     - 16.7
     - 92.4 to 104.5
     - 12.2
     - 350 ps, 80 ps
   * - ``lane_clk2``
     - 8.0128 ns
     - 165.1 to 183.2
     - 18.1
     - 92.1 to 104.5
     - 12.5
     - 350 ps, 80 ps
   * - ``lane_clk3``
     - 8.0128 ns
     - 170.7 to 187.5
     - 16.9
     - 94.2 to 106.5
     - 12.2
     - 350 ps, 80 ps
   * - ``ring_clk``
     - 10 ns
     - 245.1 to 256.5
     - 11.4
     - 140.0 to 150.2
     - 10.2
     - 80 ps skew

- ``core_clk`` meets the 350 ps insertion target at SS, with its latest register at 333.0 ps, 17.0 ps inside the target, and 64.6 ps of skew. At FF the latest register is at 229.6 ps. The hand-off SDC and the models contain the block's own insertion at each corner.
- The lane clocks serve the PHY's hold window. The PHY holds each symbol 0.9 ns after the recovered edge at the pin, and the receiver's registers capture it at most 197.5 ps after that edge at SS and 111.5 ps at FF. These are the latest arrivals over the four lane clock rows of the table, both at ``lane_clk0``. The hold slack at the lane data pins is 814.6 ps at SS and 836.2 ps at FF (functional mode).
- Sign-off's report gives a clock skew figure of 76.0 ps (``clock_skew_ns``). It is the largest spread of clock arrival over the flop clock pins of one clock, in any mode and at any corner, without OCV and without the SRAM clock pins. The largest is ``core_clk`` in ``shift`` at SS, 250.4 to 326.4 ps, because in shift mode the muxes put the lane and ring registers on ``core_clk`` and their trees are not balanced against the core tree. Shift runs at 100 MHz and its hold passes at every corner. In ``func`` the same figure for ``core_clk`` is 59.6 ps at SS (250.4 to 310.0 ps), 49.0 ps at TT and 45.4 ps at FF, and the lanes are at most 27.3 ps (``lane_clk2`` at SS). The 80 ps target of the specification holds per clock domain in functional mode, which the table above gives with OCV and with the SRAM clock pins (64.6 ps for ``core_clk``). The two measures differ by more than the derate (in ``func`` at SS the earliest ``core_clk`` sink is at 250.4 ps for sign-off and at 268.4 ps in the clock report). Sign-off takes the midpoint of each sink's early and late arrival, and the timer gives the early path the low end of each input pin's capacitance range in the library, while the clock report reads the late arrival. Sign-off's port skew figure, 29.6 ps, is the spread at the port registers and is judged against each port's own limit.
- The clocks are asynchronous to each other. Every crossing is a Gray pointer or a qualified word under ``set_max_delay 800 -ignore_clock_latency``, and no two trees are balanced against each other. In run 17 every Gray pointer bus met its limits of 800 ps a bit and 250 ps of spread: worst path 149.1 ps and worst spread 21.6 ps at SS, 73.9 ps and 9.9 ps at FF (``gray_ss.txt``, ``gray_ff.txt``).

Port budgets
------------

The block assumes the budgets below outside each port, taken from the specification and set against the mean clock arrival of its own registers. The SDC columns give the same budget against the clock port, as in the hand-off SDC files. The last columns are the worst port slack that the block leaves inside the budget, with the original constraints (run 17).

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
     - 4514.8 / 4559.3
     - 814.6 / 836.2
   * - ``wave_valid``, ``wave_data``, ``wave_stream``, ``wave_last`` in
     - ``core_clk``
     - 470 ps input delay
     - 774.2 / 261.4
     - 671.9 / 174.5
     - 50.9 / 236.1
     - 56.6 / 6.6
   * - ``wave_ready`` out
     - ``core_clk``
     - 470 ps output delay
     - 165.8 / -261.4
     - 268.1 / -174.5
     - 208.7 / 318.6
     - 182.8 / 97.2
   * - ``smp_valid``, ``smp_data``, ``smp_frame`` out
     - ``core_clk``
     - 425 ps output delay
     - 120.8 / -261.4
     - 223.1 / -174.5
     - 95.5 / 292.5
     - 82.1 / 40.0
   * - ``ring_in_valid``, ``ring_in_data`` in
     - ``ring_clk``
     - 4.0 ns input delay
     - 4250.1 / 213.5
     - 4144.4 / 124.0
     - 5516.5 / 5603.5
     - 10.9 / 5.5
   * - ``ring_out_valid``, ``ring_out_data`` out
     - ``ring_clk``
     - 4.0 ns output delay
     - 3749.9 / -213.5
     - 3855.6 / -124.0
     - 5400.4 / 5545.9
     - 154.5 / 79.5
   * - ``scan_in`` in (functional mode)
     - ``core_clk``
     - 376.5 ps input delay
     - 680.7 / 261.4
     - 578.4 / 174.5
     - 199.1 / 337.4
     - 11.8 / 7.1
   * - ``scan_out`` out (functional mode)
     - ``core_clk``
     - 376.5 ps output delay
     - 72.3 / -261.4
     - 174.6 / -174.5
     - 175.5 / 332.9
     - 154.3 / 80.0

- Every input port is timed with a BUFx4 (RVT) driving it, and every output with a 10 fF load.
- The min budgets are 0 against the mean register arrival, so an input may change right at the clock edge as the block's registers see it, and an output holds until that edge.
- In ``shift`` every port except ``core_clk``, ``scan_en``, ``scan_mode`` has 4.0 ns max and 0 ps min, inputs and outputs alike, against ``core_clk`` at 10.0 ns. Against the clock port this is 4305.3 / 261.7 ps for inputs and 3694.7 / -261.7 ps for outputs at SS, and 4200.2 / 174.4 ps for inputs and 3799.8 / -174.4 ps for outputs at FF (run 17).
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
     - The ring node takes no frame and sends none (``ring_out_valid`` low). A request that waits for the core is cleared without an answer, and its access is either done whole or not done at all. Core state and registers are kept.
     - A frame that starts in the first ``ring_clk`` cycle after the release is taken and answered normally.

The PHY holds ``lane_rst_nN`` low while its recovery of lane N is unlocked.

Scan
----

The flow inserts eight chains from ``scan_in[i]`` to ``scan_out[i]``, balanced by flop count. The figures are from ``make scan-check`` on the run 17 netlist, which shifted zeros, ones and a random pattern through every chain at 100 MHz with no mismatch and no unknown bit.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - ``scan_out[i]``
   * - 0, 1
     - 2,215 each
     - 0
     - inverted
   * - 2, 3
     - 2,215 each
     - 2 each
     - inverted
   * - 4, 5, 6
     - 2,214 each
     - 2 each
     - true
   * - 7
     - 2,214
     - 0
     - true

- Chains 0 to 3 invert: ``scan_out[i]`` gives the complement of the bit shifted in. Chains 4 to 7 give the bit as shifted in. The test program must expect each chain's own polarity, which can change with every layout run.
- ``scan_mode`` = 1 drives every lane and ring clock root from ``core_clk`` through its clock mux and holds every reset synchronizer output inactive. All 17,716 scan flops are then clocked by ``core_clk``, and a chain that changes domain does so through a lockup latch (10 in all).
- ``scan_en`` = 1 shifts and holds every clock gate open. ``scan_en`` = 0 with ``scan_mode`` = 1 captures.
- Shift runs at 100 MHz on ``core_clk``, with the port budgets of ``crsic_shift.sdc``. Both pins are static in functional use and must be tied to 0 there.
- In run 17, shift-mode hold passes at every corner (+1.07, +3.85 and +5.21 ps at SS, TT and FF). The worst at SS and TT is the removal check of ``ring_rst_n`` at its reset synchronizer, a port path. The ECO adds the hold buffers that shift mode alone needs, 62 in run 17 for 58 endpoints, on elastic buffer write pointer synchronizers, on scan links, on SRAM address and data inputs and on register-to-register paths that are short in both modes, which the shift session reaches ahead of the functional hold repair.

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
     - 79.0 mW (estimate): clock 13.0, sequential 14.2, combinational 12.0, SRAMs 39.9 (estimate); 1.6 mW of the total is leakage
     - sign-off power check
   * - SRAM power in the IR analysis
     - Liberty power of the workload run, plus 2 mW for each 2048x39 and 3 mW for the tap store (estimate)
     - sign-off configuration
   * - IR drop, ``VDD``
     - 14.7 mV, 2.11% of 0.70 V (estimate), worst at ``clock_delay_964``
     - sign-off IR check (pass)
   * - IR drop, ``VSS``
     - 14.9 mV, 2.13% of 0.70 V (estimate), worst at ``clock_leaf_9``
     - sign-off IR check (pass)

The sign-off power and IR checks of run 17 passed. The 3% limit of the specification is for this block alone. The drop of the chip grid down to the feed points adds to it, so the chip's share must be budgeted on top.

Open items and estimates
------------------------

Figures that rest on the typical-only SRAM views are estimates. The SRAM Liberty views exist only at the typical corner, so sign-off derates their arcs by 10% at every corner.

- Every timing path into or out of an SRAM inside the block, and so the block's internal slack figures near the macros. No port arc passes through an SRAM, since every SRAM output is registered first and no port reaches a macro directly.
- The total workload power of 79.0 mW, the SRAMs' share of 39.9 mW and the IR drop of each rail (run 17).

Setup passes in ``func`` at SS, with a worst slack of +6.54 ps. Hold passes in ``func`` at every corner (+10.87, +9.60 and +5.50 ps at SS, TT and FF) and in ``shift`` (+1.07, +3.85 and +5.21 ps). Slew, capacitance and the port buffers pass (run 17). The block keeps about 5 ps of hold margin at FF. Its worst hold path in ``func`` at SS and TT is a port path, from ``ring_in_data[7]`` to the ring node's input register, which keeps +5.52 ps at FF, and in ``shift`` the removal check of ``ring_rst_n`` keeps +1.07 ps at SS. Hold at a port path timed flat in the chip, with the chip's own extraction and clock, can read a few ps worse than in the block alone, so such paths should be checked in the chip's flat timing.

No item is open, and the project keeps no pending list. The utilization is 57.92% in run 17, inside the bound of 56% + 2, and SLVT cells are 17.3% of all cells, under the specification's 35% (``make check-floorplan-final``).

What was run for this note: the steps of ``make signoff`` at ``d0df693`` on run 17's build, whose hand-off stage wrote every view from the final database and read each one back, and whose sign-off command gave SIGNOFF PASS. The read-back ran again at ``27d92d6`` and passed. ``scripts/integration_tables.py`` printed the pin, budget and power figures and sign-off's clock figures from run 17's build, and the arc ranges of the model tables were read from the read-back's tables. Every own check passed, with its failure on each bad input, after the read-back was corrected (the first read-back failed on ``ring_rst_n``, see Views). The release run of the sign-off command (``--release``) has not been made on run 17. The views have not been placed in a chip, routed to or merged with SRAM layout.
