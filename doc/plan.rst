Buttress-CRSIC specification
============================

Buttress-CRSIC cancels the cell-specific reference signals (CRS) of up to five interfering pilot streams from the four antenna sample streams of one LTE downlink component carrier, ahead of the demodulator FFT. The modem has one instance per component carrier, three in all. The block is flat and is closed in ASAP7 at 1.0625 GHz (941.176 ps) at SS, 0.63 V, 100 C, with the transceiver-interface PHY to the west and the demodulator FFT to the east.

Each antenna arrives on its own serial lane as 8b/10b symbols on a clock recovered by the PHY. The lane receivers decode the symbols, the elastic buffers move them into the core clock, and the deskew unit lines up the four lanes on the frame marker and assembles one 128-bit word of four complex samples at 30.72 Msps. For every tracked stream, a regenerator rebuilds the interferer's pilot waveform at the antenna through eight delayed complex taps and the combiner subtracts the sum of all streams before the word leaves to the east. Between reference symbols the captured symbol is correlated against each stream's pilot waveform, and the tracker turns the correlations into new taps, a new timing estimate and a new frequency estimate.

The size parameter ``STREAMS`` sets the number of tracked streams. It is 4 in the delivered block and may be 2 to 5, which gives seven to ten SRAMs.

.. contents::
   :local:

Numbers used throughout
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Core clock period
     - 941.176 ps
     - 1.0625 GHz
   * - Sample rate
     - 30.72 Msps per antenna
     - LTE 20 MHz
   * - Core cycles per sample
     - 34.587 on average, 34 at least
     - 1062.5 / 30.72, paced by the lane strobe
   * - Lane symbol rate
     - 124.8 Msymbol/s nominal
     - 4 symbols a sample and one control symbol per 64 data symbols: 30.72 x 4 x 65/64
   * - Lane clock period
     - 8.0128 ns
     - 1 / 124.8 MHz
   * - Subframe
     - 30,720 samples, 14 symbols
     - 1 ms
   * - Symbol length :math:`L_j`
     - 2208 samples for symbols 0 and 7, 2192 for the others
     - normal cyclic prefix of 160 or 144 samples, then 2048
   * - Symbol start in a subframe
     - 0, 2208, 4400, 6592, 8784, 10976, 13168, 15360, 17568, 19760, 21952, 24144, 26336, 28528
     - cumulative :math:`L_j`
   * - FFT window of symbol j
     - from start + CP for 2048 samples
     -
   * - Capture horizon H
     - 4800 samples from the start of an FFT window
     - 2048 captured, 256 of cancel tail, at most 2410 of correlation at 34 cycles a sample, and the update

Lanes and framing
-----------------

A sample is four 8b/10b data symbols on its antenna's lane: I low byte, I high byte, Q low byte, Q high byte. The transmitter sends 16 samples (64 data symbols) per block and one control symbol ahead of each block. The control symbol is K28.3 (the frame marker) ahead of the first block of each 1 ms subframe and K28.5 (idle, also the comma) ahead of every other block. All four lanes share one sample clock at the transmitter. A lane whose clock runs fast against the sample clock adds a second K28.5 at a block boundary, and a slow one leaves out a K28.5 (never a K28.3), about once in 5,000 symbols at 200 ppm. A block boundary therefore carries zero, one or two control symbols, of which at most one is K28.3.

Symbols on ``lane_dataN[9:0]`` are captured on the rising edge of ``lane_clkN``. Bit 9 is the first bit on the line (bit a of abcdei fghj) and bit 0 the last (bit j). The PHY's word boundary is arbitrary, so the receiver finds it itself.

Lane receiver
~~~~~~~~~~~~~

``crsic_lane_rx`` runs on the lane clock.

- Comma alignment. The receiver keeps the previous word and forms a 20-bit window, earliest bit first. The symbol at offset k (0 to 9) is window bits 19-k down to 10-k. A comma is a symbol whose first seven bits are 0011111 or 1100000. The receiver takes the offset of every comma it sees, and starts at offset 0 after reset. It is locked from the first comma on, and only a reset unlocks it.
- Decoding. Standard 8b/10b (IEEE 802.3 clause 36 tables). K28.5 decodes as an idle and K28.3 as a marker. Every other code, including other K codes and any code whose 6b or 4b sub-block is not in the tables, decodes as a data symbol and raises ``code_error``. The byte of such a symbol and the disparity check of its sub-blocks are free.
- Running disparity. It starts from the first comma (a comma that begins 0011111 is sent at negative disparity). A sub-block whose disparity does not fit the running disparity raises ``disparity_error``, and the symbol is decoded as usual. The running disparity then follows the received symbol.
- Before lock nothing is written to the elastic buffer. After lock, every symbol is written.

Elastic buffer
~~~~~~~~~~~~~~

``crsic_elastic_buffer`` holds 8 entries of 12 bits: ``{code_error, disparity_error, kind[1:0], byte[7:0]}``, with kind 0 data, 1 idle (K28.5) and 2 marker (K28.3). The write side runs on the lane clock and the read side on ``core_clk``. Both pointers are 4-bit Gray counts. The write pointer crosses to the core through a two-flop ``crsic_sync``, and an entry is read only after the synchronized write pointer shows it written, so the entry itself needs no synchronizer. The read pointer does not cross. A full check on a read pointer two lane cycles old reads about two entries high and would block writes near the drop threshold, while the rate matching keeps the fill at 7 or below, so the write side writes every symbol without a check.

The read side is paced by a strobe shared by the four lanes at the nominal 124.8 MHz. The deskew unit makes it with a phase accumulator: each core cycle adds 1248, and when the sum reaches 10625 it wraps by 10625 and the strobe is asserted for that cycle. Consecutive strobes are 8 or 9 cycles apart, and any four consecutive intervals add up to 34 or 35 cycles.

The fill is the synchronized write pointer less the read pointer (0 to 8). After a reset the read side waits until the synchronized write pointer has shown 0 and then until the fill reaches 4, and the lane is then up. On each strobe of an up lane, with head the oldest entry:

1. fill 0: nothing is read, and the underflow is counted as a framing error in the deskew.
2. head is an idle and fill is above 5: the idle is dropped and the entry behind it is popped and passed on in the same strobe, so the buffer drains by two. The second entry's error bits are counted a cycle later.
3. head is an idle and fill is below 3: the idle is passed on and not popped (repeated).
4. otherwise the head is popped and passed on.

With the transmitter's rate matching the fill stays near 4, and the thresholds cover 200 ppm with a wide margin. The error bits of an entry are counted once, when it is popped or dropped.

A reset on either side holds both pointers at 0 and the lane down. The lane reset is synchronized into the core domain and the core reset into each lane domain for this purpose.

Deskew
~~~~~~

``crsic_deskew`` runs on ``core_clk``. For each lane it checks the block structure and writes data symbols, not control symbols, into a 32-entry FIFO of 10-bit entries ``{flag[1:0], byte[7:0]}``. The flag is 0 for none, 1 for the first byte of a block, 2 for the first byte of a subframe and 3 for a byte that follows a framing error.

Block check, per lane, with a data count from 0 to 64 and a pending flag:

