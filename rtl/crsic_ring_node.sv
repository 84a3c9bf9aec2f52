// Register ring node with the ring side of the request handshake.
module crsic_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        response_toggle,
  input  logic [3:0]  response_status,
  input  logic [31:0] response_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data
);

  localparam logic [3:0] STATUS_CORE_RESET = 4'd1;

  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] receive_index;   // position of in_data within its frame
  logic       frame_forward;
  logic       frame_take;
  logic       request_ready;   // a whole frame for this node has been received
  logic       pending;         // request handed to the core, no answer yet
  logic       answer_ready;
  logic       transmitting;
  logic [2:0] transmit_index;
  logic [3:0] answer_status;
  logic       response_sync;
  logic       response_late;   // response_sync one cycle later
  logic       response_seen;
  logic       answer_from_core;
  logic       answer_from_node;
  logic       answer_start;

  // INPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // FRAME POSITION
  // A frame whose valid falls early restarts the count, so its bytes are never taken as a request.
  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      receive_index <= 3'd0;
    end else begin
      receive_index <= receive_index + 3'd1;
    end
  end

  logic first_byte;
  logic last_byte;
  logic node_busy;
  logic forward_now;
  logic take_now;

  assign first_byte = in_valid && receive_index == 3'd0;
  assign last_byte = in_valid && receive_index == 3'd7;
  assign node_busy = request_ready || pending || answer_ready || transmitting;
  assign forward_now = first_byte ? in_data != 8'd0 : frame_forward;
  assign take_now = first_byte ? in_data == 8'd0 && !node_busy : frame_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_forward <= 1'b0;
      frame_take <= 1'b0;
    end else if (in_valid) begin
      frame_forward <= forward_now;
      frame_take <= take_now;
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (in_valid && take_now) begin
      case (receive_index)
        3'd1: request_write <= in_data[0];
        3'd2: request_address[15:8] <= in_data;
        3'd3: request_address[7:0] <= in_data;
        3'd4: request_data[31:24] <= in_data;
        3'd5: request_data[23:16] <= in_data;
        3'd6: request_data[15:8] <= in_data;
        3'd7: request_data[7:0] <= in_data;
        default: ;
      endcase
    end else if (!request_write && (answer_from_core || answer_from_node)) begin
      request_data <= answer_from_core ? response_data : 32'd0;
    end
  end

  // RESPONSE CROSSING
  crsic_sync #(
    .WIDTH(1)
  ) u_response_sync (
    .clk(clk),
    .d(response_toggle),
    .q(response_sync)
  );

  // The toggle takes one cycle more than core_in_reset, so a core reset is seen no later than the toggle's return in it.
  // The last toggle seen is tracked in every state, also in reset, so that return never looks like an answer.
  always_ff @(posedge clk) begin
    response_late <= response_sync;
    response_seen <= response_late;
  end

  // HANDSHAKE
  assign answer_from_core = pending && !core_in_reset && response_late != response_seen;
  assign answer_from_node = core_in_reset && (pending || request_ready);
  assign answer_start = answer_ready && !transmitting && !in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ready <= 1'b0;
      request_toggle <= 1'b0;
      pending <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      // The toggle moves one cycle after the last field is loaded, so the held fields have a whole ring cycle to settle before the core can see it.
      request_ready <= last_byte && take_now;

      if (request_ready && !core_in_reset) begin
        request_toggle <= !request_toggle;
        pending <= 1'b1;
      end else if (answer_from_core || answer_from_node) begin
        pending <= 1'b0;
      end

      if (answer_from_core || answer_from_node) begin
        answer_ready <= 1'b1;
      end else if (answer_start) begin
        answer_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_from_core) begin
      answer_status <= response_status;
    end else if (answer_from_node) begin
      answer_status <= STATUS_CORE_RESET;
    end
  end

  // ANSWER
  // An answer starts only between incoming frames. Bytes that still arrive while it is sent are lost, which the master's one-frame rule avoids.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transmitting <= 1'b0;
      transmit_index <= 3'd0;
    end else if (transmitting) begin
      transmit_index <= transmit_index + 3'd1;
      transmitting <= transmit_index != 3'd7;
    end else if (answer_start) begin
      transmitting <= 1'b1;
      transmit_index <= 3'd0;
    end
  end

  // ANSWER BYTES
  logic [7:0] answer_byte;

  always_comb begin
    case (transmit_index)
      3'd0: answer_byte = 8'h80;
      3'd1: answer_byte = {answer_status, 3'b000, request_write};
      3'd2: answer_byte = request_address[15:8];
      3'd3: answer_byte = request_address[7:0];
      3'd4: answer_byte = request_data[31:24];
      3'd5: answer_byte = request_data[23:16];
      3'd6: answer_byte = request_data[15:8];
      default: answer_byte = request_data[7:0];
    endcase
  end

  // FORWARDED BYTES
  logic [7:0] forward_byte;

  assign forward_byte = first_byte && !in_data[7] ? in_data - 8'd1 : in_data;

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= transmitting || (in_valid && forward_now);
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= transmitting ? answer_byte : forward_byte;
  end

endmodule
