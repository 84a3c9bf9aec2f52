Buttress-CRSIC unit interfaces
==============================

These are the ports of the units inside ``crsic``. Per-lane and per-stream signals are packed vectors, with entry i of width W in bits W*i+W-1 to W*i. ``STREAMS`` is passed down from the top. Cycle numbers count from the ``sample_valid`` cycle of a word (cycle 0). Every ``rst_n`` is a synchronous active-low reset from a ``crsic_reset_sync`` of the unit's own clock. Counters and status registers live in ``crsic_regs`` unless stated.

Cell wrappers
-------------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``crsic_sync #(WIDTH)``
     - ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two flops in series named ``stage1`` and ``stage2``, with no reset
   * - ``crsic_reset_sync``
     - ``clk``, ``async_rst_n``, ``scan_mode``, ``rst_n``
     - two flops cleared at once by ``async_rst_n`` low, released with 1 shifted in; ``rst_n`` is forced high while ``scan_mode`` is 1
   * - ``crsic_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - one ICGx1_ASAP7_75t_R instance named ``u_icg``
   * - ``crsic_clock_mux``
     - ``functional_clk``, ``test_clk``, ``select``, ``clk``
     - one kit mux cell named ``u_mux``; ``select`` 1 gives ``test_clk``
   * - ``crsic_sram_2048x39``
     - ``clk``, ``enable``, ``write``, ``address[10:0]``, ``write_data[38:0]``, ``read_data[38:0]``
     - fakeram7_2048x39 named ``u_macro``; ``read_data`` is registered once after the macro, so data for an address in cycle t is valid in cycle t + 2 and held until the next read
   * - ``crsic_sram_64x256``
     - ``clk``, ``enable``, ``write``, ``address[5:0]``, ``write_data[255:0]``, ``read_data[255:0]``
     - fakeram7_64x256 named ``u_macro``, with the same output register; its simulation model is ``fakeram7_64x256`` in ``crsic_sram_64x256_model.sv``
   * - ``crsic_secded_encode``
     - ``data[31:0]``, ``code[38:0]``
     - combinational, as the specification's SECDED section
   * - ``crsic_secded_decode``
     - ``code[38:0]``, ``data[31:0]``, ``corrected``, ``uncorrectable``
     - combinational

Lane side
---------

``crsic_lane_rx`` (lane clock): inputs ``clk``, ``rst_n`` (lane reset and core reset, both synchronized into the lane domain, ANDed), ``lane_data[9:0]``. Outputs ``symbol_valid`` and ``symbol_entry[11:0]`` ``{code_error, disparity_error, kind[1:0], byte[7:0]}``, registered, one per cycle after lock.

``crsic_elastic_buffer``: write side ``write_clk``, ``write_rst_n``, ``write_valid``, ``write_entry[11:0]``. Read side ``read_clk``, ``read_rst_n`` (core reset and the lane reset synchronized into the core domain, ANDed), ``strobe``. Outputs on the read side: ``read_valid`` and ``read_symbol[9:0]`` ``{kind, byte}`` in the cycle after a strobe that passes a symbol on, ``code_error`` and ``disparity_error`` pulses when an entry carrying them is popped or dropped, ``underflow`` pulse, ``lane_up``.

``crsic_deskew`` (core): inputs ``clk``, ``rst_n``, ``lane_up[3:0]``, ``lane_valid[3:0]``, ``lane_symbol[39:0]``, ``lane_underflow[3:0]``, ``subframe_load``, ``subframe_load_value[5:0]``. Outputs ``strobe``; ``sample_valid`` (one cycle), and held from that cycle until the next ``sample_valid``: ``sample_data[127:0]``, ``sample_index[14:0]``, ``subframe[5:0]``; ``subframe_valid``, ``subframe_load_pending``, ``aligned``; ``deskew_error`` (pulse per error).

Sequencer
---------

``crsic_sequencer`` (core): inputs ``clk``, ``rst_n``, ``sample_valid``, ``sample_index[14:0]``, ``subframe[5:0]``, ``subframe_valid``, ``aligned``, ``stream_enable[STREAMS-1:0]``, ``cell_timing[15*STREAMS-1:0]``, ``normal_mask[14*STREAMS-1:0]``, ``mbsfn_mask[14*STREAMS-1:0]``, ``mbsfn_pattern[40*STREAMS-1:0]``, ``wave_full[STREAMS-1:0]``, ``correlation_done``, ``update_done``.