- After the lane comes up, data symbols are discarded until the first control symbol.
- A control symbol at count 0 or 64 is legal. The count becomes 0 and the pending flag becomes 2 for K28.3 or when it was 2 already, else 1.
- A control symbol at any other count is a framing error. The count becomes 0 and the pending flag 3.
- A data symbol at count 0 is written with the pending flag, and the count becomes 1.
- A data symbol at count 64 is a block boundary whose idle was left out. It is written with flag 1, or 3 when an error is pending, and the count becomes 1.
- Any other data symbol is written with flag 0 and the count increments.
- A write into a full FIFO is a framing error of that lane, and the byte is lost.

Note that a K28.5 turned into D28.5 by one bit error is taken for a left-out idle and a data byte, so the lane's bytes are one place late until the next control symbol arrives at count 1 and raises the error.

The read side is either aligned or not. While not aligned, a lane whose head entry does not carry flag 2 is popped one entry a cycle. A lane whose head carries flag 2 waits. When all four heads carry flag 2 and every FIFO holds 4 entries or more, the deskew is aligned. A lane that waits with a full FIFO drops its head, to avoid a deadlock when another lane lost its marker.

While aligned, as soon as every FIFO holds 4 entries or more, the deskew pops 4 entries from each and checks them:

- no entry carries flag 3,
- entries 1 to 3 of every lane carry flag 0,
- entry 0 carries the same flag on all four lanes,
- flag 2 comes exactly when the sample index is 0, that is 30,720 samples after the last one.

When all hold, the sample word is emitted with ``sample_valid`` for one cycle. Lane a gives bits 32a+15 to 32a (I, entry 1 then entry 0) and 32a+31 to 32a+16 (Q, entry 3 then entry 2). A miss, a framing error of an aligned lane, or a lane that goes down makes the deskew unaligned without emitting the word, and the error is counted. Alignment then returns at the next common marker.

Because each lane delivers at most one symbol a strobe, consecutive samples are at least 34 cycles apart.

Frame timer and subframe number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame timer counts the sample index (0 to 30,719) of every emitted word, from 0 at a word with flag 2. The subframe number (0 to 39) advances at each marker. Because K28.3 carries no number, the deskew counts markers as they are written into the FIFOs, whether aligned or not. The first marker written on any lane opens a window of 32 strobes, one FIFO depth, which holds the writes of one marker on all lanes at any skew that the FIFOs can align. A lane votes when it wrote a marker in the window or is framed at its close, that is, up and past its first control symbol. The window counts as one marker when at least half of the voters wrote one. A lane that comes up after its own marker stays unframed until its next block and has no vote.

At each aligned word with flag 2 the subframe number becomes the loaded value if a load is pending, else the old number plus the markers counted since the previous aligned marker, modulo 40. All four lanes wrote the marker of that word, so a window still open then counts at once and closes. A lane outage over several subframes therefore does not shift the number, whichever lanes go down, and neither does a K28.3 lost or added on one lane while the other three are up. The number is valid once loaded over the ring and becomes invalid when all four lanes are down at once. Cancellation and capture need a valid number.

Stream timing
-------------

Each stream is one CRS port (0 to 3) of one interfering cell. Its registers are given in the interface description: ``enable``, ``cell_timing`` (0 to 30,719 samples), ``normal_mask`` and ``mbsfn_mask`` (14 bits, bit j for symbol j) and ``mbsfn_pattern`` (40 bits, bit f for subframe f of four frames).

Each stream runs its own subframe timer of the stream time t (0 to 30,719), its symbol j (0 to 13), the offset o in the symbol and its own subframe number f. In every emitted word whose sample index equals ``cell_timing``, the timer is set to t = 0, j = 0, o = 0, f is set to the current subframe number, and the stream is running, so a ``cell_timing`` written between markers takes effect at its next match, in the current subframe if it lies ahead. Otherwise the timer advances by one sample with every emitted word, and f advances by 1 modulo 40 when t wraps. When the deskew leaves alignment, every stream timer stops and the stream is no longer running. Cancels stop, and a buffer that is IN_USE without a correlation that still needs it is released. Configuration registers of a stream must be written while the stream is disabled. A disabled stream has no reference symbols or eligible windows, and its buffer, pending frequency and counters stay as they are.

Symbol j of the stream's subframe f is a reference symbol when bit j of its mask is set, the mask being ``mbsfn_mask`` if bit f of ``mbsfn_pattern`` is set and ``normal_mask`` otherwise. A symbol is eligible for capture when it is a reference symbol and neither of the next two symbols of the stream (j+1 and j+2, continuing into the next subframe with its own mask) is one. The next reference symbol then starts at least H samples after the FFT window starts.

Waveform buffers and loads
--------------------------

Each stream has a 2048-word waveform buffer holding the pilot waveform of its next reference symbol in the time domain, without cyclic prefix, loaded over the north port by the modem's shared transform engine. A load is 1024 beats of two samples for one stream (sample 2i in bits 31:0, sample 2i+1 in bits 63:32, Q above I in each) and ends with ``wave_last`` on the 1024th beat. Beats are accepted at most every second cycle.

The buffer of each stream has four states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - EMPTY
     - no waveform
     - the first beat of a load for the stream is accepted (LOADING)
   * - LOADING
     - a load is under way
     - its last beat arrives (FULL), or the stream's reference symbol starts (the load is abandoned, the rest of its beats are discarded, EMPTY)
   * - FULL
     - a complete waveform waits for the next reference symbol
     - the stream's reference symbol starts (IN_USE)
   * - IN_USE
     - cancel or correlation uses the buffer
     - the cancel tail ends without a capture for the stream, or the capture engine goes idle after a capture that served the stream (EMPTY)

A load that starts in FULL or IN_USE, a load whose ``wave_last`` comes early or late, and a load for a stream number of ``STREAMS`` or above are discarded to their last beat and counted in ``load_discards``. A load that is abandoned is counted too. A load is thus tied to the first reference symbol of its stream that starts after its first beat and after its last beat. A reference symbol that starts with the buffer not FULL is not cancelled, and ``skipped_symbols`` of the stream counts it. Because the buffer holds one waveform, a stream whose mask marks two consecutive symbols will have the second skipped.

Cancellation
------------

A stream cancels a reference symbol that starts at stream sample S with its buffer FULL. From S it cancels for :math:`L_j + 255` samples: the symbol itself and a tail of 255 samples for the longest tap delay. For the sample at position p = t - S (0 to :math:`L_j` + 254), the estimate for antenna a is

.. math::

   e_a(p) = \mathrm{sat}_{16}\Big(\big(\sum_{k=0}^{7} [0 \le p - d_{a,k} < L_j]\; h_{a,k}\, w(p - d_{a,k}) + 2^{10}\big) \gg 11\Big)

computed separately for I and Q, with the complex product :math:`h w` taken in full precision (I: hI wI - hQ wQ, Q: hI wQ + hQ wI) and the sum in 32 bits. Here :math:`h_{a,k}` is tap k of antenna a (12-bit signed I and Q, 2048 is 1.0) and :math:`d_{a,k}` its delay (0 to 255 samples), both from the tap store. A tap contributes only while the delayed position lies in the symbol, so a delayed path is cancelled over its own span, cyclic prefix included. The shift is arithmetic (floor) and sat16 clamps to -32768 to 32767.

The rotated waveform at symbol position q (cyclic prefix included, q may be negative in correlation) is

.. math::

   w(q) = \mathrm{rot}\big(W[(q - CP_j) \bmod 2048],\; \theta_0 + \phi\, q\big)

