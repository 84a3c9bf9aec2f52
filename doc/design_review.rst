Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. Each looked for one kind of failure (ordinary operation; limits, errors and mode changes; budgets), worked concrete cases through the plan, and reported only faults shown by a failing case. A second reading of the plan and the requirements added four cases, marked R2 below. The plan was fixed as stated, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - With exactly one control symbol per 64 data symbols, lanes at +100 and -100 ppm drift 24.6 symbols apart per millisecond and the leading lane's 32-entry FIFO overflows after about 0.6 ms.
     - serious
     - The four antennas share one sample clock at the transmitter, which adds or leaves out a K28.5 at a block boundary to fit its lane clock. The deskew emits a word once all four lanes hold a sample.
     - run ``deskew``
   * - DR2
     - A four-port interferer needs its ports 2 and 3 cancelled in symbol 1 while the lockstep correlation of symbol 0 (81,920 cycles) runs: 193% of one multiply-accumulate a cycle and two reads a cycle of a single-port waveform buffer.
     - serious
     - Cancel has priority on each regenerator and waveform buffer. Only streams whose next two symbols carry no reference correlate a capture, so a correlating regenerator never cancels.
     - run ``workload``
   * - DR3
     - A first-come capture always took symbol 0, so symbols 1 and 8 were never captured and ports 2 and 3 never updated.
     - serious
     - Captures go to the streams with the oldest update, looking ahead over the capture horizon. A four-port cell settles into captures in symbols 1, 4, 8 and 11.
     - run ``workload``, ``updates`` of every stream read back
   * - DR4
     - Unsynchronized interferers were cancelled on the serving cell's symbol grid: a cell 1,000 samples late had its pilot subtracted over 856 samples of data.
     - serious
     - Each stream runs its own symbol timer from the marker plus ``cell_timing``, cancels its whole symbol with the cyclic prefix, and is captured on its own FFT window.
     - run ``late_cell``
   * - DR5
     - One 14-bit mask applied in MBSFN subframes subtracted pilot in 18 of 40 masked symbols a frame where none was sent, and a capture there pulled the taps to zero.
     - serious
     - Normal and MBSFN masks per stream, a 40-bit subframe pattern, and a subframe count modulo 40 loaded over the ring.
     - run ``mbsfn``
   * - DR6
     - Four streams whose masks together mark every symbol left no window for tap-store writes.
     - serious
     - Cancel reads take 4 x ``STREAMS`` fixed slots a sample and the tracker uses the others at any time, never during the stream's own reference symbol.
     - run ``workload`` with masks that mark every symbol, ``update_cycles``
   * - DR7
     - A lane reset with the write pointer at 5 sends Gray 0111 to 0000 in one edge; the other lanes' FIFOs overflow; a core reset during a ring access accepted a transfer; gated units saw no edge for their synchronous reset.
     - serious
     - Each reset is synchronized into every domain it shares a crossing with. Either side's reset holds both pointers at 0 and the lane down, the deskew realigns at the next marker, the ring node answers with status 1 during a core reset, a ring reset clears a pending core request, and clock-gate enables are held on during reset.
     - runs ``lane_reset``, ``core_reset``, ``ring_reset``; gate-level runs from random starts
   * - DR8
     - K28.5 with one bit flipped is D28.5, so a block carries 65 data symbols and the lane stays one byte out until a reset.
     - serious
     - Every control symbol must fall on a block boundary and each K28.3 on the same sample of all lanes. A miss is counted, drops alignment and realigns at the next marker.
     - run ``lane_errors``
   * - DR9
     - The update deadline of 151,600 cycles was above the shortest gap with the lanes 200 ppm fast (151,598 cycles).
     - minor
     - The goal on ``update_cycles`` is 151,500.
     - run ``workload``, figure ``update_cycles``
   * - DR10
     - The stage budget left out skew and clock-path derate.
     - minor
     - 630 ps of logic between regions and 730 ps inside a cluster, and one more register on a broadcast stage over 630 ps.
     - placed timing at SS
   * - DR11
     - The stated macro powers would be counted twice, since sign-off adds ``power.macro_mw`` to each macro's Liberty power.
     - minor
     - ``macro_mw`` is set only where a gated macro clock brings a macro under its stated figure.
     - IR run, power per macro
   * - DR12
     - The platform's Verilog for ``fakeram7_64x256`` is an empty stub.
     - minor
     - The project writes the simulation model.
     - every bench and gate-level run
   * - not taken
     - MBSFN reference signals on port 4 with the extended cyclic prefix.
     - none
     - The streams are CRS ports 0 to 3 of interfering cells. An MBSFN interferer sends CRS in the first one or two symbols of its MBSFN subframes on the normal-CP grid (DR5).
     - run ``mbsfn``
   * - R2-1
     - Stream A at ``cell_timing`` 0 and stream B at 3,000 on the same ports: with a look-ahead of one symbol, A is captured every time and B's window always falls inside A's correlation.
     - serious
     - The look-ahead covers the whole capture horizon of 4,800 samples, so an older stream whose window comes during the horizon takes the next capture.
     - run ``offset_cells``
   * - R2-2
     - A load accepted whenever the stream neither cancels nor correlates can overwrite a waveform before its symbol, or be used half loaded.
     - serious
     - A load is taken only into an EMPTY buffer, is tied to the next reference symbol that starts after it completes, and is abandoned if that symbol starts first. Cancel and correlation use only a complete load.
     - run ``loads``
   * - R2-3
     - After a lane outage that spans markers, a timer that counts released markers continues with the wrong subframe number, and every MBSFN pattern is applied out of step.
     - serious
     - The deskew takes the marker writes of all lanes within 32 strobes as one marker and counts it when at least half of the lanes that wrote or are framed wrote it, whether aligned or not. The number is invalid when all lanes are down at once, and cancellation and capture then wait for a reload.
     - the lane-side unit bench (``make unit-frontend``): lane 0 reset across a marker, all lanes down, a missing marker, with the subframe number checked on every word, and lane 0 16 symbols late with the reference lane changing inside the skew and a K28.3 lost or added on lane 0; the top-level bench does not cover it, because an outage over a marker needs over one subframe of simulation
   * - R2-4
     - A tap with delay 100 of an interferer 1,000 samples late subtracts a wrapped waveform word over samples 1,000 to 1,099 and leaves the real signal in over 3,208 to 3,307.
     - serious
     - A tap contributes only while its delayed position lies in the symbol, cancel runs on for 255 samples after the symbol, and correlation starts after that tail.
     - run ``late_cell``

