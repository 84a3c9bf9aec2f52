// Tap store and its arbiter, with the tap, timing and frequency updates of every stream.
module crsic_tracker #(
  parameter int STREAMS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slot_read,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]            slot_address,   // words 32 and up never take a cancel slot
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STREAMS-1:0]    result_valid,
  input  logic [44*STREAMS-1:0] result_i,
  input  logic [44*STREAMS-1:0] result_q,
  input  logic [2*STREAMS-1:0]  result_antenna,
  input  logic [4*STREAMS-1:0]  result_lag,
  input  logic [STREAMS-1:0]    correlation_streams,
  // The last result is recognised by its antenna and lag, because it reaches the tracker after correlation_done.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  correlation_done,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  window_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           loop_gain,      // spare bits read 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STREAMS-1:0]    write_timing,
  input  logic [STREAMS-1:0]    write_frequency,
  input  logic [STREAMS-1:0]    write_integrator,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           register_data,  // bits 31:24 belong to no tracker register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  tap_request,
  input  logic                  tap_write,
  input  logic [8:0]            tap_address,
  input  logic [31:0]           tap_write_data,
  output logic                  tap_valid,
  output logic [255:0]          tap_word,
  output logic [2:0]            tap_stream,
  output logic [1:0]            tap_antenna,
  output logic [8*STREAMS-1:0]  timing,
  output logic [24*STREAMS-1:0] frequency,
  output logic [24*STREAMS-1:0] integrator,
  output logic [STREAMS-1:0]    update_written,
  output logic                  update_done,
  output logic                  update_cycles_valid,
  output logic [17:0]           update_cycles,
  output logic                  tap_ack,
  output logic [31:0]           tap_read_data
);

  localparam int STREAM_BITS = $clog2(STREAMS);

  typedef enum logic [3:0] {
    IDLE,
    ROUND,
    MAGNITUDE,
    READ,
    LATENCY,
    CAPTURE,
    SELECT,
    SCALE,
    PRODUCT,
    MODIFY,
    WRITE,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    OP_TAP,
    OP_DELAY,
    OP_RING_READ,
    OP_RING_WRITE
  } operation_t;

  // LOOP GAINS
  logic [5:0] corr_shift;
  logic [3:0] tap_shift;
  logic [4:0] kp_shift;
  logic [4:0] ki_shift;

  assign corr_shift = loop_gain[5:0];
  assign tap_shift = loop_gain[11:8];
  assign kp_shift = loop_gain[20:16];
  assign ki_shift = loop_gain[28:24];

  // CONTROL STATE
  state_t                 state;
  operation_t             operation;
  logic [2:0]             count;
  logic [STREAMS-1:0]     pending;
  logic                   ring_waited;   // the ring lost the last grant to a job
  logic [STREAM_BITS-1:0] job_stream;
  logic [1:0]             job_antenna;
  logic [3:0]             job_lag;
  logic                   ring_request;
  logic                   ring_grant;
  logic                   job_grant;
  logic [STREAM_BITS-1:0] next_stream;
  logic                   ring_operation;
  logic                   last_result;
  logic                   store_free;
  logic                   final_write;

  assign ring_request = tap_request && !tap_ack;
  assign ring_grant = state == IDLE && ring_request && (pending == '0 || ring_waited);
  assign job_grant = state == IDLE && pending != '0 && !ring_grant;
  assign ring_operation = operation == OP_RING_READ || operation == OP_RING_WRITE;
  assign last_result = job_antenna == 2'd3 && job_lag == 4'd9;
  assign store_free = !slot_read;
  assign final_write = state == WRITE && store_free && operation == OP_DELAY && job_antenna == 2'd3;

  always_comb begin
    next_stream = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (pending[s]) begin
        next_stream = STREAM_BITS'(s);
      end
    end
  end

  // TAP STORE
  logic         store_enable;
  logic         store_write;
  logic [5:0]   store_address;
  logic [5:0]   access_address;
  logic [255:0] store_read_data;
  logic [255:0] working_word;

  assign access_address = ring_operation ? tap_address[8:3] : {1'b0, 3'(job_stream), job_antenna};
  assign store_write = state == WRITE && store_free;
  assign store_enable = slot_read || store_write || (state == READ && store_free);
  assign store_address = slot_read ? slot_address : access_address;

  crsic_sram_64x256 u_tap_store (
    .clk(clk),
    .enable(store_enable),
    .write(store_write),
    .address(store_address),
    .write_data(working_word),
    .read_data(store_read_data)
  );

  // TAP BUS
  logic [1:0] slot_stage;
  logic [4:0] slot_word [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_stage <= 2'd0;
      tap_valid <= 1'b0;
    end else begin
      slot_stage <= {slot_stage[0], slot_read};
      tap_valid <= slot_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    slot_word[0] <= slot_address[4:0];
    slot_word[1] <= slot_word[0];
    if (slot_stage[1]) begin
      tap_word <= store_read_data;
      tap_stream <= slot_word[1][4:2];
      tap_antenna <= slot_word[1][1:0];
    end
  end

  // RESULT BUFFER
  logic [STREAMS-1:0] result_accept;
  logic [43:0]        buffer_i [STREAMS];
  logic [43:0]        buffer_q [STREAMS];
  logic [1:0]         buffer_antenna [STREAMS];
  logic [3:0]         buffer_lag [STREAMS];

  assign result_accept = result_valid & correlation_streams;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (result_accept[s]) begin
        buffer_i[s] <= result_i[44*s +: 44];
        buffer_q[s] <= result_q[44*s +: 44];
        buffer_antenna[s] <= result_antenna[2*s +: 2];
        buffer_lag[s] <= result_lag[4*s +: 4];
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      operation <= OP_TAP;
      count <= 3'd0;
      pending <= '0;
      ring_waited <= 1'b0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (result_accept[s]) begin
          pending[s] <= 1'b1;
        end else if (job_grant && next_stream == STREAM_BITS'(s)) begin
          pending[s] <= 1'b0;
        end
      end

      count <= count + 3'd1;
      case (state)
        IDLE: begin
          count <= 3'd0;
          if (ring_grant) begin
            state <= READ;
            if (tap_write) begin
              operation <= OP_RING_WRITE;
            end else begin
              operation <= OP_RING_READ;
            end
            ring_waited <= 1'b0;
          end else if (job_grant) begin
            state <= ROUND;
            operation <= OP_TAP;
            ring_waited <= ring_request;
          end
        end
        ROUND: begin
          if (count == 3'd3) begin
            count <= 3'd0;
            if (job_lag < 4'd2) begin
              state <= MAGNITUDE;
            end else begin
              state <= READ;
            end
          end
        end
        MAGNITUDE: begin
          if (count == 3'd1) begin
            state <= IDLE;
          end
        end
        READ: begin
          if (store_free) begin
            state <= LATENCY;
          end
        end
        LATENCY: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          case (operation)
            OP_RING_READ: state <= IDLE;
            OP_TAP: state <= SELECT;
            default: state <= MODIFY;
          endcase
        end
        SELECT: begin
          state <= SCALE;
        end
        SCALE: begin
          count <= 3'd0;
          if (job_lag == 4'd2) begin
            state <= PRODUCT;
          end else begin
            state <= MODIFY;
          end
        end
        PRODUCT: begin
          if (count == 3'd7) begin
            state <= MODIFY;
          end
        end
        MODIFY: begin
          state <= WRITE;
        end
        WRITE: begin
          count <= 3'd0;
          if (store_free) begin
            state <= IDLE;
            if (operation == OP_TAP && last_result) begin
              state <= FINISH;
            end
            if (operation == OP_DELAY && job_antenna != 2'd3) begin
              state <= READ;
            end
          end
        end
        FINISH: begin
          if (count == 3'd6) begin
            state <= READ;
            operation <= OP_DELAY;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_grant) begin
      job_stream <= next_stream;
      job_antenna <= buffer_antenna[next_stream];
      job_lag <= buffer_lag[next_stream];
    end else if (state == FINISH && count == 3'd6) begin
      job_antenna <= 2'd0;
    end else if (state == WRITE && store_free && operation == OP_DELAY) begin
      job_antenna <= job_antenna + 2'd1;
    end
  end

  // CHANNEL ESTIMATE
  // (c + 2^(n-1)) >> n is computed as ((2c >> n) + 1) >> 1, which needs no wide adder and gives 0 by itself for n of 45 and up.
  logic [44:0]        round_coarse;   // 2c shifted by the upper three bits of corr_shift
  logic signed [44:0] round_scaled;
  logic [13:0]        round_low;
  logic               round_overflow;
  logic               round_sign;
  logic signed [14:0] round_half;
  logic [11:0]        round_result;
  logic [11:0]        estimate_i;
  logic [11:0]        estimate_q;

  assign round_scaled = $signed(round_coarse) >>> corr_shift[2:0];
  assign round_half = ($signed({round_low[13], round_low}) + 15'sd1) >>> 1;

  assign round_result = round_overflow ? {round_sign, {11{!round_sign}}}
                      : round_half > 15'sd2047 ? 12'h7ff
                      : round_half < -15'sd2048 ? 12'h800
                      : round_half[11:0];

  always_ff @(posedge clk) begin
    if (state == ROUND) begin
      round_coarse <= $signed({count[0] ? buffer_q[job_stream] : buffer_i[job_stream], 1'b0}) >>> {corr_shift[5:3], 3'd0};
      round_low <= round_scaled[13:0];
      round_overflow <= round_scaled[44:13] != {32{round_scaled[44]}};
      round_sign <= round_scaled[44];
      if (count == 3'd2) begin
        estimate_i <= round_result;
      end
      if (count == 3'd3) begin
        estimate_q <= round_result;
      end
    end
  end

  // EARLY AND LATE ENERGY
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [12:0] magnitude;
  logic [14:0] energy_early [STREAMS];
  logic [14:0] energy_late [STREAMS];
  logic [14:0] energy_term;

  assign magnitude_i = estimate_i[11] ? -estimate_i : estimate_i;
  assign magnitude_q = estimate_q[11] ? -estimate_q : estimate_q;

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      if (count == 3'd0) begin
        magnitude <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
        if (job_antenna == 2'd0) begin
          energy_term <= 15'd0;
        end else if (job_lag[0]) begin
          energy_term <= energy_late[job_stream];
        end else begin
          energy_term <= energy_early[job_stream];
        end
      end else if (job_lag[0]) begin
        energy_late[job_stream] <= energy_term + {2'd0, magnitude};
      end else begin
        energy_early[job_stream] <= energy_term + {2'd0, magnitude};
      end
    end
  end

  // TAP UPDATE
  logic [2:0]  tap_index;
  logic [11:0] tap_old_i;
  logic [11:0] tap_old_q;
  logic [12:0] tap_change_i;   // estimate less tap, then scaled by tap_shift
  logic [12:0] tap_change_q;
  logic [11:0] tap_new_i;
  logic [11:0] tap_new_q;

  assign tap_index = job_lag[2:0] - 3'd2;

  // No saturation is needed: the new tap always lies between the old tap and the estimate, so 12-bit wrapping sums are exact.
  assign tap_new_i = tap_old_i + tap_change_i[11:0];
  assign tap_new_q = tap_old_q + tap_change_q[11:0];

  always_ff @(posedge clk) begin
    if (state == CAPTURE && operation == OP_TAP) begin
      tap_old_i <= store_read_data[32*tap_index +: 12];
      tap_old_q <= store_read_data[32*tap_index+12 +: 12];
    end
    if (state == SELECT) begin
      tap_change_i <= {estimate_i[11], estimate_i} - {tap_old_i[11], tap_old_i};
      tap_change_q <= {estimate_q[11], estimate_q} - {tap_old_q[11], tap_old_q};
    end
    if (state == SCALE) begin
      tap_change_i <= $signed(tap_change_i) >>> tap_shift;
      tap_change_q <= $signed(tap_change_q) >>> tap_shift;
    end
  end

  // PHASE ERROR
  // Both products are formed one 4-bit digit of the tap at a time, which keeps the multiplier to 12 by 5 bits.
  // A partial product reaches error_term two cycles after its digit is chosen.
  logic               issue_second;   // digit of the subtracted product
  logic [1:0]         issue_digit;
  logic               operand_second;
  logic [1:0]         operand_digit;
  logic               partial_second;
  logic [1:0]         partial_digit;
  logic [11:0]        issue_factor;
  logic [3:0]         issue_bits;
  logic signed [11:0] multiplicand;
  logic signed [4:0]  digit;
  logic signed [16:0] partial;
  logic [26:0]        partial_shifted;
  logic [26:0]        addend;
  logic [26:0]        error_sum [STREAMS];
  logic [26:0]        error_term;   // the stream's sum while its products are added, and its loop input in FINISH

  always_comb begin
    case (count)
      3'd0: {issue_second, issue_digit} = 3'b000;
      3'd1: {issue_second, issue_digit} = 3'b001;
      3'd2: {issue_second, issue_digit} = 3'b010;
      3'd3: {issue_second, issue_digit} = 3'b100;
      3'd4: {issue_second, issue_digit} = 3'b101;
      default: {issue_second, issue_digit} = 3'b110;
    endcase
  end

  assign issue_factor = issue_second ? tap_old_q : tap_old_i;
  assign issue_bits = issue_factor[4*issue_digit +: 4];

  always_comb begin
    case (partial_digit)
      2'd0: partial_shifted = 27'($signed(partial));
      2'd1: partial_shifted = 27'($signed(partial)) << 4;
      default: partial_shifted = 27'($signed(partial)) << 8;
    endcase
  end

  assign addend = partial_second ? ~partial_shifted : partial_shifted;

  always_ff @(posedge clk) begin
    if (state == PRODUCT) begin
      multiplicand <= issue_second ? estimate_i : estimate_q;
      digit <= {issue_digit == 2'd2 && issue_bits[3], issue_bits};
      {operand_second, operand_digit} <= {issue_second, issue_digit};
      partial <= multiplicand * digit;
      {partial_second, partial_digit} <= {operand_second, operand_digit};
    end

    if (state == SELECT && job_lag == 4'd2) begin
      error_term <= job_antenna == 2'd0 ? 27'd0 : error_sum[job_stream];
    end else if (state == PRODUCT && count >= 3'd2) begin
      error_term <= error_term + addend + 27'(partial_second);
    end else if (state == FINISH && count == 3'd0) begin
      error_term <= error_sum[job_stream];
    end

    if (state == MODIFY && job_lag == 4'd2) begin
      error_sum[job_stream] <= error_term;
    end
  end

  // TIMING AND FREQUENCY
  // loop_term holds a shifted error and then its sum with loop_value, so that the 28-bit add and the saturation take separate cycles.
  logic [14:0]        early;
  logic [14:0]        late;
  logic [14:0]        margin_early;
  logic [14:0]        margin_late;
  logic               step_up;
  logic               step_down;
  logic [4:0]         gain_shift;
  logic signed [27:0] loop_term;
  logic [23:0]        loop_value;   // the integrator, then the new integrator, then the new frequency
  logic [23:0]        loop_result;
  logic [7:0]         timing_value [STREAMS];
  logic [23:0]        frequency_value [STREAMS];
  logic [23:0]        integrator_value [STREAMS];
  logic [7:0]         timing_current;
  logic signed [9:0]  timing_sum;
  logic [7:0]         timing_moved;

  assign gain_shift = count[1] ? kp_shift : ki_shift;

  assign loop_result = loop_term > 28'sd8388607 ? 24'h7fffff
                     : loop_term < -28'sd8388608 ? 24'h800000
                     : loop_term[23:0];

  assign timing_sum = $signed({2'd0, timing_current}) + (step_up ? 10'sd1 : step_down ? -10'sd1 : 10'sd0);
  assign timing_moved = timing_sum < 10'sd1 ? 8'd1
                      : timing_sum > 10'sd254 ? 8'd254
                      : timing_sum[7:0];

  // RING WRITES DURING FINISH
  // A ring write taken from count 0 on keeps its register: the update then skips its own write of that register, and
  // forms the frequency from a ring-written integrator. The flags are reloaded at count 0 and read only in FINISH.
  logic        finish_read;
  logic        timing_kept;
  logic        integrator_kept;
  logic        frequency_kept;   // frequency written, or integrator written from count 4 on
  logic [23:0] integrator_standing;

  assign finish_read = state == FINISH && count == 3'd0;

  assign integrator_standing = write_integrator[job_stream] ? register_data[23:0]
                             : integrator_kept ? integrator_value[job_stream]
                             : loop_result;

  always_ff @(posedge clk) begin
    timing_kept <= write_timing[job_stream] || (timing_kept && !finish_read);
    integrator_kept <= write_integrator[job_stream] || (integrator_kept && !finish_read);
    frequency_kept <= write_frequency[job_stream] || (write_integrator[job_stream] && (count == 3'd4 || count == 3'd5))
                   || (frequency_kept && !finish_read);
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      case (count)
        3'd0: begin
          early <= energy_early[job_stream];
          late <= energy_late[job_stream];
          loop_value <= integrator_value[job_stream];
          timing_current <= timing_value[job_stream];
        end
        3'd1: begin
          margin_early <= early + (early >> 3);
          margin_late <= late + (late >> 3);
          loop_term <= 28'($signed(error_term) >>> gain_shift);
        end
        3'd2: begin
          step_up <= late > margin_early;
          step_down <= early > margin_late;
          loop_term <= 28'($signed(loop_value)) + loop_term;
        end
        3'd3: begin
          loop_value <= integrator_standing;
          loop_term <= 28'($signed(error_term) >>> gain_shift);
        end
        3'd4: begin
          loop_term <= 28'($signed(loop_value)) + loop_term;
        end
        3'd5: begin
          loop_value <= loop_result;
        end
        default: begin
        end
      endcase
    end
  end

  // A ring write in the cycle of the tracker's own write to the same register wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        timing_value[s] <= 8'd1;
        frequency_value[s] <= 24'd0;
        integrator_value[s] <= 24'd0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (write_timing[s]) begin
          timing_value[s] <= register_data[7:0];
        end else if (state == FINISH && count == 3'd3 && job_stream == STREAM_BITS'(s) && !timing_kept) begin
          timing_value[s] <= timing_moved;
        end

        if (write_integrator[s]) begin
          integrator_value[s] <= register_data[23:0];
        end else if (state == FINISH && count == 3'd4 && job_stream == STREAM_BITS'(s) && !integrator_kept) begin
          integrator_value[s] <= loop_value;
        end

        if (write_frequency[s]) begin
          frequency_value[s] <= register_data[23:0];
        end else if (state == FINISH && count == 3'd6 && job_stream == STREAM_BITS'(s) && !frequency_kept
                     && !write_integrator[s]) begin
          frequency_value[s] <= loop_value;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      timing[8*s +: 8] = timing_value[s];
      frequency[24*s +: 24] = frequency_value[s];
      integrator[24*s +: 24] = integrator_value[s];
    end
  end

  // WORKING WORD
  logic [7:0] moved_delay [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      moved_delay[k] = working_word[32*k+24 +: 8];
      if (step_up && moved_delay[k] != 8'hff) begin
        moved_delay[k] = moved_delay[k] + 8'd1;
      end else if (step_down && moved_delay[k] != 8'h00) begin
        moved_delay[k] = moved_delay[k] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CAPTURE && operation != OP_RING_READ) begin
      working_word <= store_read_data;
    end else if (state == MODIFY) begin
      for (int k = 0; k < 8; k++) begin
        case (operation)
          OP_TAP: begin
            if (tap_index == 3'(k)) begin
              working_word[32*k +: 24] <= {tap_new_q, tap_new_i};
            end
          end
          OP_DELAY: begin
            working_word[32*k+24 +: 8] <= moved_delay[k];
          end
          OP_RING_WRITE: begin
            if (tap_address[2:0] == 3'(k)) begin
              working_word[32*k +: 32] <= tap_write_data;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // RING ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_ack <= 1'b0;
    end else begin
      tap_ack <= (state == CAPTURE && operation == OP_RING_READ) || (store_write && operation == OP_RING_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (state == CAPTURE && operation == OP_RING_READ) begin
      tap_read_data <= store_read_data[32*tap_address[2:0] +: 32];
    end else if (store_write && operation == OP_RING_WRITE) begin
      tap_read_data <= tap_write_data;
    end
  end

  // UPDATE STATUS
  logic        capture_active;
  logic [17:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      update_written <= '0;
      update_done <= 1'b0;
      update_cycles_valid <= 1'b0;
    end else begin
      if (window_end) begin
        capture_active <= 1'b1;
      end else if (final_write && pending == '0) begin
        capture_active <= 1'b0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        update_written[s] <= final_write && job_stream == STREAM_BITS'(s);
      end
      update_done <= final_write && pending == '0;
      update_cycles_valid <= final_write && pending == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_end) begin
      cycle_count <= 18'd1;
    end else if (capture_active && cycle_count != '1) begin
      cycle_count <= cycle_count + 18'd1;
    end
    if (final_write && pending == '0) begin
      update_cycles <= cycle_count;
    end
  end

endmodule