where W is the buffer, :math:`CP_j` the cyclic prefix of the symbol, :math:`\phi` the stream's frequency (24-bit signed, in units of :math:`2^{-32}` turn per sample) and :math:`\theta_0` the stream's NCO phase at S (32 bits, modulo :math:`2^{32}`). The NCO of each stream adds :math:`\phi` to its phase with every emitted word while the stream is enabled or a capture serves it, whether or not it cancels. It starts from 0 after a core reset and holds its phase otherwise. A new frequency written by the tracker or over the ring is pending until the start of the stream's next reference symbol (cancelled or skipped). In the word where that symbol starts, :math:`\theta_0` is the phase before the word's addition, and the pending frequency is committed before the addition.

The rotation takes the top 10 bits of the phase, m = :math:`\theta \gg 22`, and a sine table of 257 entries :math:`T[i] = \mathrm{round}(32767 \sin(2\pi i / 1024))` for i = 0 to 256 (round half away from zero). With quadrant :math:`r = m \gg 8` and :math:`u = m \bmod 256`, the sine is T[u], T[256-u], -T[u], -T[256-u] for r = 0 to 3, and the cosine is the sine of m + 256 (mod 1024). Then, in full precision,

.. math::

   \mathrm{rot}(W, \theta)_I = \mathrm{sat}_{16}((W_I c - W_Q s + 2^{14}) \gg 15), \quad
   \mathrm{rot}(W, \theta)_Q = \mathrm{sat}_{16}((W_I s + W_Q c + 2^{14}) \gg 15).

The combiner delivers, per antenna and separately for I and Q, :math:`y = \mathrm{sat}_{16}(x - \sum_s e_{s,a})` with the sum in 19 bits, where x is the received sample and :math:`e_{s,a}` is 0 for a stream that does not cancel this sample. ``smp_frame`` marks the word of sample index 0. Words leave in the order they arrived, with a fixed latency.

Sample schedule and tap store
-----------------------------

The tap store is one 64x256 macro with one word per (stream, antenna) at address 4s + a. Tap k sits in bits 32k+31 to 32k as ``{delay[7:0], Q[11:0], I[11:0]}``. Words 4 x ``STREAMS`` to 63 are free.

Every emitted word starts a sample schedule of 34 cycles, cycle 0 being the cycle of ``sample_valid``. In cycle 8a + s + 1 (a = 0 to 3, s below ``STREAMS``) the store reads word 4s + a for the cancel, whether or not the stream cancels. The word is on the registered 256-bit tap bus in cycle 8a + s + 4, and regenerator s captures it there. Each regenerator then issues the eight multiply-accumulates of antenna a in cycles 8a + s + 5 to 8a + s + 12, one a cycle, so it issues 32 a sample in cycles s + 5 to s + 36. Every other cycle of the store is free for the tracker and for test access over the ring, which is at least 34 - 4 x 5 = 14 a sample. The tracker never writes a stream's words while that stream cancels, because its updates land in the gap after the tail.

``sample_cycles`` holds the largest number of cycles from the first to the last multiply-accumulate issued by any regenerator for one sample in cancel mode, inclusive. It is 32 when nothing stalls the cancel.

Capture and correlation
-----------------------

The capture unit writes the 2048 received samples (before cancellation) of an FFT window of one eligible reference symbol into the four sample buffers, and the regenerators of the streams it serves then correlate it. The capture engine is busy from the start of the window until H = 4800 samples have passed and the update is written. If the update is not written by then, ``update_overrun`` is flagged. When the served streams' update is written and the engine goes idle, their buffers are released. If the deskew leaves alignment, a correlation already started runs to its end and its update is written, and the engine is then idle. A capture whose correlation has not started when alignment is lost is abandoned, updates nothing, and releases its streams' buffers at once.

Choosing a capture. At the start of each FFT window of an eligible symbol, while the engine is idle, let C be the running, enabled streams whose eligible window starts now with the buffer IN_USE for this symbol (they share the window start, so they have the same grid), and let A be the other running, enabled streams that have an eligible window starting 1 to H - 1 samples later (by their current timers and masks, whatever their buffers hold). Each stream has a capture sequence number, 0 after reset, set to a common counter (incremented first) when a capture serves it. A smaller number means an older update. If the smallest number in A is smaller than the smallest in C, the window is skipped for all of C, so that the oldest stream gets the next capture. Otherwise the window is captured for all of C. Every eligible window of a stream that is not captured increments its ``capture_skips``.

For a four-port cell (ports 0 and 1 in symbols 0, 4, 7 and 11, ports 2 and 3 in symbols 1 and 8) this settles into captures in symbols 1, 4, 8 and 11 from the second subframe on, and for two cells 3,000 samples apart on the same ports the two alternate.

Correlation. It starts in the word 2304 samples after the window start, once the cancel tail of every served stream has ended. The first index is issued 48 cycles after that word's cycle 1, and the 81,920 indices (4 x 10 x 2048) follow one a cycle with no stall. Each served regenerator takes the delays of its four tap words from the tap bus in the word where the correlation starts. For antenna a = 0 to 3, lag i = 0 to 9 and index m = 0 to 2047, in that order, the capture unit reads sample buffer a at m and broadcasts the sample to all regenerators, and each served regenerator reads its own waveform buffer. The lag is :math:`\ell = \tau - 1` for i = 0, :math:`\tau + 1` for i = 1 and :math:`d_{a,i-2}` for i = 2 to 9, where :math:`\tau` is the stream's timing estimate and the delays are taken as they were when the correlation started. Each result is

.. math::

   c_{a,i} = \sum_{m=0}^{2047} x_a[m]\; \overline{w(CP_j + m - \ell)}

with I: xI wI + xQ wQ and Q: xQ wI - xI wQ, in 44 bits. The rotation uses the NCO phase and frequency that the captured symbol was cancelled with.

Tracker
-------

``crsic_tracker`` serves every stream that a correlation served, in stream order within each result. With the gains ``corr_shift`` (1 to 63), ``tap_shift`` (0 to 15), ``kp_shift`` and ``ki_shift`` (0 to 31) from the ``loop_gain`` register:

- Channel estimate of each result: :math:`\hat h = \mathrm{sat}_{12}((c + 2^{corr\_shift - 1}) \gg corr\_shift)`, per component. It equals the tap only when the waveform's energy over its 2048 samples (the sum of :math:`I^2 + Q^2`) is :math:`2^{corr\_shift + 11}`, so the transform engine scales its loads to that. Any other scale leaves the cancel with a gain error.
- Taps. For i = 2 to 9 (tap k = i - 2) the tracker reads word 4s + a, sets :math:`h_k \leftarrow \mathrm{sat}_{12}(h_k + ((\hat h - h_k) \gg tap\_shift))` per component, keeps the delay, and writes the word back. Words are read and written in free cycles of the store.
- Timing. :math:`E = \sum_a |\hat h_{a,0}|` and :math:`D = \sum_a |\hat h_{a,1}|`, with :math:`|z| = |z_I| + |z_Q|`. The step is +1 if D > E + (E >> 3), -1 if E > D + (D >> 3), and 0 otherwise. Then :math:`\tau \leftarrow \min(254, \max(1, \tau + step))`.
- Frequency. :math:`e = \sum_a (\hat h_Q h_I - \hat h_I h_Q)` over tap 0 of each antenna (i = 2), with h the tap before its update. Then :math:`\iota \leftarrow \mathrm{sat}_{24}(\iota + (e \gg ki\_shift))` and :math:`\phi \leftarrow \mathrm{sat}_{24}(\iota + (e \gg kp\_shift))`, where :math:`\iota` is the stream's integrator. This is a second-order loop, since :math:`\phi` follows the integral of the phase error as well as the error itself.
- After the stream's last tap write the tracker takes its finishing steps, which write :math:`\tau`, :math:`\iota` and the pending :math:`\phi`. It then moves every delay of the stream by the step, clamped to 0 to 255, with one more read and write of each of the stream's four words.
- A ring write of :math:`\tau`, :math:`\iota` or :math:`\phi` that the core takes once the tracker has read the stream's loop state stands, and the update then leaves that register alone. The frequency is formed from the integrator that stands when it is formed (Buttress-CRSIC interface, Ring writes during an update).

