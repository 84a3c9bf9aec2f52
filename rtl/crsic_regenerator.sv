// One stream's multiply-accumulate unit for cancel and correlation, with its waveform buffer.
module crsic_regenerator #(
  parameter int STREAMS = 4,
  parameter int INDEX   = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic         cancel_active,
  input  logic [11:0]  cancel_position,
  input  logic [11:0]  symbol_length,
  input  logic [7:0]   prefix_length,
  input  logic         reference_start,
  input  logic [23:0]  frequency_pending,
  input  logic         tap_valid,
  input  logic [255:0] tap_word,
  input  logic [2:0]   tap_stream,
  input  logic [1:0]   tap_antenna,
  input  logic         write_enable,
  input  logic [10:0]  write_address,
  input  logic [38:0]  write_data,
  input  logic         correlation_enable,
  input  logic         correlation_start,
  input  logic [7:0]   timing,
  input  logic         issue,
  input  logic [1:0]   issue_antenna,
  input  logic [3:0]   issue_lag,
  input  logic [10:0]  issue_index,
  input  logic         sample_in_valid,
  input  logic [31:0]  sample_in,
  output logic [127:0] estimate,
  output logic         result_valid,
  output logic [43:0]  result_i,
  output logic [43:0]  result_q,
  output logic [1:0]   result_antenna,
  output logic [3:0]   result_lag,
  output logic         cancel_span_valid,
  output logic [7:0]   cancel_span,
  output logic         ecc_corrected,
  output logic         ecc_uncorrectable
);

  localparam int ACCUMULATE = 10;          // stage that adds a product into the accumulator

  logic [3:1]   word_cycle;                // bit n is high in cycle n of a word
  logic         reference_seen;            // cycle 2
  logic         symbol_seen;               // cycle 2, a cancelled symbol starts in this word
  logic         symbol_advance;            // cycle 3
  logic         sequencer_cancel;          // cancel_active of the word, taken in cycle 1
  logic [11:0]  sequencer_position;        // cancel_position one cycle late
  logic [11:0]  held_length;
  logic [7:0]   held_prefix;

  logic         tap_match;
  logic         tap_take;
  logic         token_active;
  logic [2:0]   tap_index;
  logic [1:0]   token_antenna;
  logic [191:0] coefficients;              // {Q, I} of the eight taps being issued
  logic [63:0]  delays [4];                // eight delays per antenna
  logic         cancel_word;
  logic [11:0]  word_position;
  logic [10:0]  word_address;              // (p - CP) mod 2048
  logic [12:0]  window_start;              // p - L + 1, signed

  logic         correlation_busy;
  logic         snapshot_open;             // the word of correlation_start, whose tap words are the snapshot
  logic [7:0]   early_lag;
  logic [7:0]   late_lag;
  logic         correlation_issue;
  logic [1:0]   correlation_antenna;
  logic [3:0]   correlation_lag;
  logic [10:0]  correlation_index;

  logic [1:0]   select_antenna;
  logic [63:0]  cancel_delays;             // the current antenna's delays, tap k at bits 7:0 in its issue cycle
  logic [7:0]   cancel_delay;
  logic [2:0]   correlation_tap;
  logic [7:0]   correlation_delay;
  logic [7:0]   correlation_offset;
  logic [7:0]   offset;
  logic [12:0]  base_position;
  logic [10:0]  base_address;
  logic         issue_valid;
  logic         issue_first;
  logic         issue_last;

  logic [ACCUMULATE-1:1] stage_valid;     // the term is read and used
  logic [ACCUMULATE:1] stage_first;
  logic [ACCUMULATE:1] stage_last;
  logic [ACCUMULATE:1] stage_correlate;
  logic [1:0] stage_antenna [1:ACCUMULATE];
  logic [3:0] stage_lag [1:ACCUMULATE];

  logic [7:0]   offset_held;
  logic [12:0]  base_position_held;
  logic [10:0]  base_address_held;
  logic         issue_valid_held;
  logic         issue_first_held;
  logic         issue_last_held;
  logic         correlation_held;
  logic [1:0]   antenna_held;
  logic [3:0]   lag_held;
  logic [23:0]  coefficient_0;
  logic         sample_held_valid;
  logic [31:0]  sample_held;

  logic [10:0]  read_address;
  logic [12:0]  position;
  logic         buffer_enable;
  logic [10:0]  buffer_address;
  logic [38:0]  buffer_data;
  logic [31:0]  decoded;
  logic         decode_corrected;
  logic         decode_uncorrectable;
  logic [31:0]  waveform;
  logic [31:0]  rotated;

  logic [23:0]  coefficient_1;
  logic [23:0]  coefficient_2;
  logic [31:0]  operand_3;
  logic [31:0]  operand_4;
  logic [31:0]  operand_5;
  logic [31:0]  operand_6;
  logic signed [15:0] multiplier_i;
  logic signed [15:0] multiplier_q;
  logic signed [16:0] cross_i;             // I term that meets the waveform's Q
  logic signed [16:0] cross_q;             // Q term that meets the waveform's Q
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic signed [21:0] real_direct [3];     // multiplier_i times slice k of rotated_i
  logic signed [21:0] real_cross [3];      // cross_q times slice k of rotated_q
  logic signed [21:0] imag_direct [3];     // multiplier_q times slice k of rotated_i
  logic signed [21:0] imag_cross [3];      // cross_i times slice k of rotated_q
  logic signed [27:0] real_low;            // slices 0 and 1
  logic signed [21:0] real_high;           // slice 2
  logic signed [27:0] imag_low;
  logic signed [21:0] imag_high;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [43:0] accumulator_i;
  logic signed [43:0] accumulator_q;

  logic         estimate_ready;
  logic [15:0]  rounded_i;
  logic [15:0]  rounded_q;
  logic [31:0]  staged [3];

  logic         span_first;
  logic         span_last;
  logic         span_running;
  logic [7:0]   span_count;

  // WORD AND SYMBOL
  // A reference symbol that starts inside another symbol's tail is always skipped, so only a start at position 0 takes the symbol's length, prefix and phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_cycle     <= '0;
      reference_seen <= 1'b0;
      symbol_seen    <= 1'b0;
      symbol_advance <= 1'b0;
    end else begin
      word_cycle     <= {word_cycle[2:1], sample_valid};
      reference_seen <= word_cycle[1] && reference_start;
      symbol_seen    <= word_cycle[1] && reference_start && cancel_active && cancel_position == 12'd0;
      symbol_advance <= symbol_seen;
    end
  end

  // Sequencer outputs
  // The sequencer drops cancel_active as soon as alignment is lost, which can fall inside a word that is
  // already emitted, so the flag is taken in cycle 1. The antenna-0 capture clears it, so that a tap word
  // that comes without a word of this stream never cancels.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer_cancel <= 1'b0;
    end else if (word_cycle[1]) begin
      sequencer_cancel <= cancel_active;
    end else if (tap_take && tap_antenna == 2'd0) begin
      sequencer_cancel <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sequencer_position <= cancel_position;
  end

  // Symbol length and prefix
  always_ff @(posedge clk) begin
    if (symbol_seen) begin
      held_length <= symbol_length;
      held_prefix <= prefix_length;
    end
  end

  // TAP CAPTURE
  assign tap_match = tap_valid && tap_stream == 3'(INDEX);
  assign tap_take  = tap_match && !correlation_busy;

  always_ff @(posedge clk) begin
    if (tap_take) begin
      token_antenna <= tap_antenna;
      for (int k = 0; k < 8; k++) begin
        coefficients[24*k +: 24] <= tap_word[32*k +: 24];
      end
    end
  end

  // Cancel takes its delays from a shift register, one tap a cycle, so that no multiplexer stands ahead of the window compares.
  always_ff @(posedge clk) begin
    if (tap_take) begin
      for (int k = 0; k < 8; k++) begin
        cancel_delays[8*k +: 8] <= tap_word[32*k+24 +: 8];
      end
    end else if (token_active) begin
      cancel_delays <= cancel_delays >> 8;
    end
  end

  // The delays stay frozen from the snapshot word to the end of the correlation.
  always_ff @(posedge clk) begin
    if (tap_match && (!correlation_busy || snapshot_open)) begin
      for (int k = 0; k < 8; k++) begin
        delays[tap_antenna][8*k +: 8] <= tap_word[32*k+24 +: 8];
      end
    end
  end

  // Position registers are taken with antenna 0, because the last issues of a word run past the next word's cycle 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_word <= 1'b0;
    end else if (tap_take && tap_antenna == 2'd0) begin
      cancel_word <= sequencer_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_take && tap_antenna == 2'd0) begin
      word_position <= sequencer_position;
      word_address  <= sequencer_position[10:0] - {3'd0, held_prefix};
      window_start  <= {1'b0, sequencer_position} - {1'b0, held_length} + 13'd1;
    end
  end

  // CANCEL ISSUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_active <= 1'b0;
    end else if (tap_take) begin
      token_active <= 1'b1;
    end else if (tap_index == 3'd7) begin
      token_active <= 1'b0;
    end
  end

  // The tap index rests at 0 between words, so only a real eighth issue is ever the last.
  always_ff @(posedge clk) begin
    if (!rst_n || tap_take) begin
      tap_index <= 3'd0;
    end else if (token_active) begin
      tap_index <= tap_index + 3'd1;
    end
  end

  // CORRELATION CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correlation_busy <= 1'b0;
      snapshot_open    <= 1'b0;
    end else begin
      if (correlation_start && correlation_enable) begin
        correlation_busy <= 1'b1;
      end else if (!correlation_enable || (result_valid && result_antenna == 2'd3 && result_lag == 4'd9)) begin
        correlation_busy <= 1'b0;
      end
      if (correlation_start && correlation_enable) begin
        snapshot_open <= 1'b1;
      end else if (sample_valid) begin
        snapshot_open <= 1'b0;
      end
    end
  end

  // Lags around the timing estimate
  always_ff @(posedge clk) begin
    if (correlation_start && correlation_enable) begin
      early_lag <= timing - 8'd1;
      late_lag  <= timing + 8'd1;
    end
  end

  // Broadcast issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correlation_issue <= 1'b0;
    end else begin
      correlation_issue <= issue && correlation_busy;
    end
  end

  always_ff @(posedge clk) begin
    correlation_antenna <= issue_antenna;
    correlation_lag     <= issue_lag;
    correlation_index   <= issue_index;
  end

  // STAGE 0: POSITION AND ADDRESS
  // Cancel and correlation each select their delay, and the mode picks between the two at the end, to keep the mode flag off the front of the multiplexer.
  assign select_antenna    = correlation_issue ? correlation_antenna : token_antenna;
  assign cancel_delay      = cancel_delays[7:0];
  assign correlation_tap   = correlation_lag[2:0] - 3'd2;
  assign correlation_delay = delays[correlation_antenna][8*correlation_tap +: 8];

  always_comb begin
    if (correlation_lag == 4'd0) begin
      correlation_offset = early_lag;
    end else if (correlation_lag == 4'd1) begin
      correlation_offset = late_lag;
    end else begin
      correlation_offset = correlation_delay;
    end
  end

  assign offset = correlation_issue ? correlation_offset : cancel_delay;

  assign base_position = correlation_issue ? {5'd0, held_prefix} + {2'd0, correlation_index} : {1'b0, word_position};
  assign base_address  = correlation_issue ? correlation_index : word_address;

  assign issue_valid = correlation_issue
                    || (token_active && cancel_word
                        && {4'd0, cancel_delay} <= word_position
                        && $signed({5'd0, cancel_delay}) >= $signed(window_start));
  assign issue_first = correlation_issue ? correlation_index == 11'd0 : tap_index == 3'd0;
  assign issue_last  = correlation_issue ? &correlation_index : tap_index == 3'd7;

  // The selection is registered before the subtraction, because the delay multiplexer and the 13-bit subtraction do not fit one cycle together.
  always_ff @(posedge clk) begin
    offset_held        <= offset;
    base_position_held <= base_position;
    base_address_held  <= base_address;
    coefficient_0      <= coefficients[24*tap_index +: 24];
    antenna_held       <= select_antenna;
    lag_held           <= correlation_lag;
    issue_first_held   <= issue_first;
    issue_last_held    <= issue_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_held <= 1'b0;
      correlation_held <= 1'b0;
    end else begin
      issue_valid_held <= issue_valid;
      correlation_held <= correlation_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_address  <= base_address_held - {3'd0, offset_held};
    position      <= base_position_held - {5'd0, offset_held};
    coefficient_1 <= coefficient_0;
  end

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[ACCUMULATE-2:1], issue_valid_held};
      stage_last  <= {stage_last[ACCUMULATE-1:1], issue_last_held};
    end
  end

  always_ff @(posedge clk) begin
    stage_first     <= {stage_first[ACCUMULATE-1:1], issue_first_held};
    stage_correlate <= {stage_correlate[ACCUMULATE-1:1], correlation_held};
    stage_antenna[1] <= antenna_held;
    stage_lag[1]     <= lag_held;
    for (int s = 2; s <= ACCUMULATE; s++) begin
      stage_antenna[s] <= stage_antenna[s-1];
      stage_lag[s]     <= stage_lag[s-1];
    end
  end

  // STAGES 1 TO 3: WAVEFORM BUFFER AND DECODE
  assign buffer_enable  = write_enable || stage_valid[1];
  assign buffer_address = write_enable ? write_address : read_address;

  crsic_sram_2048x39 u_wave_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write_enable),
    .address    (buffer_address),
    .write_data (write_data),
    .read_data  (buffer_data)
  );

  crsic_secded_decode u_decode (
    .code          (buffer_data),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  always_ff @(posedge clk) begin
    waveform <= decoded;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected     <= stage_valid[3] && decode_corrected;
      ecc_uncorrectable <= stage_valid[3] && decode_uncorrectable;
    end
  end

  // STAGES 1 TO 7: ROTATION
  crsic_rotator u_rotator (
    .clk               (clk),
    .rst_n             (rst_n),
    .commit            (reference_seen),
    .advance           (word_cycle[3]),
    .symbol_start      (symbol_advance),
    .frequency_pending (frequency_pending),
    .position          (position),
    .waveform          (waveform),
    .rotated           (rotated)
  );

  // STAGES 1 TO 7: OPERAND
  // The broadcast sample arrives in stage 1 of its issue and is held a cycle, so it joins the tap pipeline in stage 2.
  always_ff @(posedge clk) begin
    sample_held_valid <= sample_in_valid;
    sample_held       <= sample_in;
  end

  always_ff @(posedge clk) begin
    coefficient_2 <= coefficient_1;
    if (stage_correlate[2] && sample_held_valid) begin
      operand_3 <= sample_held;
    end else begin
      operand_3 <= {{4{coefficient_2[23]}}, coefficient_2[23:12], {4{coefficient_2[11]}}, coefficient_2[11:0]};
    end
    operand_4 <= operand_3;
    operand_5 <= operand_4;
    operand_6 <= operand_5;
  end

  // Cancel multiplies by the tap and correlation by the conjugate of the waveform, so the two differ only in the sign of the cross terms.
  always_ff @(posedge clk) begin
    multiplier_i <= operand_6[15:0];
    multiplier_q <= operand_6[31:16];
    if (stage_correlate[6]) begin
      cross_i <= -17'(signed'(operand_6[15:0]));
      cross_q <= 17'(signed'(operand_6[31:16]));
    end else begin
      cross_i <= 17'(signed'(operand_6[15:0]));
      cross_q <= -17'(signed'(operand_6[31:16]));
    end
  end

  // STAGES 7 TO 9: COMPLEX MULTIPLY
  assign rotated_i = rotated[15:0];
  assign rotated_q = rotated[31:16];

  // The rotated waveform is cut into slices of 6, 5 and 5 bits, which keeps each product shallow enough for one cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      real_direct[k] <= multiplier_i * slice(rotated_i, k);
      real_cross[k]  <= cross_q * slice(rotated_q, k);
      imag_direct[k] <= multiplier_q * slice(rotated_i, k);
      imag_cross[k]  <= cross_i * slice(rotated_q, k);
    end
  end

  function automatic logic signed [6:0] slice(input logic [15:0] value, input int k);
    case (k)
      0:       return {1'b0, value[5:0]};
      1:       return {2'b0, value[10:6]};
      default: return {{2{value[15]}}, value[15:11]};
    endcase
  endfunction

  // Partial sums
  always_ff @(posedge clk) begin
    real_low  <= (28'(real_direct[0]) + 28'(real_cross[0])) + ((28'(real_direct[1]) + 28'(real_cross[1])) <<< 6);
    real_high <= real_direct[2] + real_cross[2];
    imag_low  <= (28'(imag_direct[0]) + 28'(imag_cross[0])) + ((28'(imag_direct[1]) + 28'(imag_cross[1])) <<< 6);
    imag_high <= imag_direct[2] + imag_cross[2];
  end

  // A tap outside the symbol window adds zero, even when its waveform read never happened.
  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      product_i <= (33'(real_high) <<< 11) + 33'(real_low);
      product_q <= (33'(imag_high) <<< 11) + 33'(imag_low);
    end else begin
      product_i <= '0;
      product_q <= '0;
    end
  end

  // STAGE 10: ACCUMULATE
  // Between terms the product is zero and the sum is never read, so the accumulator needs no enable.
  always_ff @(posedge clk) begin
    if (stage_first[ACCUMULATE]) begin
      accumulator_i <= 44'(product_i);
      accumulator_q <= 44'(product_q);
    end else begin
      accumulator_i <= accumulator_i + 44'(product_i);
      accumulator_q <= accumulator_q + 44'(product_q);
    end
  end

  // STAGE 11: RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      estimate_ready <= 1'b0;
    end else begin
      result_valid   <= stage_last[ACCUMULATE] && stage_correlate[ACCUMULATE];
      estimate_ready <= stage_last[ACCUMULATE] && !stage_correlate[ACCUMULATE];
    end
  end

  always_ff @(posedge clk) begin
    result_antenna <= stage_antenna[ACCUMULATE];
    result_lag     <= stage_lag[ACCUMULATE];
  end

  assign result_i = accumulator_i;
  assign result_q = accumulator_q;

  // ESTIMATE
  assign rounded_i = round_estimate(accumulator_i[31:10]);
  assign rounded_q = round_estimate(accumulator_q[31:10]);

  always_ff @(posedge clk) begin
    if (estimate_ready && result_antenna == 2'd3) begin
      estimate <= {rounded_q, rounded_i, staged[2], staged[1], staged[0]};
    end else if (estimate_ready) begin
      staged[result_antenna] <= {rounded_q, rounded_i};
    end
  end

  // The sum of eight taps fits in 32 bits, so only bits 31 to 10 take part in rounding.
  function automatic logic [15:0] round_estimate(input logic [21:0] sum);
    logic signed [21:0] rounded;
    rounded = $signed({sum[21], sum[21:1]}) + $signed({21'd0, sum[0]});
    if (rounded > 22'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // CANCEL SPAN
  assign span_first = token_active && cancel_word && token_antenna == 2'd0 && tap_index == 3'd0;
  assign span_last  = cancel_word && token_antenna == 2'd3 && tap_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_running      <= 1'b0;
      cancel_span_valid <= 1'b0;
    end else begin
      cancel_span_valid <= span_running && span_last;
      if (span_first) begin
        span_running <= 1'b1;
      end else if (span_last) begin
        span_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (span_first) begin
      span_count <= 8'd2;
    end else if (span_running && span_count != 8'hff) begin
      span_count <= span_count + 8'd1;
    end
    if (span_last) begin
      cancel_span <= span_count;
    end
  end

endmodule