Functional ECO: ring writes during an update
--------------------------------------------

Release 1.1's tracker lost ring writes of ``timing``, ``integrator`` and ``frequency`` that the core took during a stream's finishing steps (Buttress-CRSIC interface, Ring writes during an update). The change was first made as an ECO on release 1.1's routed database, and its review worked the finishing steps count by count and the ECO's steps through that database. The block now carries the change in its RTL and layout, so rows E4 to E6 concern only the ECO's scripts in ``eco/``, which run at commit ``2fba883``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Software writes a new ``timing`` while the tracker is at count 1 of stream 0's finishing steps. At count 3 the tracker writes the value it read at count 0, moved by one step, and the write is lost. An ``integrator`` written at counts 0 to 3 is overwritten in the same way, and a ``frequency`` written at counts 0 to 5 is replaced at count 6.
     - serious
     - One flag per register records a ring write of the updated stream from count 0 on. The tracker skips its own write of a flagged register.
     - tracker bench (``make tracker-bench``), which fails on release 1.1's tracker (``make tracker-bench-base``)
   * - E2
     - An ``integrator`` written at count 4 or 5 stands, but the frequency written at count 6 was formed from the integrator read at count 0, so it matches neither the old loop state nor the new one. Guarding the integrator's own write alone (counts 0 to 3) leaves this window open up to the frequency write.
     - serious
     - The frequency is formed at count 4 from the integrator that stands at the end of count 3: the ring's value when it was written at counts 0 to 3, else the new integrator. An integrator written at count 4, 5 or 6 comes after that, so the update writes no frequency. A write taken at count 4 is not folded into that frequency, because the ring's data would then pass the 28-bit add in the cycle of the write, which missed setup at SS by 363.6 ps in the ECO's first trial (run 16).
     - tracker bench, integrator cases at counts 0 to 6
   * - E3
     - A ring write lands on a grid of about 10.6 core cycles and a stream passes its finishing steps once an update, so no top-level run can aim a write at a window of 3 to 7 cycles without reaching inside the design, which the sign-off bench may not do.
     - moderate
     - The windows are tested by a tracker-level bench that aims each write by the tracker's own count. The top-level bench gets a plain write and read-back of each register around an update and makes no claim on the window.
     - tracker bench; ``taps`` run of the patched bench
   * - E4
     - The registers of ``timing``, ``integrator`` and ``frequency`` sit behind clock gates of their own, whose enables carry the tracker's write cycles. A cone copy that compares only D inputs finds no change there and leaves the fault in the routed block.
     - serious
     - The ECO compares each register's D function and each gate's enable between the two syntheses, and drives the shared enable net of each changed gate's copies from the copied cone, keeping the gates and their places.
     - the ECO's cone report; sign-off's ``equiv`` against the patched synthesis
   * - E5
     - Three new flops added to one scan chain make it 2,214 flops long against 2,211 on the others, which breaks the floorplan check's scan balance (at most one flop apart).
     - moderate
     - Each new flop joins a different chain at that chain's flop nearest the tracker, with shift-mode hold checked on the new links.
     - ``make check-floorplan-final`` and ``make scan-check`` on the ECO database
   * - E6
     - Release 1.1's run took about 5 hours to the routed base (22 min to the tree, 4 h 25 min from it) and 42 to 62 min of sign-off. The ECO and its own sign-off come on top, which is more than one session of six hours can hold.
     - moderate
     - ``make signoff`` is one command resumed by its content stamps at a stage boundary, the base's final database, and each part fits in six hours. The README gives each stage's time and peak memory.
     - the release run's record