``update_cycles`` holds the largest number of cycles from the end of a captured FFT window to the last delay write of the last stream that the capture served. The update must land before the next reference symbol of every served stream, which eligibility guarantees when it takes under 151,500 cycles.

SECDED
------

Every word of a 2048x39 buffer is a 32-bit sample ``{Q, I}`` with 7 check bits. Data bit i (0 to 31) sits at codeword position :math:`p_i`, the i-th position from 1 to 38 that is not a power of two. Check bit c_b (b = 0 to 5) is the XOR of the data bits whose position has bit b set, and the stored word is ``{parity, c[5:0], data[31:0]}``, where parity is the XOR of the 38 other bits. On a read, the syndrome is the recomputed check bits XOR the stored ones, and the overall parity is the XOR of all 39 bits. A nonzero syndrome with odd parity is a single error: a data bit at that position is inverted and the error counted as corrected. A nonzero syndrome with even parity is a double error: the data is used as read and the error counted as uncorrectable. A zero syndrome with odd parity is an error in the parity bit and is counted as corrected. The ``ecc_inject`` register inverts chosen data bits of every word written, to test the decoders.

Register ring
-------------

The block is one node of the modem's 8-bit register ring on ``ring_clk``. Frames, addressing and the register map are given in the interface description. The ring node passes frames for other nodes through, and takes frames whose hop count is 0. Its request crosses to the core by a toggle handshake with held data, and the answer returns the same way.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 941.176 ps
     - modem PLL
     - everything but the lanes' front ends and the ring node
   * - ``lane_clk0`` to ``lane_clk3``
     - 8.0128 ns
     - PHY recovery, asynchronous to the core and to each other
     - lane receiver and elastic buffer write side
   * - ``ring_clk``
     - 10 ns
     - port, asynchronous
     - ring node

The only crossings are these: the elastic buffers' write pointers in Gray code through two-flop synchronizers, elastic buffer entries qualified by the synchronized write pointer, ring request and answer data qualified by a synchronized toggle, each reset through a reset synchronizer into every domain whose flops it clears, and the ring and core resets, as their own reset synchronizers give them, into each other's domain through a plain two-flop synchronizer.

Resets
~~~~~~

Each domain has an active-low reset port, ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3`` and ``ring_rst_n``. A reset is asserted asynchronously and released through ``crsic_reset_sync`` two cycles of the receiving clock after the port rises. Control flops reset synchronously from that output, and datapath flops have no reset. A lane reset also clears the read side of its elastic buffer, and the core reset every write side, each through a ``crsic_reset_sync`` of that side's clock. While a domain is in reset every clock-gate enable in it is held on, so that the synchronous reset sees clock edges.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``lane_rst_nN``
     - Lane N's receiver unlocks. Both pointers of its elastic buffer are held at 0 and the lane is down. The deskew leaves alignment, flushes the lane's FIFO, and realigns at the next common marker after the lane is up again. Other lanes keep running and their FIFOs are kept from overflowing by the unaligned read side.
   * - ``core_rst_n``
     - All core state and registers return to their reset values, and the SRAM contents are kept. Every elastic buffer holds its pointers at 0, and each lane receiver is held in reset and relocks at the first comma after the core reset ends. ``wave_ready`` is low. The ring node answers every access for this node with status 1 (core in reset) and forwards other frames.
   * - ``ring_rst_nN``
     - The ring node drops any frame it holds. The core side clears a pending request without answering it. Core state and registers are kept.

A reset ends when its synchronizer releases, two cycles of the receiving clock after the port rises. Each reset port must be held low for at least 40 ns. Every synchronizer of it then sees the pulse in the slowest receiving clock, and a request that the ring node sends just before it sees a core reset still reaches the core inside that reset. No port accepts a transfer while the logic behind it is in reset: ``wave_ready`` is low during a core reset, the ring node takes no frame during a ring reset, and a lane writes nothing into its elastic buffer during either of the resets of that lane. An access in the first cycle after a reset ends is served normally.

The ring and the core keep running through each other's reset, so there the far reset only qualifies logic: ``ring_in_reset`` in the register file and ``core_in_reset`` in the ring node. Each is the far domain's reset, taken from that domain's ``crsic_reset_sync`` (which clears at once when the port falls), through a plain two-flop ``crsic_sync`` of the receiving clock, with no clear, so it asserts and releases on a clock edge and every flop that it qualifies sees it in the same cycle. The register file takes the request toggle two flops after its synchronizer, and the ring node takes the answer toggle one flop after its synchronizer. The return of a toggle that a reset clears is therefore seen no earlier than the reset itself. A ring reset that falls before the fifth ``core_clk`` edge after the request toggle moves is seen in the access's execute cycle at the latest, so nothing of that access is done.

Modes
~~~~~

- ``func`` times all six clocks.
- ``shift`` holds ``scan_mode`` and ``scan_en`` at 1. ``crsic_clock_mux`` then drives each lane and ring root from ``core_clk``, which is timed at 10 ns. Clock gates (ICGx1) take ``scan_en`` on their test enable, and every reset synchronizer output is forced inactive by ``scan_mode``.
- Scan is inserted by the flow in eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced by flop count. A chain stays in one domain or has a lockup latch at each change, and neither a chain nor a domain run ends on the first stage of a synchronizer, so that no first stage drives a lockup latch or a port.

Unit boundaries
---------------

The units and their main connections are listed here so that each can be built and tested on its own. Cycle numbers count from the ``sample_valid`` cycle of a word.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``crsic_lane_rx`` x4
     - lane
     - comma alignment, 8b/10b decode, error flags
   * - ``crsic_elastic_buffer`` x4
     - lane, core
     - storage, Gray pointers, idle drop and repeat
   * - ``crsic_deskew``
     - core
     - lane strobe, block check, FIFOs, alignment, sample assembly, frame timer, lane error counters
   * - ``crsic_sequencer``
     - core
     - stream timers, reference symbols, cancel windows, capture choice, tap store read slots
   * - ``crsic_capture``
     - core
     - sample buffer writes, correlation reads and broadcast, SECDED
   * - ``crsic_wave_load``
     - core
     - north port, buffer states, waveform buffer writes, SECDED encode
   * - ``crsic_rotator`` x ``STREAMS``
     - core
     - NCO, phase at any index, sine table, rotation
   * - ``crsic_regenerator`` x ``STREAMS``
     - core
     - waveform buffer and its decoder, one complex multiply-accumulate a cycle for cancel and correlation
   * - ``crsic_combiner``
     - core
     - sum of estimates, subtraction, saturation, output register
   * - ``crsic_tracker``
     - core
     - tap store and its arbiter, tap bus, channel, timing and frequency updates
   * - ``crsic_regs``
     - core
     - register file, core side of the ring handshake
   * - ``crsic_ring_node``
     - ring
     - frame handling, ring side of the handshake
   * - ``crsic_sram_2048x39``, ``crsic_sram_64x256``
     - core
     - macro wrappers with the output register next to the pins
   * - ``crsic_clock_gate``, ``crsic_sync``, ``crsic_reset_sync``, ``crsic_clock_mux``
     -
     - cell wrappers

