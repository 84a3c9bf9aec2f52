Buttress-CRSIC interface
========================

This note gives what is seen at the ports and registers of ``crsic``, enough to verify the block from its boundary. The function behind it is in the specification.

Ports
-----

Every output is driven straight from a flop, and no output depends on an input in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     -
     - west
     - recovered symbol clock of lane N, 124.8 MHz nominal
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - async
     - west
     - lane reset, low while the PHY's recovery is unlocked
   * - ``lane_data0`` to ``lane_data3``
     - in
     - 10
     - lane_clkN
     - west
     - one 8b/10b symbol a cycle, bit 9 first on the line; valid 3.2 ns after the rising edge at the pin, held 0.9 ns
   * - ``smp_valid``
     - out
     - 1
     - core_clk
     - east
     - a sample word is on ``smp_data``
   * - ``smp_data``
     - out
     - 128
     - core_clk
     - east
     - antenna a in bits 32a+31 to 32a, Q above I, two's complement
   * - ``smp_frame``
     - out
     - 1
     - core_clk
     - east
     - with ``smp_valid``, the word is sample 0 of a subframe
   * - ``wave_valid``
     - in
     - 1
     - core_clk
     - north
     - a waveform beat is offered
   * - ``wave_ready``
     - out
     - 1
     - core_clk
     - north
     - the block takes the beat offered in this cycle
   * - ``wave_data``
     - in
     - 64
     - core_clk
     - north
     - two waveform samples, the earlier in bits 31:0, Q above I
   * - ``wave_stream``
     - in
     - 3
     - core_clk
     - north
     - stream the load is for
   * - ``wave_last``
     - in
     - 1
     - core_clk
     - north
     - last beat of a load
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - south
     - register ring, from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - south
     - register ring, to the next node
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 1.0625 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     -
     - south
     - 100 MHz ring clock and its reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - south
     - test mode and scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - core_clk
     - south
     - scan chains, inserted by the flow

Port budgets in ``func`` are 425 ps of output delay on ``smp_``, 470 ps of input and output delay on ``wave_``, and 4.0 ns on ``ring_`` against ``ring_clk``. In ``shift`` every port has 4.0 ns against ``core_clk`` at 10 ns.

Sample stream
-------------

One word leaves for each sample of the four antennas while the lanes are aligned, at least 34 cycles after the previous one, with ``smp_valid`` high for one cycle. Each antenna's I and Q are :math:`\mathrm{sat}_{16}(x - \sum_s e_s)` as the specification defines them, so with no stream cancelling the word equals the received sample. No word leaves while the lanes are unaligned, and the first word after alignment is sample 0 of a subframe, with ``smp_frame`` high. There is no back-pressure.

Waveform load
-------------

A beat moves when ``wave_valid`` and ``wave_ready`` are both high at a rising edge of ``core_clk``. ``wave_ready`` is low during a core reset and in the cycle after a beat is taken, and high otherwise, so beats are taken at most every second cycle. The data, stream and last flag of a beat must be stable while ``wave_valid`` is high and ``wave_ready`` low. A load is 1024 beats for one stream, with ``wave_last`` on the last, and ``wave_stream`` must not change inside a load.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - first beat while the stream's buffer is EMPTY
     - the load is accepted and the buffer is LOADING
   * - last beat (the 1024th, with ``wave_last``) of an accepted load
     - the buffer is FULL and the waveform serves the stream's next reference symbol
   * - first beat while the buffer is FULL or IN_USE
     - the whole load is taken and discarded, ``load_discards`` counts it, the buffer is unchanged
   * - the stream's reference symbol starts while the load is under way
     - the symbol is not cancelled and ``skipped_symbols`` counts it; the rest of the load is discarded, ``load_discards`` counts it, and the buffer is EMPTY
   * - ``wave_last`` before the 1024th beat, or missing on it
     - the load ends at ``wave_last`` and is discarded, ``load_discards`` counts it, and the buffer is EMPTY
   * - ``wave_stream`` of ``STREAMS`` or above
     - the load is discarded and counted
   * - the buffer is needed by cancel or correlation
     - cancel and correlation only read a FULL or IN_USE buffer and loads only write a LOADING one, so they never meet on the buffer's port

Register ring
-------------

The ring carries frames of 8 bytes, one byte a cycle with ``ring_in_valid`` high for 8 consecutive cycles. A frame for this node whose valid falls early is dropped, and a frame for another node is forwarded as far as it came. The master keeps one frame on the ring at a time and waits for its answer.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Answer
   * - 0
     - hop count (0 to 127)
     - 0x80
   * - 1
     - bit 0: 1 for a write
     - bits 7:4 status, bits 3:1 zero, bit 0 as requested
   * - 2, 3
     - register address, high byte first
     - as requested
   * - 4 to 7
     - write data, high byte first (ignored on a read)
     - read data, or the written data

