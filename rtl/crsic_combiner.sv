// Subtracts the sum of the streams' estimates from each received sample and drives the east port.
module crsic_combiner #(
  parameter int STREAMS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sample_valid,
  input  logic [127:0]           sample_data,
  input  logic [14:0]            sample_index,
  input  logic [128*STREAMS-1:0] estimate,
  output logic                   smp_valid,
  output logic [127:0]           smp_data,
  output logic                   smp_frame,
  output logic                   sample_take
);

  // The next word can arrive in cycle 34, before this one leaves, so the sample is taken in cycle 31 while the deskew still holds it.
  localparam logic [5:0] TAKE_CYCLE  = 6'd31;
  localparam logic [5:0] LEAVE_CYCLE = 6'd57;

  logic [5:0]   receive_count;
  logic [5:0]   hold_count;
  logic         take;
  logic         leave;
  logic [127:0] received;
  logic         received_frame;
  logic         add;
  logic         hold;
  logic [128*STREAMS-1:0] estimate_held;
  logic [151:0] estimate_total;            // eight sums of 19 bits
  logic [127:0] difference;

  // WORD TIMING
  assign take  = receive_count == TAKE_CYCLE;
  assign leave = hold_count == LEAVE_CYCLE;
  assign add   = hold_count == LEAVE_CYCLE - 6'd1;
  assign hold  = hold_count == LEAVE_CYCLE - 6'd2;
  assign sample_take = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_count <= '0;
    end else if (sample_valid) begin
      receive_count <= 6'd1;
    end else if (take) begin
      receive_count <= '0;
    end else if (receive_count != 6'd0) begin
      receive_count <= receive_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (take) begin
      hold_count <= TAKE_CYCLE + 6'd1;
    end else if (leave) begin
      hold_count <= '0;
    end else if (hold_count != 6'd0) begin
      hold_count <= hold_count + 6'd1;
    end
  end

  // RECEIVED SAMPLE
  always_ff @(posedge clk) begin
    if (take) begin
      received <= sample_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_frame <= 1'b0;
    end else if (take) begin
      received_frame <= sample_index == 15'd0;
    end
  end

  // SUM OF ESTIMATES
  // The estimates come from regenerators spread along the macro band, so they are registered here in cycle 55 and summed in cycle 56, a cycle ahead of the subtraction.
  always_ff @(posedge clk) begin
    if (hold) begin
      estimate_held <= estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (add) begin
      for (int part = 0; part < 8; part++) begin
        logic signed [18:0] total;
        total = '0;
        for (int s = 0; s < STREAMS; s++) begin
          total = total + 19'(signed'(estimate_held[128*s + 16*part +: 16]));
        end
        estimate_total[19*part +: 19] <= total;
      end
    end
  end

  // SUBTRACTION
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      difference[16*part +: 16] = saturate(20'(signed'(received[16*part +: 16])) - 20'(signed'(estimate_total[19*part +: 19])));
    end
  end

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (leave) begin
      smp_data <= difference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_frame <= 1'b0;
    end else begin
      smp_valid <= leave;
      smp_frame <= leave && received_frame;
    end
  end

endmodule