The sample word moves from the deskew (``sample_valid``, ``sample_data[127:0]``, ``sample_index[14:0]``, ``subframe[5:0]``) to the sequencer, the capture unit and the combiner. The sequencer gives each regenerator, in cycle 1 of every word, ``cancel_active``, the position p (12 bits), :math:`L_j` and :math:`CP_j`, and a ``reference_start`` pulse that commits the pending frequency and takes the NCO phase. The sequencer clears ``cancel_active`` as soon as alignment is lost, so the regenerator takes it in cycle 1, and the last word before the loss is cancelled like the words before it. The regenerator updates its four estimates once a word, by cycle 54, and holds them until cycle 55 of the next word. The combiner registers them in cycle 55, adds them in cycle 56 and subtracts the sum in cycle 57. A stream's estimate enters the sum only for a word that arrived while the stream was enabled, and a stream's clock gate stays open until the combiner has taken the estimate of the last word that came while the stream was enabled.

For a correlation the capture unit broadcasts, for each index in the order above, an issue strobe with antenna, lag number and m in cycle t, and the corrected sample in cycle t + 3. A served regenerator reads its waveform buffer in cycle t and aligns the two internally. Each result goes to the tracker with its stream, antenna and lag number.

A wrapper around each 2048x39 macro registers the read data in the first flop stage next to the macro pins, so the read data of an address given in cycle t is available in cycle t + 2. The typical-only Liberty of the macros takes a 10% derate in sign-off, which gives about 240 ps from clock to output.

Throughput
----------

- Cancel takes 32 of at least 34 cycles a sample in each regenerator.
- Correlation takes 81,920 cycles, which is at most 2410 samples at 34 cycles a sample. Starting 2304 samples after the window start, it ends by sample 4714, and the update adds about 200 cycles, so the capture horizon of 4800 samples holds.
- The shortest gap between reference symbols that a capture can serve is two symbols, 4384 samples or 151,628 cycles at the nominal rate and 151,598 with the lanes 200 ppm fast. Less the cancel lead, the goal on ``update_cycles`` is 151,500. The design reaches about 81,920 + 8,900 (the cancel tail) + 200 cycles.

Timing budget
-------------

At SS with 5% OCV, a scan flop (SDFHx1) gives about 105 ps from clock to output and needs 36 ps of setup. The setup uncertainty is 28.2 ps, the skew up to 80 ps, and 5% of about 250 ps of unshared clock path adds 12.5 ps. Of the 941 ps period about 630 ps remain for logic between regions and 730 ps inside one cluster. A broadcast stage over 630 ps gets one more register. The macros give about 240 ps from clock to output, so each macro output is registered before any logic. Multipliers are split into two pipeline stages, and each accumulator closes in one cycle.

Floorplan
---------

The macro area is 8 x 20.33 x 166.6 + 33.25 x 46.8 = 28,650 um2. The first estimate of cell area was 7,600 um2 after scan, tree and repair, which at 56% utilization gives a core of about 64,700 um2 (284 x 228 um) in a die of 1.25:1. The measured synthesis area replaces the estimate, and the outline is frozen at RTL freeze. The first synthesis of the full RTL at ``STREAMS`` = 4 gives 16,923 um2 of cells after ABC's buffers are removed, so the die is 325.35 x 260.28 um (1.25:1) at 55.9% utilization, with a strip of about 91 um along the south edge and 16 um channels. Placement and timing repair bring it to 56.9%.

- The eight tall macros stand in a band against the north edge. The logic takes a strip of about 61 um along the south edge and the channels.
- Sample buffers are in the west half and waveform buffers in the east half. Each pair faces a shared channel of 12 to 16 um (the left one mirrored with pins east, the right one R0 with pins west). The tap store sits between the groups with its pins toward the regenerators.
- The lane receivers form a column along the west edge, lane 0 at the north. The read sides of the elastic buffers, their synchronizers, the deskew and the capture unit sit east of them, under the sample buffers.
- Regenerators and rotators sit under the waveform buffers, each beside its own buffer's channel. The combiner is at the east edge by the ``smp_`` pins.
- The tracker, register file and ring node sit in the middle of the south strip by the ring, clock and scan pins.
- Signals use M1 to M7. The grid uses M1 rails, M5 and M6 straps over the macros, and M8 and M9 straps that take the chip grid's feed. IR drop is analysed with the feed at modelled chip-grid points. Each 2048x39 is counted at 2 mW or more and the tap store at 3 mW or more, which their Liberty power with a free-running clock (about 2.9 and 3.0 mW) already exceeds.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
   * - M5, M6
     - straps over the logic and the macros, which take them on their M4 supply bars
     - 0.12 um, 0.288 um
     - 5.4 um
   * - M7
     - straps
     - 0.544 um
     - 21.6 um
   * - M8, M9
     - block supply pins, taking the chip grid's feed
     - 1.6 um
     - 25.2 um

The chip grid above the block is modelled as straps of each rail every 50.4 um that cross the block's M9 straps of the same rail, and every crossing is a feed point (65 for VDD and 65 for VSS, the two rails' straps alternating by 25.2 um). The 3% drop of the specification is for this block alone. In the static analysis the Liberty power of the workload run is used, and each 2048x39 gets another 2 mW and the tap store another 3 mW on top of its Liberty power, so the SRAMs are counted at more than the stated minimum even when the workload leaves them idle.

Clock tree targets
~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge. Its tree must reach flops in every channel and at both ends of the strip within 350 ps of insertion delay, to match the neighbours, with 80 ps of skew. Each lane clock must reach its receiver and the write side of its elastic buffer within 350 ps, for the PHY's hold window, with 80 ps of skew. Every Gray pointer bus must arrive at its first synchronizer stage with a spread of at most 250 ps between its bits and each bit within 800 ps. The lane flops sit at the west edge while their synchronizers are in the core tree, so the Gray spread works against the insertion cap.

Clock tree specification
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/clock.tcl`` builds the trees on the placed database. The terms follow *Clock Tree Concepts & Specifications* ("The objects the engine reasons about", "Skew groups"), and the buffer at the ``core_clk`` port is the boundary cell of *Clock Tree Synthesis, part 1* ("Boundary cell insertions").

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Sinks
     - Built by
   * - ``core_clk``
     - BUFx16f one micron inside the port
     - 16,972 register and 9 SRAM clock pins
     - our own leaves, branches and balance
   * - ``lane_clk0`` to ``lane_clk3``
     - output of ``u_lane_clock_mux`` at the west edge
     - 167 registers each
     - ``clock_tree_synthesis``
   * - ``ring_clk``
     - output of ``u_ring_clock_mux``
     - 90 registers
     - ``clock_tree_synthesis``

