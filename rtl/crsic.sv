// Buttress-CRSIC reference-signal interference canceller.
module crsic #(
  parameter int STREAMS = 4
) (
  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic         lane_rst_n0,
  input  logic         lane_rst_n1,
  input  logic         lane_rst_n2,
  input  logic         lane_rst_n3,
  input  logic [9:0]   lane_data0,
  input  logic [9:0]   lane_data1,
  input  logic [9:0]   lane_data2,
  input  logic [9:0]   lane_data3,
  output logic         smp_valid,
  output logic [127:0] smp_data,
  output logic         smp_frame,
  input  logic         wave_valid,
  output logic         wave_ready,
  input  logic [63:0]  wave_data,
  input  logic [2:0]   wave_stream,
  input  logic         wave_last,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // CORE AND RING RESETS
  logic core_reset_n;     // core_rst_n in core_clk
  logic ring_reset_n;     // ring_rst_n in ring_clk
  logic ring_in_core_n;   // ring_rst_n in core_clk
  logic core_in_ring_n;   // core_rst_n in ring_clk
  logic ring_root;

  crsic_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_reset_n)
  );

  // The far resets only qualify logic that keeps running, so each domain's synchronized reset passes a plain
  // synchronizer and asserts in step with the receiving clock.
  crsic_sync #(
    .WIDTH(1)
  ) u_ring_in_core_sync (
    .clk(core_clk),
    .d(ring_reset_n),
    .q(ring_in_core_n)
  );

  crsic_clock_mux u_ring_clock_mux (
    .functional_clk(ring_clk),
    .test_clk(core_clk),
    .select(scan_mode),
    .clk(ring_root)
  );

  crsic_reset_sync u_ring_reset_sync (
    .clk(ring_root),
    .async_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ring_reset_n)
  );

  crsic_sync #(
    .WIDTH(1)
  ) u_core_in_ring_sync (
    .clk(ring_root),
    .d(core_reset_n),
    .q(core_in_ring_n)
  );

  // LANES
  logic [3:0]  lane_clock;
  logic [3:0]  lane_reset_port;
  logic [39:0] lane_data;
  logic [3:0]  lane_up;
  logic [3:0]  lane_valid;
  logic [39:0] lane_symbol;
  logic [3:0]  lane_underflow;
  logic [3:0]  code_error;
  logic [3:0]  disparity_error;
  logic        strobe;

  assign lane_clock = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_reset_port = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data = {lane_data3, lane_data2, lane_data1, lane_data0};

  for (genvar n = 0; n < 4; n++) begin : gen_lane
    logic lane_root;
    logic lane_reset_n;     // lane reset in the lane domain
    logic core_in_lane_n;   // core reset in the lane domain
    logic lane_in_core_n;   // lane reset in the core domain
    logic write_reset_n;
    logic read_reset_n;
    logic symbol_valid;
    logic [11:0] symbol_entry;

    crsic_clock_mux u_lane_clock_mux (
      .functional_clk(lane_clock[n]),
      .test_clk(core_clk),
      .select(scan_mode),
      .clk(lane_root)
    );

    crsic_reset_sync u_lane_reset_sync (
      .clk(lane_root),
      .async_rst_n(lane_reset_port[n]),
      .scan_mode(scan_mode),
      .rst_n(lane_reset_n)
    );

    crsic_reset_sync u_core_in_lane_reset_sync (
      .clk(lane_root),
      .async_rst_n(core_rst_n),
      .scan_mode(scan_mode),
      .rst_n(core_in_lane_n)
    );

    crsic_reset_sync u_lane_in_core_reset_sync (
      .clk(core_clk),
      .async_rst_n(lane_reset_port[n]),
      .scan_mode(scan_mode),
      .rst_n(lane_in_core_n)
    );

    assign write_reset_n = lane_reset_n && core_in_lane_n;
    assign read_reset_n = core_reset_n && lane_in_core_n;

    crsic_lane_rx u_lane_rx (
      .clk(lane_root),
      .rst_n(write_reset_n),
      .lane_data(lane_data[10*n +: 10]),
      .symbol_valid(symbol_valid),
      .symbol_entry(symbol_entry)
    );

    crsic_elastic_buffer u_elastic_buffer (
      .write_clk(lane_root),
      .write_rst_n(write_reset_n),
      .write_valid(symbol_valid),
      .write_entry(symbol_entry),
      .read_clk(core_clk),
      .read_rst_n(read_reset_n),
      .strobe(strobe),
      .read_valid(lane_valid[n]),
      .read_symbol(lane_symbol[10*n +: 10]),
      .code_error(code_error[n]),
      .disparity_error(disparity_error[n]),
      .underflow(lane_underflow[n]),
      .lane_up(lane_up[n])
    );
  end

  // DESKEW
  logic         sample_valid;
  logic [127:0] sample_data;
  logic [14:0]  sample_index;
  logic [5:0]   subframe;
  logic         subframe_valid;
  logic         subframe_load;
  logic [5:0]   subframe_load_value;
  logic         subframe_load_pending;
  logic         aligned;
  logic         deskew_error;

  crsic_deskew u_deskew (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_up(lane_up),
    .lane_valid(lane_valid),
    .lane_symbol(lane_symbol),
    .lane_underflow(lane_underflow),
    .subframe_load(subframe_load),
    .subframe_load_value(subframe_load_value),
    .strobe(strobe),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_index(sample_index),
    .subframe(subframe),
    .subframe_valid(subframe_valid),
    .subframe_load_pending(subframe_load_pending),
    .aligned(aligned),
    .deskew_error(deskew_error)
  );

  // SEQUENCER
  logic [STREAMS-1:0]    stream_enable;
  logic [15*STREAMS-1:0] cell_timing;
  logic [14*STREAMS-1:0] normal_mask;
  logic [14*STREAMS-1:0] mbsfn_mask;
  logic [40*STREAMS-1:0] mbsfn_pattern;
  logic [STREAMS-1:0]    wave_full;
  logic                  correlation_done;
  logic                  update_done;
  logic [STREAMS-1:0]    cancel_active;
  logic [12*STREAMS-1:0] cancel_position;
  logic [12*STREAMS-1:0] symbol_length;
  logic [8*STREAMS-1:0]  prefix_length;
  logic [STREAMS-1:0]    reference_start;
  logic [STREAMS-1:0]    skipped_symbol;
  logic [STREAMS-1:0]    capture_skip;
  logic                  slot_read;
  logic [5:0]            slot_address;
  logic                  capture_write;
  logic [10:0]           capture_address;
  logic                  window_end;
  logic                  correlation_start;
  logic [STREAMS-1:0]    correlation_streams;
  logic [STREAMS-1:0]    wave_release;
  logic                  capture_busy;
  logic                  update_overrun;

  crsic_sequencer #(
    .STREAMS(STREAMS)
  ) u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sample_valid(sample_valid),
    .sample_index(sample_index),
    .subframe(subframe),
    .subframe_valid(subframe_valid),
    .aligned(aligned),
    .stream_enable(stream_enable),
    .cell_timing(cell_timing),
    .normal_mask(normal_mask),
    .mbsfn_mask(mbsfn_mask),
    .mbsfn_pattern(mbsfn_pattern),
    .wave_full(wave_full),
    .correlation_done(correlation_done),
    .update_done(update_done),
    .cancel_active(cancel_active),
    .cancel_position(cancel_position),
    .symbol_length(symbol_length),
    .prefix_length(prefix_length),
    .reference_start(reference_start),
    .skipped_symbol(skipped_symbol),
    .capture_skip(capture_skip),
    .slot_read(slot_read),
    .slot_address(slot_address),
    .capture_write(capture_write),
    .capture_address(capture_address),
    .window_end(window_end),
    .correlation_start(correlation_start),
    .correlation_streams(correlation_streams),
    .wave_release(wave_release),
    .capture_busy(capture_busy),
    .update_overrun(update_overrun)
  );

  // CAPTURE
  // The gate stays open through reset so that the synchronous reset sees clock edges.
  logic        capture_clock;
  logic [1:0]  sample_ecc_inject;
  logic        issue;
  logic [1:0]  issue_antenna;
  logic [3:0]  issue_lag;
  logic [10:0] issue_index;
  logic        sample_out_valid;
  logic [31:0] sample_out;
  logic        capture_ecc_corrected;
  logic        capture_ecc_uncorrectable;

  crsic_clock_gate u_capture_clock_gate (
    .clk(core_clk),
    .enable(capture_busy || capture_write || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  crsic_capture u_capture (
    .clk(capture_clock),
    .rst_n(core_reset_n),
    .sample_data(sample_data),
    .capture_write(capture_write),
    .capture_address(capture_address),
    .correlation_start(correlation_start),
    .ecc_inject(sample_ecc_inject),
    .issue(issue),
    .issue_antenna(issue_antenna),
    .issue_lag(issue_lag),
    .issue_index(issue_index),
    .sample_out_valid(sample_out_valid),
    .sample_out(sample_out),
    .correlation_done(correlation_done),
    .ecc_corrected(capture_ecc_corrected),
    .ecc_uncorrectable(capture_ecc_uncorrectable)
  );

  // WAVEFORM LOAD
  logic [1:0]           wave_ecc_inject;
  logic [2*STREAMS-1:0] buffer_state;
  logic [STREAMS-1:0]   wave_write_enable;
  logic [10:0]          wave_write_address;
  logic [38:0]          wave_write_data;
  logic                 load_discard;

  crsic_wave_load #(
    .STREAMS(STREAMS)
  ) u_wave_load (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .wave_valid(wave_valid),
    .wave_data(wave_data),
    .wave_stream(wave_stream),
    .wave_last(wave_last),
    .reference_start(reference_start),
    .wave_release(wave_release),
    .ecc_inject(wave_ecc_inject),
    .wave_ready(wave_ready),
    .wave_full(wave_full),
    .buffer_state(buffer_state),
    .write_enable(wave_write_enable),
    .write_address(wave_write_address),
    .write_data(wave_write_data),
    .load_discard(load_discard)
  );

  // TRACKER
  logic                  tap_valid;
  logic [255:0]          tap_word;
  logic [2:0]            tap_stream;
  logic [1:0]            tap_antenna;
  logic [8*STREAMS-1:0]  timing;
  logic [24*STREAMS-1:0] frequency;
  logic [24*STREAMS-1:0] integrator;
  logic [STREAMS-1:0]    update_written;
  logic                  update_cycles_valid;
  logic [17:0]           update_cycles;
  logic [31:0]           loop_gain;
  logic [STREAMS-1:0]    write_timing;
  logic [STREAMS-1:0]    write_frequency;
  logic [STREAMS-1:0]    write_integrator;
  logic [31:0]           register_data;
  logic                  tap_request;
  logic                  tap_write;
  logic [8:0]            tap_address;
  logic [31:0]           tap_write_data;
  logic                  tap_ack;
  logic [31:0]           tap_read_data;
  logic [STREAMS-1:0]    result_valid;
  logic [44*STREAMS-1:0] result_i;
  logic [44*STREAMS-1:0] result_q;
  logic [2*STREAMS-1:0]  result_antenna;
  logic [4*STREAMS-1:0]  result_lag;

  crsic_tracker #(
    .STREAMS(STREAMS)
  ) u_tracker (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .slot_read(slot_read),
    .slot_address(slot_address),
    .result_valid(result_valid),
    .result_i(result_i),
    .result_q(result_q),
    .result_antenna(result_antenna),
    .result_lag(result_lag),
    .correlation_streams(correlation_streams),
    .correlation_done(correlation_done),
    .window_end(window_end),
    .loop_gain(loop_gain),
    .write_timing(write_timing),
    .write_frequency(write_frequency),
    .write_integrator(write_integrator),
    .register_data(register_data),
    .tap_request(tap_request),
    .tap_write(tap_write),
    .tap_address(tap_address),
    .tap_write_data(tap_write_data),
    .tap_valid(tap_valid),
    .tap_word(tap_word),
    .tap_stream(tap_stream),
    .tap_antenna(tap_antenna),
    .timing(timing),
    .frequency(frequency),
    .integrator(integrator),
    .update_written(update_written),
    .update_done(update_done),
    .update_cycles_valid(update_cycles_valid),
    .update_cycles(update_cycles),
    .tap_ack(tap_ack),
    .tap_read_data(tap_read_data)
  );

  // REGENERATORS
  logic [128*STREAMS-1:0] estimate;
  logic                   sample_take;
  logic [STREAMS-1:0]     cancel_span_valid;
  logic [8*STREAMS-1:0]   cancel_span;
  logic [STREAMS-1:0]     stream_ecc_corrected;
  logic [STREAMS-1:0]     stream_ecc_uncorrectable;

  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    logic         stream_clock;
    logic         clock_enable;
    logic         clock_ran;        // the regenerator's flops took the last edge
    logic         word_taken;       // the regenerator took the last word
    logic         word_enable;      // the stream was enabled at the last word
    logic         estimate_enable;  // word_enable of the word in the combiner, for the estimate mask
    logic [127:0] stream_estimate;
    logic         ecc_corrected;
    logic         ecc_uncorrectable;

    // Waveform writes also open the gate, because a load may arrive while the stream is disabled. After a
    // disable the gate stays open until the combiner has taken the last word's estimate, so no cancel stops
    // inside a word.
    assign clock_enable = stream_enable[s] || correlation_streams[s] || wave_write_enable[s]
                       || word_taken || estimate_enable || !core_reset_n;

    crsic_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(clock_enable),
      .test_enable(scan_en),
      .gated_clk(stream_clock)
    );

    // A load opens the gate of a disabled stream, so the regenerator sees sample_valid only under the gate's own terms and its NCO holds during the load.
    crsic_regenerator #(
      .STREAMS(STREAMS),
      .INDEX(s)
    ) u_regenerator (
      .clk(stream_clock),
      .rst_n(core_reset_n),
      .sample_valid(sample_valid && (stream_enable[s] || correlation_streams[s])),
      .cancel_active(cancel_active[s]),
      .cancel_position(cancel_position[12*s +: 12]),
      .symbol_length(symbol_length[12*s +: 12]),
      .prefix_length(prefix_length[8*s +: 8]),
      .reference_start(reference_start[s]),
      .frequency_pending(frequency[24*s +: 24]),
      .tap_valid(tap_valid),
      .tap_word(tap_word),
      .tap_stream(tap_stream),
      .tap_antenna(tap_antenna),
      .write_enable(wave_write_enable[s]),
      .write_address(wave_write_address),
      .write_data(wave_write_data),
      .correlation_enable(correlation_streams[s]),
      .correlation_start(correlation_start),
      .timing(timing[8*s +: 8]),
      .issue(issue),
      .issue_antenna(issue_antenna),
      .issue_lag(issue_lag),
      .issue_index(issue_index),
      .sample_in_valid(sample_out_valid),
      .sample_in(sample_out),
      .estimate(stream_estimate),
      .result_valid(result_valid[s]),
      .result_i(result_i[44*s +: 44]),
      .result_q(result_q[44*s +: 44]),
      .result_antenna(result_antenna[2*s +: 2]),
      .result_lag(result_lag[4*s +: 4]),
      .cancel_span_valid(cancel_span_valid[s]),
      .cancel_span(cancel_span[8*s +: 8]),
      .ecc_corrected(ecc_corrected),
      .ecc_uncorrectable(ecc_uncorrectable)
    );

    // A gated regenerator holds its last outputs, so an ECC pulse is counted only after an edge it took.
    always_ff @(posedge core_clk) begin
      clock_ran <= clock_enable;
    end

    // The estimate register has no reset and holds while the gate is closed, so the mask opens only for a
    // word that came while the stream was enabled. It moves with the sample into the combiner in cycle 31.
    // The mask has a flop of its own because it fans out to all 128 bits on the combiner's longest path.
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        word_taken <= 1'b0;
        word_enable <= 1'b0;
      end else if (sample_valid) begin
        word_taken <= stream_enable[s] || correlation_streams[s];
        word_enable <= stream_enable[s];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        estimate_enable <= 1'b0;
      end else if (sample_take) begin
        estimate_enable <= word_enable;
      end
    end

    assign estimate[128*s +: 128] = estimate_enable ? stream_estimate : 128'd0;
    assign stream_ecc_corrected[s] = ecc_corrected && clock_ran;
    assign stream_ecc_uncorrectable[s] = ecc_uncorrectable && clock_ran;
  end

  // COMBINER
  crsic_combiner #(
    .STREAMS(STREAMS)
  ) u_combiner (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_index(sample_index),
    .estimate(estimate),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_frame(smp_frame),
    .sample_take(sample_take)
  );

  // REGISTERS AND RING
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_toggle;
  logic [3:0]  response_status;
  logic [31:0] response_data;

  crsic_regs #(
    .STREAMS(STREAMS)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ring_in_reset(!ring_in_core_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_toggle(response_toggle),
    .response_status(response_status),
    .response_data(response_data),
    .lane_up(lane_up),
    .code_error(code_error),
    .disparity_error(disparity_error),
    .aligned(aligned),
    .subframe(subframe),
    .subframe_valid(subframe_valid),
    .subframe_load_pending(subframe_load_pending),
    .deskew_error(deskew_error),
    .subframe_load(subframe_load),
    .subframe_load_value(subframe_load_value),
    .capture_busy(capture_busy),
    .update_overrun(update_overrun),
    .skipped_symbol(skipped_symbol),
    .capture_skip(capture_skip),
    .stream_enable(stream_enable),
    .cell_timing(cell_timing),
    .normal_mask(normal_mask),
    .mbsfn_mask(mbsfn_mask),
    .mbsfn_pattern(mbsfn_pattern),
    .buffer_state(buffer_state),
    .load_discard(load_discard),
    .ecc_corrected({stream_ecc_corrected, capture_ecc_corrected}),
    .ecc_uncorrectable({stream_ecc_uncorrectable, capture_ecc_uncorrectable}),
    .cancel_span_valid(cancel_span_valid),
    .cancel_span(cancel_span),
    .sample_ecc_inject(sample_ecc_inject),
    .wave_ecc_inject(wave_ecc_inject),
    .timing(timing),
    .frequency(frequency),
    .integrator(integrator),
    .update_written(update_written),
    .update_cycles_valid(update_cycles_valid),
    .update_cycles(update_cycles),
    .tap_ack(tap_ack),
    .tap_read_data(tap_read_data),
    .loop_gain(loop_gain),
    .write_timing(write_timing),
    .write_frequency(write_frequency),
    .write_integrator(write_integrator),
    .register_data(register_data),
    .tap_request(tap_request),
    .tap_write(tap_write),
    .tap_address(tap_address),
    .tap_write_data(tap_write_data)
  );

  crsic_ring_node u_ring_node (
    .clk(ring_root),
    .rst_n(ring_reset_n),
    .core_in_reset(!core_in_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .response_toggle(response_toggle),
    .response_status(response_status),
    .response_data(response_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data)
  );

endmodule