Reset-domain crossings
----------------------

The ring and the core keep running through each other's reset, and each far reset qualifies logic on the other side. The case below was worked cycle by cycle through the register file and the ring node.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - ``ring_in_reset`` came from a reset synchronizer, which clears at once when ``ring_rst_n`` falls, and it fed ``access_state``, ``tap_request``, ``response_toggle``, ``request_seen`` and the register write strobes, none of which the ring reset clears. A ring reset inside the capture window of the edge that ends a tap write's execute cycle can leave ``access_state`` in TAP_WAIT with ``tap_request`` at 0, and the port then answers nothing until a core reset. Other outcomes are ``tap_request`` held at 1 outside TAP_WAIT and a register half written. ``core_in_reset`` in the ring node had the same fault, and a core reset near a ring edge could answer an access that the core never performed, or one request twice.
     - serious
     - Each domain's synchronized reset reaches the other domain through a plain two-flop ``crsic_sync``, so it asserts on an edge of the receiving clock. The request toggle is taken two flops after its synchronizer and the answer toggle one flop after its own, so the return of a toggle that a reset clears is seen no earlier than the reset. Reset ports are held low for at least 40 ns, so a request sent just before the ring node sees a core reset still reaches the core inside it.
     - sign-off's ``crossings`` check, with the reset entry naming only the reset synchronizers whose domains the reset clears and a synchroniser entry for each qualifier; the ring-reset unit bench (``make unit-ring-reset``), with ring and core resets at every quarter cycle of each kind of access; runs ``ring_reset`` and ``core_reset``