- Each clock is one skew group. No two clocks are balanced against each other, because every crossing is a synchronizer or a qualified word under ``set_max_delay -ignore_clock_latency``.
- Clock gates and clock muxes pass the clock through. Their ``ENA``, ``SE`` and select pins are exclude pins, and no pin is ignored.
- The test input of each clock mux hangs on a tap buffer of its own beside the ``core_clk`` port buffer. It carries ``core_clk`` into a lane or ring tree in shift mode only, where the scan chains change domain through lockup latches. In run 8 it hung on a core leaf like a register, so the ring registers were clocked 270 ps after the core registers in shift mode.
- Wires are estimated with the M5 values (19.3 ohm/um, 0.17 fF/um) and routed on M4 to M7. The core tree has no non-default rule.
- The core tree's own buffers and gates are SLVT (BUFx8 leaves, BUFx12 and BUFx16f branches, ICGx4 gates), and its BUFx4 delay chains LVT. The resizer picks its repeaters from every threshold voltage.

Clock gates
^^^^^^^^^^^

Synthesis leaves 353 ICGx1 gates. Each of the four stream gates and the capture gate sit ahead of nested gates that synthesis infers inside their units, 66 in all, so the registers behind a nested gate saw two gate delays and the latest sinks of run 8 sat there. Each nested gate takes the outer gate's clock instead, with an AND2 of both enables on its ``ENA``. Both gates have ``scan_en`` on ``SE``, so the gated clock is unchanged, and sign-off's equivalence check proves it (6 of 6 items on the tree of run 9).

We then split every gate by location into copies with the same ``CLK``, ``ENA`` and ``SE`` nets, with at most 20 registers within a 30 um span as a leaf has, and an SRAM clock pin alone. Each copy is placed among its sinks and drives them itself, so a gated register sees as many stages as a free one. This gives 1,550 gates, all resized to ICGx4, because ICGx1 took 70 ps to drive its registers. The copy count follows the leaf size. At most 30 registers within 40 um gave 1,162 gates and 1,217 leaves on run 12's placement, but the larger leaves put the latest register at 360.6 ps at the tree stage, against 351.3 ps with 20 within 30 um and the specification's 350 ps, so the leaf size stays. The gate sizes differ little in area (ICGx1 0.26 um2, ICGx4 0.31 um2), so sizing the copies by their load would save under 70 um2. The don't-use entry for ``ICG*`` keeps the resizer off the gates, so the flow swaps them itself. ``repair_design`` buffers the shared enable nets after the tree.

Core tree
^^^^^^^^^

- Leaves group the free sinks of the root by recursive bisection, at most 20 within 30 um, each under a BUFx8 at its centre. An SRAM clock pin (25 fF) gets a BUFx12 of its own.
- Three branch levels group the leaves and gate copies on the root, at most 12 within 60 um (BUFx12), 8 within 150 um and 6 within 400 um (BUFx16f).
- ``repair_clock_nets`` repeats every clock wire longer than 100 um. The resizer's own limit follows the slew limit and left 200 um spans that cost 70 ps each.
- Chains of BUFx4 (25 ps a stage at SS) lift each leaf's mean arrival to the 99th percentile of all leaves. A leaf's count is the rounded number of steps it lies below that target. Where every leaf below a branch or repeater needs some steps, those steps go once at that buffer's input, from the root down, so that the early region near the port shares its chains high in the tree. A second pass times the tree again and adds steps at any leaf still half a step or more below the target, because a chain that drives a branch buffer gives a slightly different step. On run 12's placement this takes 388 shared and 262 leaf buffers where one chain at each leaf took 4,439, with 43.6 ps of skew against 43.1.
- The tree stage keeps its skew to about 45 ps because the routed block adds about 27 ps (run 12: 43.1 ps at the tree stage, 70.1 ps in the final clock report), and the specification allows 80 ps. Part of that growth was the stage's own estimate: the repeaters that ``repair_clock_nets`` puts on the trunks drive nets of the signal type, which the estimate times with the signal wires' RC, while global routing marks them as clock nets and routes them on the clock layers. In run 13 the trunk's three long spans to the far side read 4 to 12 ps faster each at global route than at the tree stage, 27 ps in all, the far leaves came 29 ps earlier against 12 ps on the near side, and the ``core_clk`` skew of the clock report went from 45.8 ps at the tree stage to 60.7 ps at global route and 86.0 ps in the routed block. The tree stage now marks every net of the clock network as a clock net before the balance. In run 15, with the nets marked, the clock report gave 46.7 ps for ``core_clk`` at the tree stage and at global route, and 69.6 ps in the final database: the 22.9 ps that the detailed route and the ECO add lie inside the 27 ps allowed for above, and were not broken down further.
- Each SRAM is balanced by the same step to the flops that register its outputs, since its clock pin is a leaf of its own.

The lane and ring trees come from ``clock_tree_synthesis`` with BUFx8, BUFx12 and BUFx16f in clusters of 30 within 40 um, while ``core_clk`` is removed from the constraints.

Measured
^^^^^^^^

Arrival at every register and SRAM clock pin, with derates set to 1, from placement parasitics (``$REPORTS/4_1_tree.txt``, in ps).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - SS skew
     - FF min
     - FF max
     - FF skew
   * - ``core_clk``
     - 377.3
     - 413.0
     - 35.7
     - 222.7
     - 272.1
     - 49.5
   * - ``lane_clk0``
     - 199.9
     - 216.8
     - 17.0
     - 101.7
     - 111.2
     - 9.5
   * - ``lane_clk1``
     - 173.9
     - 192.8
     - 19.0
     - 87.6
     - 98.3
     - 10.7
   * - ``lane_clk2``
     - 167.3
     - 186.5
     - 19.2
     - 84.3
     - 95.0
     - 10.7
   * - ``lane_clk3``
     - 189.8
     - 205.7
     - 15.9
     - 96.1
     - 105.1
     - 9.0
   * - ``ring_clk``
     - 275.3
     - 290.5
     - 15.2
     - 146.7
     - 155.6
     - 8.8

- Port registers (``smp_*``, ``wave_*``, ``ring_*`` and scan) lie within 23 ps of their clock's mean arrival at both corners.
- ``core_clk`` misses the 350 ps insertion cap at SS by 63 ps. The farthest registers are about 400 um from the port, the repeated M5 trunk costs about 0.45 ps/um, and the latest leaves add two gates, two branch levels and a leaf. At FF the cap holds.
- ``report_clock_skew`` gives larger figures (299 ps for ``core_clk``), because it includes the gating checks at the gates' clock pins, which sit upstream of their leaves.
- Three skew figures are in use. The specification's is per clock domain in functional mode, and ``make clock-report`` gives it with the constraints' 5% OCV over every register and SRAM clock pin (run 15: 69.6 ps for ``core_clk`` at SS; run 12: 70.1 ps). Sign-off's ``clock_skew_ns`` is the largest spread of arrival over the flop clock pins of one clock, without OCV and without SRAM pins, taken over both modes and all corners. In ``shift`` the lane and ring registers hang on ``core_clk`` behind the muxes, so that figure is ``core_clk`` in shift at SS (run 15: 90.1 ps; run 12: 86.0 ps), and it is not a skew of one functional domain; in ``func`` the same measure gives 74.2 ps for ``core_clk`` at SS in run 15. Sign-off's ``port_skew_ns`` is the spread at the port registers (run 15: 36.8 ps; run 12: 38.6 ps).
- The tree holds 1,598 leaves, 129 branch buffers, 4,775 delay buffers, 181 lane and ring buffers and 986 gates.