Outputs, registered, valid in cycle 1 of each word and held to cycle 1 of the next: ``cancel_active[STREAMS-1:0]``, ``cancel_position[12*STREAMS-1:0]``, ``symbol_length[12*STREAMS-1:0]``, ``prefix_length[8*STREAMS-1:0]``; pulses in cycle 1: ``reference_start[STREAMS-1:0]``, ``skipped_symbol[STREAMS-1:0]``, ``capture_skip[STREAMS-1:0]``. The one exception is ``cancel_active``, which falls in the cycle after ``aligned`` falls, and that can be cycle 2 or later of a word already emitted.

Tap store slots: ``slot_read`` and ``slot_address[5:0]`` in cycle 8a + s + 1 for word 4s + a.

Capture: ``capture_write`` (cycle 1) and ``capture_address[10:0]`` for each word of a captured window; ``window_end`` (pulse after the last capture write); ``correlation_start`` (pulse, 2304 samples after the window start, in cycle 1 of that word); ``correlation_streams[STREAMS-1:0]`` (held from the window start until the engine is idle); ``wave_release[STREAMS-1:0]`` (pulse); ``capture_busy``; ``update_overrun`` (pulse).

Capture unit
------------

``crsic_capture`` (core, gated clock): inputs ``clk``, ``rst_n``, ``sample_data[127:0]``, ``capture_write``, ``capture_address[10:0]``, ``correlation_start``, ``ecc_inject[1:0]``. Outputs, for each of the 81,920 indices in order antenna, lag, m, starting 48 cycles after cycle 1 of the ``correlation_start`` word: ``issue`` with ``issue_antenna[1:0]``, ``issue_lag[3:0]``, ``issue_index[10:0]`` in cycle t; ``sample_out_valid`` and ``sample_out[31:0]`` (corrected) in cycle t + 3; ``correlation_done`` (pulse after the last ``sample_out_valid``); ``ecc_corrected`` and ``ecc_uncorrectable`` pulses. It contains ``gen_antenna[a].u_sample_buffer``.

Waveform load
-------------

``crsic_wave_load`` (core): inputs ``clk``, ``rst_n``, ``wave_valid``, ``wave_data[63:0]``, ``wave_stream[2:0]``, ``wave_last``, ``reference_start[STREAMS-1:0]``, ``wave_release[STREAMS-1:0]``, ``ecc_inject[1:0]``. Outputs ``wave_ready`` (registered), ``wave_full[STREAMS-1:0]``, ``buffer_state[2*STREAMS-1:0]``, ``write_enable[STREAMS-1:0]``, ``write_address[10:0]``, ``write_data[38:0]``, ``load_discard`` (pulse).

Regenerator and rotator
-----------------------

``crsic_regenerator #(STREAMS, INDEX)`` (core, gated clock): inputs ``clk``, ``rst_n``, ``sample_valid``, ``cancel_active``, ``cancel_position[11:0]``, ``symbol_length[11:0]``, ``prefix_length[7:0]``, ``reference_start``, ``frequency_pending[23:0]``; tap bus ``tap_valid``, ``tap_word[255:0]``, ``tap_stream[2:0]``, ``tap_antenna[1:0]``; waveform writes ``write_enable``, ``write_address[10:0]``, ``write_data[38:0]``; correlation ``correlation_enable``, ``correlation_start``, ``timing[7:0]``, ``issue``, ``issue_antenna[1:0]``, ``issue_lag[3:0]``, ``issue_index[10:0]``, ``sample_in_valid``, ``sample_in[31:0]``.

Outputs ``estimate[127:0]`` (four antennas, Q above I, updated once a word by cycle 54 and held until cycle 55 of the next; zero for a word the stream does not cancel); ``result_valid`` (pulse), ``result_i[43:0]``, ``result_q[43:0]``, ``result_antenna[1:0]``, ``result_lag[3:0]``; ``cancel_span_valid`` and ``cancel_span[7:0]`` (cycles from the first to the last issue of one cancelled word, inclusive); ``ecc_corrected``, ``ecc_uncorrectable`` pulses. It contains ``u_wave_buffer`` and ``u_rotator``.