A node forwards a frame whose hop count is 1 to 127 with the count less one, and a frame whose hop count is 128 or above unchanged, each byte two ``ring_clk`` cycles after it arrived. It takes a frame with hop count 0 and sends its answer once the access is done. Hop-count addressing needs no strap, so the three instances are identical.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - the core is in reset; nothing was done
   * - 2
     - no register at that address; a read returns 0

During a ring reset the node takes nothing and sends nothing. During a core reset it answers every access with status 1 within 16 ring cycles. A ring reset while a request waits for the core clears it on the core side without an answer. Such an access is either done whole or not done at all; which of the two is free. An access whose request reaches the core before a core reset begins is either done and answered with status 0 or answered with status 1; which of the two is free.

Registers
---------

Registers are 32 bits at 16-bit word addresses. Unlisted bits read 0 and ignore writes. Counters saturate at their largest value and are cleared by a write of any value. Stream registers exist for s below ``STREAMS``; the others give status 2.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``id``
     - R
     - 0x43525349
     - block identifier
   * - 0x0001
     - ``config``
     - R
     - ``STREAMS``
     - [2:0] number of streams
   * - 0x0002
     - ``subframe``
     - RW
     - 0
     - write: [5:0] number for the next marker (0 to 39). Read: [5:0] current number (free while [8] is 0), [8] valid, [9] load pending
   * - 0x0003
     - ``loop_gain``
     - RW
     - 0x07040227
     - [5:0] ``corr_shift`` (1 to 63), [11:8] ``tap_shift``, [20:16] ``kp_shift``, [28:24] ``ki_shift``
   * - 0x0004
     - ``ecc_inject``
     - RW
     - 0
     - [1:0] data bits inverted in every sample buffer write, [9:8] in every waveform buffer write
   * - 0x0008
     - ``status``
     - R
     - 0
     - [0] aligned, [7:4] lanes up, [8] capture engine busy, [12] an update overran the capture horizon
   * - 0x0009
     - ``sample_cycles``
     - R, clear
     - 0
     - [15:0] most cycles any regenerator took for one sample's cancel
   * - 0x000A
     - ``update_cycles``
     - R, clear
     - 0
     - [17:0] most cycles from the end of a captured window to the last delay write of the last served stream
   * - 0x000B
     - ``deskew_errors``
     - R, clear
     - 0
     - [15:0] every framing error of a lane, aligned or not, and each loss of alignment by a word-check miss or a lane going down, so a control symbol inside a block counts two (its own and the next block boundary's)
   * - 0x000C
     - ``ecc_corrected``
     - R, clear
     - 0
     - [15:0] single errors corrected
   * - 0x000D
     - ``ecc_uncorrectable``
     - R, clear
     - 0
     - [15:0] double errors found
   * - 0x000E
     - ``load_discards``
     - R, clear
     - 0
     - [15:0] waveform loads discarded
   * - 0x0010 + N
     - ``lane_errors`` N
     - R, clear
     - 0
     - [15:0] code errors, [31:16] disparity errors of lane N
   * - 0x0020 + 16s
     - ``stream_control``
     - RW
     - 0
     - [0] enable
   * - 0x0021 + 16s
     - ``cell_timing``
     - RW
     - 0
     - [14:0] samples from the marker to the stream's subframe start (0 to 30,719)
   * - 0x0022 + 16s
     - ``normal_mask``
     - RW
     - 0
     - [13:0] reference symbols in normal subframes
   * - 0x0023 + 16s
     - ``mbsfn_mask``
     - RW
     - 0
     - [13:0] reference symbols in MBSFN subframes
   * - 0x0024 + 16s
     - ``mbsfn_pattern_low``
     - RW
     - 0
     - [31:0] subframes 0 to 31 that are MBSFN
   * - 0x0025 + 16s
     - ``mbsfn_pattern_high``
     - RW
     - 0
     - [7:0] subframes 32 to 39 that are MBSFN
   * - 0x0026 + 16s
     - ``timing``
     - RW
     - 1
     - [7:0] timing estimate :math:`\tau` (1 to 254)
   * - 0x0027 + 16s
     - ``frequency``
     - RW
     - 0
     - [23:0] frequency :math:`\phi` for the next reference symbol, signed
   * - 0x0028 + 16s
     - ``integrator``
     - RW
     - 0
     - [23:0] loop integrator :math:`\iota`, signed
   * - 0x0029 + 16s
     - ``updates``
     - R, clear
     - 0
     - [15:0] updates written for the stream
   * - 0x002A + 16s
     - ``skipped_symbols``
     - R, clear
     - 0
     - [15:0] reference symbols not cancelled for want of a waveform
   * - 0x002B + 16s
     - ``capture_skips``
     - R, clear
     - 0
     - [15:0] eligible windows not captured
   * - 0x002C + 16s
     - ``buffer_state``
     - R
     - 0
     - [1:0] 0 EMPTY, 1 LOADING, 2 FULL, 3 IN_USE
   * - 0x1000 + 8w + k
     - ``tap``
     - RW
     - none
     - tap k (0 to 7) of tap store word w (0 to 63): [31:24] delay, [23:12] Q, [11:0] I

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - tracker or ring access against a cancel read slot of the tap store
     - the slot wins; the other access waits for a free cycle, of which there are at least 14 a sample
   * - ring access to a tap against the tracker
     - the tracker's read, update and write of the word it works on go first, then the ring's read, or its read and write of the whole word back to back
   * - ring write of a stream's tap while the stream cancels
     - the new tap applies from the first sample whose slot read comes after the write; from which sample is free, so software writes taps while the stream is disabled
   * - ring write of stream configuration while the stream is enabled
     - taken at once; the effect on the current symbol is free
   * - writes to ``subframe``
     - the last value written before a marker is loaded at that marker
   * - ring write of ``timing``, ``frequency`` or ``integrator`` of a stream while its update is written
     - the ring write stands, as the next section gives cycle by cycle
   * - ring write of ``frequency`` alone
     - taken, but the next update sets the frequency from the integrator, so software writes both
   * - a counter's increment in the cycle of a clearing write
     - the clear wins
   * - an eligible window while the capture engine is busy
     - not captured, and ``capture_skips`` counts it
   * - two streams with eligible windows at the same sample
     - captured together if they share the window start, else by the capture rule of the specification
   * - a control symbol off a block boundary, a missing or extra marker on one lane, a write into a full deskew FIFO
     - counted in ``deskew_errors``; ``smp_valid`` stays low until the next common marker
   * - code or disparity error on a lane
     - counted in ``lane_errors``; the symbol is used as decoded

Ring writes during an update
----------------------------

After the stream's last tap write the tracker takes seven finishing steps, counts 0 to 6, in seven consecutive cycles, and then reads and writes the stream's four tap words to move the delays. At count 0 it reads the stream's ``timing`` and ``integrator``. It writes the moved timing at count 3 and the new integrator at count 4. The frequency :math:`\phi = \mathrm{sat}_{24}(\iota + (e \gg kp\_shift))` is formed at count 4 from the integrator that stands at the end of count 3, and written at count 6.

A ring write of one of these registers is taken by the core in one cycle. The table gives the outcome for a write of stream s taken in the cycle with count k of stream s's finishing steps. "Before" is any cycle before count 0, "after" any cycle after count 6. R is the value written, e the update's phase error, and :math:`\iota'` the new integrator, :math:`\mathrm{sat}_{24}(\iota + (e \gg ki\_shift))` of the integrator read at count 0.

.. list-table::
   :header-rows: 1

   * - Register written
     - Taken at
     - ``timing`` after the update
     - ``integrator`` after the update
     - ``frequency`` after the update
   * - ``timing``
     - before
     - R moved by the update's step, within 1 to 254
     - :math:`\iota'`
     - :math:`\mathrm{sat}_{24}(\iota' + (e \gg kp\_shift))`
   * - ``timing``
     - 0 to 6, after
     - R
     - :math:`\iota'`
     - :math:`\mathrm{sat}_{24}(\iota' + (e \gg kp\_shift))`
   * - ``integrator``
     - before
     - moved by the update's step
     - :math:`\mathrm{sat}_{24}(R + (e \gg ki\_shift))`
     - formed from that integrator
   * - ``integrator``
     - 0 to 3
     - moved by the update's step
     - R
     - :math:`\mathrm{sat}_{24}(R + (e \gg kp\_shift))`
   * - ``integrator``
     - 4 to 6
     - moved by the update's step
     - R
     - the value it held before count 4, unchanged by the update
   * - ``integrator``
     - after
     - moved by the update's step
     - R
     - :math:`\mathrm{sat}_{24}(\iota' + (e \gg kp\_shift))`
   * - ``frequency``
     - before
     - moved by the update's step
     - :math:`\iota'`
     - :math:`\mathrm{sat}_{24}(\iota' + (e \gg kp\_shift))`, which replaces R
   * - ``frequency``
     - 0 to 6, after
     - moved by the update's step
     - :math:`\iota'`
     - R

So a ring write taken from count 0 on always stands, and the update leaves that register as the write left it. No value that the update writes is formed from a value that a ring write replaced, and the frequency that an update writes is formed from the integrator that stands when it is written. An integrator written at count 4, 5 or 6 comes too late for the frequency formed at count 4, so that update writes no frequency, and the next update forms one from R. A write of a frequency before count 0 is replaced, as the shared-resources table says. A ring write of another stream's registers during these steps has no effect on the stream being updated.