These figures come from one run of ``flow/clock.tcl`` on the placed database of this floorplan, with the settings of ``flow/config.mk`` on four threads. It took 16 minutes, three of them for the trees. Timing repair after the tree gives the following, from placement parasitics with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - setup WNS
     - -40.2 ps
     - +222 ps
   * - setup TNS
     - -161.3 ps
     - 0
   * - hold WNS
     - +11.8 ps
     - +10.0 ps

- Setup was -29.6 ps at placement with ideal clocks. Fourteen endpoints stay short at SS, nine of them ``smp_data`` output registers and two in a regenerator's cross products.
- One more BUFx4 on the leaves of the ``smp_data`` registers, as useful skew, took setup at SS to -24.2 ps and TNS to -77.3 ps. It also put those registers 35 ps after the mean arrival, past the 30 ps port window, so the flow does not use it.
- Hold repair adds 12,704 buffers (1.9% of the cell area) in two passes. The second pass closes the waveform port's input paths at FF, whose registers sit 23 ps after the mean arrival there.
- These figures are from the tree's first run. In run 8 (flow of ``d505f4c``, the same settings on the placement with port buffers) the tree gave ``core_clk`` 385.3 to 433.7 ps at SS (skew 48.5) and 228.5 to 283.6 ps at FF (skew 55.2), the latest sink being an SRAM output register of the capture unit behind two nested gates; its record breaks that path down. The routed runs are in the table of runs.
- With the merged gates, gate copies as leaves and SLVT tree cells, run 9's tree gave ``core_clk`` 307.6 to 350.7 ps at SS (skew 43.1) and 194.1 to 243.2 ps at FF (skew 49.1), with 4,439 delay buffers, on the placement of ``76f9d8d``. The latest sink is the clock pin of stream 3's waveform buffer.

Repair and closure steps
~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs in functional mode at placement, after the tree and at global route. Sign-off of the first routed block (run 7 in the table of runs) showed four faults that functional repair alone leaves, and the flow now covers each of them.