The regenerator takes ``cancel_active`` in cycle 1 of each word whose ``sample_valid`` it sees, and the position with the tap word of antenna 0. The flag is cleared at that tap word, so a tap word without a word of the stream computes a zero estimate. The regenerator takes the eight delays of each of its four tap words from the tap bus in the word of ``correlation_start`` and holds them, with ``timing``, through the correlation.

Its ``sample_valid`` is qualified by the enable and the correlation, so that the NCO holds while a load alone keeps the clock on. The clock runs while the stream is enabled, correlates, has a waveform written, or the core is in reset. It also runs from any word that the regenerator took until the next word arrives, and after a word taken while the stream was enabled until the combiner takes the next sample, which is after that word's estimate is taken. A disable therefore never stops a cancel inside a word. The estimate register has no reset and holds while the clock is gated, so the top masks each estimate per word. The mask is the stream's enable in cycle 0 of the word, and it moves into the mask register with the combiner's ``sample_take``. A word that arrives while the stream is disabled therefore leaves without that stream's estimate.

``crsic_rotator`` is inside the regenerator: NCO (advanced by ``sample_valid`` while its clock runs), committed frequency, phase snapshot at ``reference_start``, phase at any position and the rotation, pipelined.

Combiner
--------

``crsic_combiner`` (core): inputs ``clk``, ``rst_n``, ``sample_valid``, ``sample_data[127:0]``, ``sample_index[14:0]``, ``estimate[128*STREAMS-1:0]``. Outputs ``smp_valid``, ``smp_data[127:0]``, ``smp_frame``, registered, and ``sample_take``, a pulse in cycle 31 when the received sample is taken. The estimates are registered in cycle 55 and added in cycle 56, and the word leaves in cycle 58.

Tracker
-------

``crsic_tracker #(STREAMS)`` (core): inputs ``clk``, ``rst_n``, ``slot_read``, ``slot_address[5:0]``, ``result_valid[STREAMS-1:0]``, ``result_i[44*STREAMS-1:0]``, ``result_q[44*STREAMS-1:0]``, ``result_antenna[2*STREAMS-1:0]``, ``result_lag[4*STREAMS-1:0]``, ``correlation_streams[STREAMS-1:0]``, ``correlation_done``, ``window_end``, ``loop_gain[31:0]``; register writes ``write_timing[STREAMS-1:0]``, ``write_frequency[STREAMS-1:0]``, ``write_integrator[STREAMS-1:0]``, ``register_data[31:0]``; ring tap access ``tap_request``, ``tap_write``, ``tap_address[8:0]`` (word in 8:3, tap in 2:0), ``tap_write_data[31:0]``.

Outputs: tap bus ``tap_valid``, ``tap_word[255:0]``, ``tap_stream[2:0]``, ``tap_antenna[1:0]`` (registered, three cycles after the slot read); ``timing[8*STREAMS-1:0]``, ``frequency[24*STREAMS-1:0]`` (pending), ``integrator[24*STREAMS-1:0]``; ``update_written[STREAMS-1:0]`` (pulse per stream), ``update_done`` (pulse after the last write of a capture); ``update_cycles_valid``, ``update_cycles[17:0]``; ``tap_ack`` (pulse), ``tap_read_data[31:0]``. It contains ``u_tap_store``.

Register file and ring node
---------------------------

``crsic_ring_node`` (ring clock): inputs ``clk``, ``rst_n``, ``core_in_reset`` (the core's synchronized reset through a two-flop ``crsic_sync`` of the ring clock, active high), ``ring_in_valid``, ``ring_in_data[7:0]``, ``response_toggle`` (from the core, synchronized inside and taken one flop later), ``response_status[3:0]``, ``response_data[31:0]``. Outputs ``ring_out_valid``, ``ring_out_data[7:0]``, ``request_toggle``, ``request_write``, ``request_address[15:0]``, ``request_data[31:0]``, the request fields held from the toggle until the answer.

``crsic_regs #(STREAMS)`` (core): inputs ``clk``, ``rst_n``, ``ring_in_reset`` (the ring's synchronized reset through a two-flop ``crsic_sync`` of the core clock, active high), ``request_toggle`` (synchronized inside and taken two flops later), ``request_write``, ``request_address[15:0]``, ``request_data[31:0]``, and the status inputs of every unit. Outputs ``response_toggle``, ``response_status[3:0]``, ``response_data[31:0]`` held from the toggle, and the configuration and clear outputs that the units above take. It keeps the counters of the register map, counting the pulses above.
