// Register file and core side of the register ring handshake.
module crsic_regs #(
  parameter int STREAMS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_in_reset,

  // ring handshake
  input  logic                   request_toggle,
  input  logic                   request_write,
  input  logic [15:0]            request_address,
  input  logic [31:0]            request_data,
  output logic                   response_toggle,
  output logic [3:0]             response_status,
  output logic [31:0]            response_data,

  // lanes and deskew
  input  logic [3:0]             lane_up,
  input  logic [3:0]             code_error,
  input  logic [3:0]             disparity_error,
  input  logic                   aligned,
  input  logic [5:0]             subframe,
  input  logic                   subframe_valid,
  input  logic                   subframe_load_pending,
  input  logic                   deskew_error,
  output logic                   subframe_load,
  output logic [5:0]             subframe_load_value,

  // sequencer
  input  logic                   capture_busy,
  input  logic                   update_overrun,
  input  logic [STREAMS-1:0]     skipped_symbol,
  input  logic [STREAMS-1:0]     capture_skip,
  output logic [STREAMS-1:0]     stream_enable,
  output logic [15*STREAMS-1:0]  cell_timing,
  output logic [14*STREAMS-1:0]  normal_mask,
  output logic [14*STREAMS-1:0]  mbsfn_mask,
  output logic [40*STREAMS-1:0]  mbsfn_pattern,

  // waveform load, capture and regenerators
  input  logic [2*STREAMS-1:0]   buffer_state,
  input  logic                   load_discard,
  input  logic [STREAMS:0]       ecc_corrected,      // capture in bit 0, regenerator s in bit s+1
  input  logic [STREAMS:0]       ecc_uncorrectable,
  input  logic [STREAMS-1:0]     cancel_span_valid,
  input  logic [8*STREAMS-1:0]   cancel_span,
  output logic [1:0]             sample_ecc_inject,
  output logic [1:0]             wave_ecc_inject,

  // tracker
  input  logic [8*STREAMS-1:0]   timing,
  input  logic [24*STREAMS-1:0]  frequency,
  input  logic [24*STREAMS-1:0]  integrator,
  input  logic [STREAMS-1:0]     update_written,
  input  logic                   update_cycles_valid,
  input  logic [17:0]            update_cycles,
  input  logic                   tap_ack,
  input  logic [31:0]            tap_read_data,
  output logic [31:0]            loop_gain,
  output logic [STREAMS-1:0]     write_timing,
  output logic [STREAMS-1:0]     write_frequency,
  output logic [STREAMS-1:0]     write_integrator,
  output logic [31:0]            register_data,
  output logic                   tap_request,
  output logic                   tap_write,
  output logic [8:0]             tap_address,
  output logic [31:0]            tap_write_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4352_5349;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h0704_0227;
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_UNMAPPED = 4'd2;

  // Global register addresses
  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_CONFIG = 5'h01;
  localparam logic [4:0] ADDRESS_SUBFRAME = 5'h02;
  localparam logic [4:0] ADDRESS_LOOP_GAIN = 5'h03;
  localparam logic [4:0] ADDRESS_ECC_INJECT = 5'h04;
  localparam logic [4:0] ADDRESS_STATUS = 5'h08;
  localparam logic [4:0] ADDRESS_SAMPLE_CYCLES = 5'h09;
  localparam logic [4:0] ADDRESS_UPDATE_CYCLES = 5'h0A;
  localparam logic [4:0] ADDRESS_DESKEW_ERRORS = 5'h0B;
  localparam logic [4:0] ADDRESS_ECC_CORRECTED = 5'h0C;
  localparam logic [4:0] ADDRESS_ECC_UNCORRECTABLE = 5'h0D;
  localparam logic [4:0] ADDRESS_LOAD_DISCARDS = 5'h0E;

  // Stream register offsets
  localparam logic [3:0] FIELD_CONTROL = 4'h0;
  localparam logic [3:0] FIELD_CELL_TIMING = 4'h1;
  localparam logic [3:0] FIELD_NORMAL_MASK = 4'h2;
  localparam logic [3:0] FIELD_MBSFN_MASK = 4'h3;
  localparam logic [3:0] FIELD_PATTERN_LOW = 4'h4;
  localparam logic [3:0] FIELD_PATTERN_HIGH = 4'h5;
  localparam logic [3:0] FIELD_TIMING = 4'h6;
  localparam logic [3:0] FIELD_FREQUENCY = 4'h7;
  localparam logic [3:0] FIELD_INTEGRATOR = 4'h8;
  localparam logic [3:0] FIELD_UPDATES = 4'h9;
  localparam logic [3:0] FIELD_SKIPPED_SYMBOLS = 4'hA;
  localparam logic [3:0] FIELD_CAPTURE_SKIPS = 4'hB;
  localparam logic [3:0] FIELD_BUFFER_STATE = 4'hC;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TAP_WAIT
  } access_state_t;

  function automatic logic [15:0] count_one(input logic [15:0] value);
    count_one = &value ? value : value + 16'd1;
  endfunction

  // The upper twelve bits take a carry from the lower four, so their increment runs beside the addition.
  function automatic logic [15:0] count_many(input logic [15:0] value, input logic [2:0] amount);
    logic [4:0]  low_sum;
    logic [11:0] high_next;
    low_sum = {1'b0, value[3:0]} + {2'd0, amount};
    high_next = value[15:4] + 12'd1;
    if (!low_sum[4]) begin
      count_many = {value[15:4], low_sum[3:0]};
    end else if (&value[15:4]) begin
      count_many = 16'hFFFF;
    end else begin
      count_many = {high_next, low_sum[3:0]};
    end
  endfunction

  // Three 6-bit slices keep the carry chain of the 18-bit comparison short.
  function automatic logic greater(input logic [17:0] left, input logic [17:0] right);
    logic [2:0] slice_greater;
    logic [2:1] slice_equal;
    for (int k = 0; k < 3; k++) begin
      slice_greater[k] = left[6*k +: 6] > right[6*k +: 6];
    end
    for (int k = 1; k < 3; k++) begin
      slice_equal[k] = left[6*k +: 6] == right[6*k +: 6];
    end
    greater = slice_greater[2] || (slice_equal[2] && (slice_greater[1] || (slice_equal[1] && slice_greater[0])));
  endfunction

  function automatic logic [2:0] population(input logic [STREAMS:0] pulses);
    population = 3'd0;
    for (int i = 0; i <= STREAMS; i++) begin
      population = population + {2'd0, pulses[i]};
    end
  endfunction

  // REQUEST CROSSING
  logic       request_sync;
  logic [1:0] request_delay;   // request_sync one and two cycles later
  logic       request_seen;

  crsic_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_sync)
  );

  // The toggle takes two cycles more than ring_in_reset, so the ring reset is seen before the toggle's return in it,
  // and a reset that falls while a request is handed over is seen before the access executes.
  always_ff @(posedge clk) begin
    request_delay <= {request_delay[0], request_sync};
  end

  // ACCESS SEQUENCE
  access_state_t access_state;
  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;
  logic          access_abandoned;   // ring reset during a tap access, finish it without an answer
  logic          accept;

  assign accept = access_state == IDLE && request_delay[1] != request_seen && !ring_in_reset;

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // A reset on either side takes the current toggle as seen, so the toggle moving back to 0 in a ring reset is never taken for a request.
  always_ff @(posedge clk) begin
    if (!rst_n || ring_in_reset || accept) begin
      request_seen <= request_delay[1];
    end
  end

  // ADDRESS DECODE
  // The address is decoded in a cycle of its own, because the hits fan out to every register and the read multiplexer.
  logic [3:0]         field;
  logic [3:0]         stream_slot;
  logic               global_space;
  logic               global_listed;
  logic               hit_global;
  logic [STREAMS-1:0] hit_stream;
  logic               hit_tap;
  logic               mapped;

  assign field = access_address[3:0];
  assign stream_slot = access_address[7:4] - 4'd2;
  assign global_space = access_address[15:5] == 11'd0;

  always_comb begin
    case (access_address[4:0])
      ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_SUBFRAME, ADDRESS_LOOP_GAIN, ADDRESS_ECC_INJECT,
      ADDRESS_STATUS, ADDRESS_SAMPLE_CYCLES, ADDRESS_UPDATE_CYCLES, ADDRESS_DESKEW_ERRORS,
      ADDRESS_ECC_CORRECTED, ADDRESS_ECC_UNCORRECTABLE, ADDRESS_LOAD_DISCARDS,
      5'h10, 5'h11, 5'h12, 5'h13: global_listed = 1'b1;
      default: global_listed = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_state == DECODE) begin
      hit_global <= global_space && global_listed;
      hit_tap <= access_address[15:9] == 7'h08;
      for (int s = 0; s < STREAMS; s++) begin
        hit_stream[s] <= access_address[15:8] == 8'd0 && stream_slot == 4'(s) && field <= FIELD_BUFFER_STATE;
      end
    end
  end

  assign mapped = hit_global || |hit_stream || hit_tap;

  // WRITE STROBES
  logic               register_write;
  logic               global_write;
  logic [STREAMS-1:0] stream_write;

  assign register_write = access_state == EXECUTE && access_write && !ring_in_reset;
  assign global_write = register_write && hit_global;
  assign stream_write = register_write ? hit_stream : '0;

  // GLOBAL CONFIGURATION
  logic [5:0] corr_shift;
  logic [3:0] tap_shift;
  logic [4:0] kp_shift;
  logic [4:0] ki_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_shift <= LOOP_GAIN_RESET[5:0];
      tap_shift <= LOOP_GAIN_RESET[11:8];
      kp_shift <= LOOP_GAIN_RESET[20:16];
      ki_shift <= LOOP_GAIN_RESET[28:24];
      sample_ecc_inject <= 2'd0;
      wave_ecc_inject <= 2'd0;
      subframe_load_value <= 6'd0;
      subframe_load <= 1'b0;
    end else begin
      subframe_load <= global_write && access_address[4:0] == ADDRESS_SUBFRAME;
      if (global_write && access_address[4:0] == ADDRESS_SUBFRAME) begin
        subframe_load_value <= access_data[5:0];
      end
      if (global_write && access_address[4:0] == ADDRESS_LOOP_GAIN) begin
        corr_shift <= access_data[5:0];
        tap_shift <= access_data[11:8];
        kp_shift <= access_data[20:16];
        ki_shift <= access_data[28:24];
      end
      if (global_write && access_address[4:0] == ADDRESS_ECC_INJECT) begin
        sample_ecc_inject <= access_data[1:0];
        wave_ecc_inject <= access_data[9:8];
      end
    end
  end

  assign loop_gain = {3'd0, ki_shift, 3'd0, kp_shift, 4'd0, tap_shift, 2'd0, corr_shift};

  // STATUS AND MEASUREMENTS
  // ECC pulses and cancel spans come from units across the die, so they are registered before they are counted.
  logic             overrun_seen;
  logic [2:0]       corrected_amount;
  logic [2:0]       uncorrectable_amount;
  logic [7:0]       sample_cycles;
  logic [17:0]      update_cycles_max;
  logic [15:0]      deskew_errors;
  logic [15:0]      ecc_corrected_count;
  logic [15:0]      ecc_uncorrectable_count;
  logic [15:0]      load_discards;
  logic [15:0]      code_errors [4];
  logic [15:0]      disparity_errors [4];
  logic             sample_cycles_clear;

  assign sample_cycles_clear = global_write && access_address[4:0] == ADDRESS_SAMPLE_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_amount <= 3'd0;
      uncorrectable_amount <= 3'd0;
    end else begin
      corrected_amount <= population(ecc_corrected);
      uncorrectable_amount <= population(ecc_uncorrectable);
    end
  end

  // Each regenerator gives one span a word, at least 34 cycles apart, so the last span of every stream is held and one stream a cycle is compared with the maximum in turn.
  logic [7:0] span [STREAMS];
  logic [2:0] span_pointer;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n || sample_cycles_clear) begin
        span[s] <= 8'd0;
      end else if (cancel_span_valid[s]) begin
        span[s] <= cancel_span[8*s +: 8];
      end
    end
  end

  logic [7:0] span_selected;   // span of the stream in turn, one cycle later

  always_ff @(posedge clk) begin
    if (!rst_n || sample_cycles_clear) begin
      span_selected <= 8'd0;
    end else begin
      span_selected <= span[0];
      for (int s = 1; s < STREAMS; s++) begin
        if (span_pointer == 3'(s)) begin
          span_selected <= span[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || span_pointer == 3'(STREAMS - 1)) begin
      span_pointer <= 3'd0;
    end else begin
      span_pointer <= span_pointer + 3'd1;
    end
  end

  // A clearing write wins over a count in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_seen <= 1'b0;
      sample_cycles <= 8'd0;
      update_cycles_max <= 18'd0;
      deskew_errors <= 16'd0;
      ecc_corrected_count <= 16'd0;
      ecc_uncorrectable_count <= 16'd0;
      load_discards <= 16'd0;
    end else begin
      if (update_overrun) begin
        overrun_seen <= 1'b1;
      end

      if (sample_cycles_clear) begin
        sample_cycles <= 8'd0;
      end else if (span_selected > sample_cycles) begin
        sample_cycles <= span_selected;
      end

      if (global_write && access_address[4:0] == ADDRESS_UPDATE_CYCLES) begin
        update_cycles_max <= 18'd0;
      end else if (update_cycles_valid && greater(update_cycles, update_cycles_max)) begin
        update_cycles_max <= update_cycles;
      end

      if (global_write && access_address[4:0] == ADDRESS_DESKEW_ERRORS) begin
        deskew_errors <= 16'd0;
      end else if (deskew_error) begin
        deskew_errors <= count_one(deskew_errors);
      end

      if (global_write && access_address[4:0] == ADDRESS_ECC_CORRECTED) begin
        ecc_corrected_count <= 16'd0;
      end else begin
        ecc_corrected_count <= count_many(ecc_corrected_count, corrected_amount);
      end

      if (global_write && access_address[4:0] == ADDRESS_ECC_UNCORRECTABLE) begin
        ecc_uncorrectable_count <= 16'd0;
      end else begin
        ecc_uncorrectable_count <= count_many(ecc_uncorrectable_count, uncorrectable_amount);
      end

      if (global_write && access_address[4:0] == ADDRESS_LOAD_DISCARDS) begin
        load_discards <= 16'd0;
      end else if (load_discard) begin
        load_discards <= count_one(load_discards);
      end
    end
  end

  // LANE ERROR COUNTERS
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n || (global_write && access_address[4:0] == 5'h10 + 5'(n))) begin
        code_errors[n] <= 16'd0;
        disparity_errors[n] <= 16'd0;
      end else begin
        if (code_error[n]) begin
          code_errors[n] <= count_one(code_errors[n]);
        end
        if (disparity_error[n]) begin
          disparity_errors[n] <= count_one(disparity_errors[n]);
        end
      end
    end
  end

  // STREAM CONFIGURATION
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        stream_enable[s] <= 1'b0;
        cell_timing[15*s +: 15] <= 15'd0;
        normal_mask[14*s +: 14] <= 14'd0;
        mbsfn_mask[14*s +: 14] <= 14'd0;
        mbsfn_pattern[40*s +: 40] <= 40'd0;
      end else if (stream_write[s]) begin
        case (field)
          FIELD_CONTROL: stream_enable[s] <= access_data[0];
          FIELD_CELL_TIMING: cell_timing[15*s +: 15] <= access_data[14:0];
          FIELD_NORMAL_MASK: normal_mask[14*s +: 14] <= access_data[13:0];
          FIELD_MBSFN_MASK: mbsfn_mask[14*s +: 14] <= access_data[13:0];
          FIELD_PATTERN_LOW: mbsfn_pattern[40*s +: 32] <= access_data;
          FIELD_PATTERN_HIGH: mbsfn_pattern[40*s+32 +: 8] <= access_data[7:0];
          default: ;
        endcase
      end
    end
  end

  // STREAM COUNTERS
  logic [15:0] updates [STREAMS];
  logic [15:0] skipped_symbols [STREAMS];
  logic [15:0] capture_skips [STREAMS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n || (stream_write[s] && field == FIELD_UPDATES)) begin
        updates[s] <= 16'd0;
      end else if (update_written[s]) begin
        updates[s] <= count_one(updates[s]);
      end

      if (!rst_n || (stream_write[s] && field == FIELD_SKIPPED_SYMBOLS)) begin
        skipped_symbols[s] <= 16'd0;
      end else if (skipped_symbol[s]) begin
        skipped_symbols[s] <= count_one(skipped_symbols[s]);
      end

      if (!rst_n || (stream_write[s] && field == FIELD_CAPTURE_SKIPS)) begin
        capture_skips[s] <= 16'd0;
      end else if (capture_skip[s]) begin
        capture_skips[s] <= count_one(capture_skips[s]);
      end
    end
  end

  // TRACKER WRITES
  // The strobes follow the access by one cycle, while access_data still holds the written value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_timing <= '0;
      write_frequency <= '0;
      write_integrator <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        write_timing[s] <= stream_write[s] && field == FIELD_TIMING;
        write_frequency[s] <= stream_write[s] && field == FIELD_FREQUENCY;
        write_integrator[s] <= stream_write[s] && field == FIELD_INTEGRATOR;
      end
    end
  end

  assign register_data = access_data;
  assign tap_write = access_write;
  assign tap_address = access_address[8:0];
  assign tap_write_data = access_data;

  // READ DATA
  logic [31:0] global_read;
  logic [31:0] stream_read;
  logic [31:0] read_data;

  always_comb begin
    case (access_address[4:0])
      ADDRESS_ID: global_read = BLOCK_ID;
      ADDRESS_CONFIG: global_read = 32'(STREAMS);
      ADDRESS_SUBFRAME: global_read = {22'd0, subframe_load_pending, subframe_valid, 2'd0, subframe};
      ADDRESS_LOOP_GAIN: global_read = loop_gain;
      ADDRESS_ECC_INJECT: global_read = {22'd0, wave_ecc_inject, 6'd0, sample_ecc_inject};
      ADDRESS_STATUS: global_read = {19'd0, overrun_seen, 3'd0, capture_busy, lane_up, 3'd0, aligned};
      ADDRESS_SAMPLE_CYCLES: global_read = {24'd0, sample_cycles};
      ADDRESS_UPDATE_CYCLES: global_read = {14'd0, update_cycles_max};
      ADDRESS_DESKEW_ERRORS: global_read = {16'd0, deskew_errors};
      ADDRESS_ECC_CORRECTED: global_read = {16'd0, ecc_corrected_count};
      ADDRESS_ECC_UNCORRECTABLE: global_read = {16'd0, ecc_uncorrectable_count};
      ADDRESS_LOAD_DISCARDS: global_read = {16'd0, load_discards};
      5'h10: global_read = {disparity_errors[0], code_errors[0]};
      5'h11: global_read = {disparity_errors[1], code_errors[1]};
      5'h12: global_read = {disparity_errors[2], code_errors[2]};
      5'h13: global_read = {disparity_errors[3], code_errors[3]};
      default: global_read = 32'd0;
    endcase
  end

  // The field of every stream and the global register are read in the decode cycle, so that the hits only pick among registered values.
  logic [31:0] global_read_held;
  logic [31:0] stream_field_read [STREAMS];

  always_ff @(posedge clk) begin
    if (access_state == DECODE) begin
      global_read_held <= global_read;
      for (int s = 0; s < STREAMS; s++) begin
        case (field)
          FIELD_CONTROL: stream_field_read[s] <= {31'd0, stream_enable[s]};
          FIELD_CELL_TIMING: stream_field_read[s] <= {17'd0, cell_timing[15*s +: 15]};
          FIELD_NORMAL_MASK: stream_field_read[s] <= {18'd0, normal_mask[14*s +: 14]};
          FIELD_MBSFN_MASK: stream_field_read[s] <= {18'd0, mbsfn_mask[14*s +: 14]};
          FIELD_PATTERN_LOW: stream_field_read[s] <= mbsfn_pattern[40*s +: 32];
          FIELD_PATTERN_HIGH: stream_field_read[s] <= {24'd0, mbsfn_pattern[40*s+32 +: 8]};
          FIELD_TIMING: stream_field_read[s] <= {24'd0, timing[8*s +: 8]};
          FIELD_FREQUENCY: stream_field_read[s] <= {8'd0, frequency[24*s +: 24]};
          FIELD_INTEGRATOR: stream_field_read[s] <= {8'd0, integrator[24*s +: 24]};
          FIELD_UPDATES: stream_field_read[s] <= {16'd0, updates[s]};
          FIELD_SKIPPED_SYMBOLS: stream_field_read[s] <= {16'd0, skipped_symbols[s]};
          FIELD_CAPTURE_SKIPS: stream_field_read[s] <= {16'd0, capture_skips[s]};
          FIELD_BUFFER_STATE: stream_field_read[s] <= {30'd0, buffer_state[2*s +: 2]};
          default: stream_field_read[s] <= 32'd0;
        endcase
      end
    end
  end

  always_comb begin
    stream_read = 32'd0;
    for (int s = 0; s < STREAMS; s++) begin
      if (hit_stream[s]) begin
        stream_read = stream_field_read[s];
      end
    end
  end

  assign read_data = hit_global ? global_read_held : stream_read;

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= IDLE;
      access_abandoned <= 1'b0;
      tap_request <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      case (access_state)
        IDLE: begin
          if (accept) begin
            access_state <= DECODE;
          end
        end
        DECODE: begin
          if (ring_in_reset) begin
            access_state <= IDLE;
          end else begin
            access_state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (ring_in_reset) begin
            access_state <= IDLE;
          end else if (hit_tap) begin
            access_state <= TAP_WAIT;
            access_abandoned <= 1'b0;
            tap_request <= 1'b1;
          end else begin
            access_state <= IDLE;
            response_toggle <= !response_toggle;
          end
        end
        default: begin
          // The tracker may already be inside the read and write of the word, so a ring reset lets the access finish and only drops its answer.
          if (ring_in_reset) begin
            access_abandoned <= 1'b1;
          end
          if (tap_ack) begin
            access_state <= IDLE;
            tap_request <= 1'b0;
            response_toggle <= response_toggle ^ !(access_abandoned || ring_in_reset);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == EXECUTE && !hit_tap) begin
      response_status <= mapped ? STATUS_DONE : STATUS_UNMAPPED;
      response_data <= read_data;
    end else if (access_state == TAP_WAIT && tap_ack) begin
      response_status <= STATUS_DONE;
      response_data <= tap_read_data;
    end
  end

endmodule