- Port buffers. Every input port except the clocks meets a buffer (BUFx2) at its pin before global placement, since sign-off asks for one at every digital port and synthesis left the lane data on the receivers' registers. The placement stage adds 125.
- ``scan_mode``. Both modes hold ``scan_mode`` by case analysis, so electrical repair took its net for a constant and left one small inverter driving about 180 loads (1.09 ns of slew at SS). The placement stage frees it for ``repair_design`` only.
- Shift-mode hold. In ``shift`` each lane and ring root is muxed to ``core_clk``, so their registers are clocked a lane or ring tree after the core registers, while every port is timed at the mean ``core_clk`` arrival. The lane data missed hold there by up to 229 ps and the ring reset missed removal at its synchronizer by up to 290 ps. After the tree, a second session reads the ``shift`` constraints alone and repairs hold with a 4 ps margin (``flow/shift_hold.tcl``, report ``4_shift_hold.txt``). In ``func`` these inputs are timed against their own clock pins (lane data) or a 10 ns clock (ring), with nanoseconds of setup slack.
- Long scan links. Registers whose scan input is fed over more than 20 um (346 in run 12, most where a chain crosses between leaves far apart or between stream regions) take a 16 ps hold uncertainty, in place of 8, for the hold repair at global route. Run 8's links missed hold by up to 27 ps in the routed block with the common margin. Up to run 12 they took 40 ps, and 344 of the 346 ended with more than 20 ps of hold slack at FF (median 46.3 ps), on 668 buffers. These links are not stitched again after the tree beyond the leaf-by-leaf order, so they keep their buffers.
- Scan order. A synchronizer's first stage may feed only its second stage and scan inputs. The stitch therefore keeps first stages away from every domain change, where the next cell is a lockup latch, and from the chain's end.
- Scan order after the tree. The stitch at placement orders registers by location, and in run 8 12,473 of 17,688 scan links joined registers on different clock leaves. Such links took about 10,700 of the 15,482 hold buffers, while no link within one leaf needed one at the tree. After the tree each domain run of a chain keeps its first and last register and visits the others leaf by leaf, leaves in serpentine order. On the tree of run 9 this left 2,283 links across leaves of 12,661, and a hold repair alone (no setup repair ahead of it) with the 10 ps margin inserted 2,576 buffers for 1,640 endpoints, against 8,637 for 7,068 with the order of the stitch.
- Scan inputs. The scan inputs meet no logic until the chains are stitched, so their port buffers go in after the stitch.
- Tie cells. Synthesis maps each constant to one tie cell, and electrical repair leaves constant nets alone. One TIEHIx1 fed 48 set and data pins of the lane reset synchronizers over the die, at up to 383 ps of slew in run 8. The placement stage gives each load a tie of its own (``repair_tie_fanout``).
- Shift-mode hold, capture paths. In ``shift`` sign-off holds ``scan_en`` and still checks every D pin, and with the roots muxed these pins carry the capture cycle, so core-to-ring paths missed hold by 170.8 ps in run 8. OpenSTA drops the path through the ring node's answer mux and the clocks behind every gate once ``scan_en`` is held, so the shift-mode session frees ``scan_en`` as the functional sessions do. Its buffers are marked don't-touch, so that the functional repairs after it leave them in place.
- Long wires and wide nets. ``repair_design`` at global route buffers every signal wire longer than 100 um, and works to 256 ps of slew against the library's 320 ps, because the estimate fell 12% short on the 92 test enables of one ``scan_en`` branch (run 10). In run 8 one unbuffered 186 um M4 net from the combiner to the sample registers at the east edge cost 81 ps on the worst setup path.
- Repair buffer sizes. Placement sizes its electrical and setup repair buffers on placement wires and ideal clocks (6,293 buffers, about 1,100 um2 in run 12). At global route, after the hold repair, every such buffer whose paths keep 25 ps of setup slack steps down one size, all at once, in up to four rounds. The swapped nets are routed incrementally and estimated again, and a buffer whose paths then fall below 25 ps, or with a pin over 256 ps of slew, takes its size back and stays. The global-route estimate read the worst path 31.7 ps below sign-off in run 12, which covers the margin. Each buffer keeps its threshold voltage, so the SLVT share does not grow. The tree stage's own repeaters on the clock trunks carry names of the same kind, and buffers in the clock network keep their size: in run 13 the step took three of them down a size or two (``wire5974``, ``wire5984``, ``wire5986``), because a clock pin has no setup slack of its own. They drive the lane and ring clock trunks, which shift mode hangs on ``core_clk``. The step comes last in the stage because after its swaps every resizer command of the session stops (EST-0104), whether the cells are swapped by ``replace_cell`` or in the database, and a smaller buffer slows its own paths, so hold loses nothing there.
- Detailed route. Global route (``flow/grt.tcl``, ``5_1_grt.odb``) and detailed route (``flow/droute.tcl``, ``5_2_route.odb``) are stages of their own, so that a detailed route that is stopped starts again from the global-route database.
- ECO. The stage runs in three sessions, and a fourth stage follows it (below). ``flow/eco.tcl`` times the routed database with its own extraction (OpenRCX, the platform's rules) and the functional constraints with ``scan_en`` free, decides the flavor swaps and writes them to a list. Extraction drops the router's patches for minimum area and via enclosure, so this session saves no database. ``flow/eco_apply.tcl`` reads the routed database again, applies the swaps and saves it. Between the two, ``flow/eco_shift.tcl`` times the swapped block in ``shift`` at FF and lists the pins that need a hold buffer. The steps from the shift-mode buffers on add cells and route them again in the second session, on the first session's parasitics (``ECO_NEW_CELLS`` = 1). Ahead of the route, pin access is computed again, and a net on a pin left without an access point loses its wires. A route that still stops at a pin without an access point (DRT-1231, as in a trial on run 10 and in run 13) fails the session. The make rule reads the pin from the session's log, since the error itself names none, and starts the session again with that pin's net unrouted as well, up to three attempts. In order:

  - Insertion delay. The core tree brings its leaves up to a common latency with delay cells, and at global route in run 9 the latest ``core_clk`` registers stood at 351.5 ps against the 350 ps target. On every leaf whose latest sink is later than 345 ps, the delay cells ahead of it take the SLVT flavor one at a time, while the setup slack at the leaf's inputs covers the time the capture loses. The first cell of a chain keeps its flavor, because a swap leaves the nets on the cell without parasitics in the timer until they are read again, and that cell's input is the branch net that other leaves share.
  - Registers at setup misses. The scan flops at both ends of every path with less than 5 ps of setup slack take the SLVT flavor. Synthesis bars scan flops from repair, so the sizing repair never reaches them. On run 9's global-route database this moved ``smp_data[53]_reg`` from -26.5 to -16.4 ps.
  - The routed parasitics are read again, since the flavor swaps keep every wire.
  - Drivers of pins over the slew limit take the SLVT flavor, and on hold paths below 5 ps the cell nearest the endpoint with 25 ps of setup room takes the next slower flavor.
  - Shift-mode hold buffers. The shift session loads the fast corner alone and reads the parasitics ahead of the constraints, as sign-off does. With both corners loaded, the reference pin at the mean ``core_clk`` arrival is chosen against both corners at once, and read before the parasitics it is chosen on arrivals without wire. On run 11's final block these put ``lane_data0[1]`` to ``port_word[1]`` of lane 0 at +5.97 ps, where the one-corner session reads -1.81 ps and sign-off read -0.01 ps. Every endpoint short of 5 ps gets a ``BUFx2`` (RVT) ahead of it, for up to three rounds, and the new-cell session inserts each one where the functional setup slack at the pin is at least 40 ps. They are don't-touch for the repairs after them.
  - Electrical repair with a 10 ps slew margin, for slew and capacitance only. With the 100 um wire limit of global route as well, it put a ``BUFx2`` on the routed last net of ``smp_data[53]`` in run 11 (65 ps), and setup fell from +6.1 to -19.2 ps.
  - Early capture leaves. The worst misses of run 9 run between leaves whose clock paths part at the root buffer, so that the derates cost the capture leaf against the launch leaf. A capture leaf of a setup miss gets delay cells ahead of its driver, by no more than the setup slack of the paths its own registers launch less 5 ps, and no later than the domain's latest sink, so that the insertion delay and the skew of the domain stay as they are.
  - Long last nets. A setup miss whose last net is longer than 60 um gets a repeater (BUFx12f, SLVT) half way along it. At global route in run 9 the worst sample registers were fed over 150 to 186 um from their last repeater.
  - Setup repair by sizing and threshold voltage, then hold repair with a 5 ps margin.
  - Legalization with every unchanged cell locked, then the router redraws every net on a new, resized or moved cell. Cells that only changed flavor keep their wires.

  Anything larger goes back to its stage.

- Setup after the new cells. The new cells and their route come after the first session's flavor swaps, and they can cost setup: in run 13 the routed block read -6.93 ps, +1.48 ps after the swaps and -14.59 ps after the new cells, at ``smp_data[6]`` and ``smp_data[41]``, the two output registers that had taken a repeater, and sign-off read -14.6 and -5.4 ps at the same two. A session of its own (``flow/eco_setup.tcl``) times the ECO database on the parasitics that the ECO extracted after its route, which are the same wires. Along every path with less than 5 ps of setup slack, the two slowest cells of the data path whose flavor is LVT or RVT take SLVT, where every path through the cell keeps 20 ps of hold slack. Clock cells and gates keep their flavor. The flavor has the same footprint and pins, so the wires stay as the router left them. The session extracts nothing, so its database keeps the router's patches. On run 13's ECO database one round swapped four cells and left setup at +5.36 ps, with hold unchanged at +5.09 ps.

Hold margins
~~~~~~~~~~~~

Each hold repair works to the constraints' 8 ps and a margin for the error of its own estimate. The margins follow from run 12, whose final block was timed at FF with its SPEF against each stage's estimate on the endpoints that the stage repaired (``scripts/area_breakdown.tcl``). The figures are the final slack less the estimate.

.. list-table::
   :header-rows: 1

   * - Repair
     - Endpoints
     - 5% quantile
     - 1% quantile
     - Margin up to run 12
     - Margin now
   * - tree stage, ``func``
     - 2,013
     - -3.5 ps
     - -8.3 ps
     - 10 ps
     - 4 ps
   * - tree stage, ``shift``
     - 91
     - -1.1 ps
     - -3.9 ps
     - 10 ps
     - 4 ps
   * - global route, other endpoints
     - 401
     - -8.5 ps
     - -14.6 ps
     - 10 ps
     - 10 ps
   * - global route, scan inputs fed over 20 um
     - 346
     - -9.2 ps
     - -16.1 ps
     - 32 + 10 ps
     - 8 + 10 ps

The tree stage's margin covers 95% of its estimate's error, because global route times every endpoint again, and its own repair covers the 5% that remain. Global route keeps 10 ps, which covers about 95% of its error, and the ECO repairs the rest on the extracted block with a 5 ps margin. The long scan links' extra uncertainty comes down from 32 to 8 ps, so that with the margin they are repaired to 8 + 8 + 10 = 26 ps, above the 8 ps and their estimate's 1% error of 16.1 ps. Of the 4,227 hold buffers of run 12, 1,770 could go with every endpoint behind them still at 8 ps or more at FF.

Tracker change
--------------

A ring write of ``timing``, ``integrator`` or ``frequency`` taken during a stream's finishing steps stands (Buttress-CRSIC interface, Ring writes during an update). Each of the three registers gets a flag, set by a ring write of the stream being updated and cleared when the tracker reads the stream's loop state at count 0. The tracker skips its own write of a flagged register. At count 3 it takes the integrator that stands, the ring's value where one was written, into the loop register from which it forms the frequency at count 4, and an integrator written at counts 4 to 6 leaves the update without a frequency write. The flags are three new flops on ungated ``core_clk``, since they must see a ring write in any cycle, while the tracker's ``timing``, ``integrator`` and ``frequency`` registers sit behind clock gates whose enables carry the write cycles. So the change lies in twelve gate enables as much as in D inputs.

The scripts and sign-off configuration of the ECO that makes this change on release 1.1's routed database are kept in ``eco/``, outside the build and CI. They run at commit ``2fba883``. The tracker bench and the top-level bench's ring writes around an update, which came with it, are test patches in ``tests/patches/``.
