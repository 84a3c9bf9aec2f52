// Lane deskew, sample assembly and frame timer on the core clock.
module crsic_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_up,
  input  logic [3:0]   lane_valid,
  input  logic [39:0]  lane_symbol,
  input  logic [3:0]   lane_underflow,
  input  logic         subframe_load,
  input  logic [5:0]   subframe_load_value,
  output logic         strobe,
  output logic         sample_valid,
  output logic [127:0] sample_data,
  output logic [14:0]  sample_index,
  output logic [5:0]   subframe,
  output logic         subframe_valid,
  output logic         subframe_load_pending,
  output logic         aligned,
  output logic         deskew_error
);

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_MARKER   = 2'd2;
  localparam logic [1:0] FLAG_NONE     = 2'd0;
  localparam logic [1:0] FLAG_BLOCK    = 2'd1;
  localparam logic [1:0] FLAG_SUBFRAME = 2'd2;
  localparam logic [1:0] FLAG_ERROR    = 2'd3;
  localparam logic [6:0] BLOCK_BYTES   = 7'd64;
  localparam logic [14:0] LAST_SAMPLE  = 15'd30719;
  localparam logic [5:0] SUBFRAMES     = 6'd40;

  // LANE STROBE
  localparam logic [13:0] STROBE_STEP = 14'd1248;
  localparam logic [13:0] STROBE_WRAP = 14'd9377;  // 10625 less one step

  logic [13:0] strobe_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_phase <= 14'd0;
      strobe <= 1'b0;
    end else if (strobe_phase >= STROBE_WRAP) begin
      strobe_phase <= strobe_phase - STROBE_WRAP;
      strobe <= 1'b1;
    end else begin
      strobe_phase <= strobe_phase + STROBE_STEP;
      strobe <= 1'b0;
    end
  end

  // LANE AND ALIGNMENT SIGNALS
  logic [3:0]      framing_error;
  logic [3:0]      framing_error_seen;
  logic [3:0]      marker_write;
  logic [3:0]      fifo_pop;
  logic [3:0]      lane_ready;
  logic [3:0]      lane_marked;
  logic [3:0]      lane_framed;
  logic [3:0]      lane_word_clean;
  logic [3:0][1:0] first_flag;
  logic            lanes_ready;
  logic            heads_marked;
  logic            lanes_up;
  logic            align_now;
  logic [2:0]      gather_step;
  logic            gather_start;
  logic            gather_pop;
  logic            check_step;
  logic            check_pass;
  logic            check_miss;
  logic            alignment_lost;
  logic            emit;
  logic            marker_word;
  logic [14:0]     expected_index;

  // BLOCK CHECK, LANE FIFOS AND GATHER
  for (genvar a = 0; a < 4; a++) begin : gen_lane
    logic [1:0]      kind;
    logic [7:0]      data_byte;
    logic            incoming;
    logic            control_symbol;
    logic            data_symbol;
    logic [6:0]      data_count;
    logic            framed;
    logic            marker_pending;
    logic            error_pending;
    logic            block_start;
    logic            block_end;
    logic            boundary;
    logic [1:0]      write_flag;
    logic            fifo_full;
    logic            fifo_write;
    logic [9:0]      fifo_entry [32];
    logic [4:0]      write_pointer;
    logic [4:0]      read_pointer;
    logic [5:0]      fill;
    logic [9:0]      head_entry;
    logic [1:0]      head_flag;
    logic [1:0]      flag_behind;
    logic [1:0]      next_head_flag;
    logic [3:0][9:0] staging;
    logic [31:0]     sample_word;

    // Block check
    assign kind = lane_symbol[10*a+8 +: 2];
    assign data_byte = lane_symbol[10*a +: 8];
    assign incoming = lane_valid[a] && lane_up[a];
    assign control_symbol = kind != KIND_DATA;
    assign data_symbol = incoming && !control_symbol && framed;
    assign block_start = data_count == 7'd0;
    assign block_end = data_count == BLOCK_BYTES;
    assign boundary = block_start || block_end;

    // A data byte at count 64 stands for a left-out idle and opens the next block
    always_comb begin
      write_flag = FLAG_NONE;
      if (boundary && error_pending) begin
        write_flag = FLAG_ERROR;
      end else if (block_start && marker_pending) begin
        write_flag = FLAG_SUBFRAME;
      end else if (boundary) begin
        write_flag = FLAG_BLOCK;
      end
    end

    // The first control symbol after the lane comes up starts the count without a check
    always_ff @(posedge clk) begin
      if (!rst_n || !lane_up[a]) begin
        framed <= 1'b0;
        data_count <= 7'd0;
        marker_pending <= 1'b0;
        error_pending <= 1'b0;
      end else if (incoming && control_symbol) begin
        framed <= 1'b1;
        data_count <= 7'd0;
        if (!framed || boundary) begin
          marker_pending <= marker_pending || kind == KIND_MARKER;
          error_pending <= 1'b0;
        end else begin
          marker_pending <= 1'b0;
          error_pending <= 1'b1;
        end
      end else if (data_symbol) begin
        data_count <= block_end ? 7'd1 : data_count + 7'd1;
        marker_pending <= 1'b0;
      end
    end

    assign lane_framed[a] = framed;

    // FIFO write and framing errors
    assign fifo_full = fill[5];
    assign fifo_write = data_symbol && !fifo_full;
    assign marker_write[a] = fifo_write && write_flag == FLAG_SUBFRAME;
    assign framing_error[a] = (incoming && control_symbol && framed && !boundary)
                           || (data_symbol && fifo_full)
                           || lane_underflow[a];

    always_ff @(posedge clk) begin
      if (fifo_write) begin
        fifo_entry[write_pointer] <= {write_flag, data_byte};
      end
    end

    // A lane that goes down is flushed
    always_ff @(posedge clk) begin
      if (!rst_n || !lane_up[a]) begin
        write_pointer <= 5'd0;
        read_pointer <= 5'd0;
        fill <= 6'd0;
        head_flag <= FLAG_NONE;
      end else begin
        write_pointer <= write_pointer + 5'(fifo_write);
        read_pointer <= read_pointer + 5'(fifo_pop[a]);
        fill <= fill + 6'(fifo_write) - 6'(fifo_pop[a]);
        head_flag <= next_head_flag;
      end
    end

    assign head_entry = fifo_entry[read_pointer];

    // The head flag is kept in a register to take the FIFO read mux out of the pop decision.
    // A write into an empty FIFO is taken straight from the write. The entry behind a popped head is never
    // written in the same cycle, because a lane writes once a strobe and a lone head is popped at once.
    assign flag_behind = fifo_entry[read_pointer + 5'd1][9:8];

    always_comb begin
      if (fifo_pop[a]) begin
        next_head_flag = flag_behind;
      end else if (fifo_write && write_pointer == read_pointer) begin
        next_head_flag = write_flag;
      end else begin
        next_head_flag = head_entry[9:8];
      end
    end

    // Unaligned, every head short of a marker is discarded, and a marker head waits unless its FIFO is full
    assign lane_ready[a] = fill >= 6'd4;
    assign lane_marked[a] = head_flag == FLAG_SUBFRAME;
    assign fifo_pop[a] = gather_pop || (!aligned && !align_now && fill != 6'd0 && (!lane_marked[a] || fifo_full));

    // Gather
    always_ff @(posedge clk) begin
      if (gather_pop) begin
        staging <= {head_entry, staging[3:1]};
      end
    end

    // Word check
    assign first_flag[a] = staging[0][9:8];
    assign lane_word_clean[a] = first_flag[a] != FLAG_ERROR
                             && first_flag[a] == first_flag[0]
                             && staging[1][9:8] == FLAG_NONE
                             && staging[2][9:8] == FLAG_NONE
                             && staging[3][9:8] == FLAG_NONE;

    // I from entries 1 and 0, Q from entries 3 and 2
    always_ff @(posedge clk) begin
      if (emit) begin
        sample_word <= {staging[3][7:0], staging[2][7:0], staging[1][7:0], staging[0][7:0]};
      end
    end

    assign sample_data[32*a +: 32] = sample_word;
  end

  // ALIGNMENT
  // A framing error ends alignment one cycle late. A word checked in that cycle was gathered before the error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error_seen <= 4'd0;
    end else begin
      framing_error_seen <= framing_error;
    end
  end

  assign lanes_ready = &lane_ready;
  assign heads_marked = &lane_marked;
  assign lanes_up = &lane_up;
  assign align_now = !aligned && lanes_ready && heads_marked;
  assign marker_word = first_flag[0] == FLAG_SUBFRAME;
  assign check_pass = (&lane_word_clean) && marker_word == (expected_index == 15'd0);
  assign check_step = gather_step == 3'd4;
  assign check_miss = check_step && !check_pass;
  assign alignment_lost = aligned && ((|framing_error_seen) || !lanes_up || check_miss);
  assign emit = check_step && !alignment_lost;

  // The first word starts in the cycle of alignment, like every later word, so words stay 34 cycles apart
  assign gather_start = (align_now || (aligned && !alignment_lost && gather_step == 3'd0)) && lanes_ready;
  assign gather_pop = gather_start || (aligned && !alignment_lost && gather_step != 3'd0 && !check_step);

  always_ff @(posedge clk) begin
    if (!rst_n || alignment_lost) begin
      aligned <= 1'b0;
      gather_step <= 3'd0;
    end else begin
      if (align_now) begin
        aligned <= 1'b1;
      end
      if (gather_pop) begin
        gather_step <= gather_step + 3'd1;
      end else if (check_step) begin
        gather_step <= 3'd0;
      end
    end
  end

  // SAMPLE OUTPUT AND FRAME TIMER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= 15'd0;
      expected_index <= 15'd0;
    end else begin
      sample_valid <= emit;
      if (emit) begin
        sample_index <= expected_index;
      end
      if (align_now) begin
        expected_index <= 15'd0;
      end else if (emit) begin
        expected_index <= expected_index == LAST_SAMPLE ? 15'd0 : expected_index + 15'd1;
      end
    end
  end

  // SUBFRAME NUMBER
  localparam logic [4:0] WINDOW_LAST = 5'd31;

  logic       marker_seen;
  logic       window_open;
  logic [4:0] window_age;
  logic [3:0] window_lanes;      // lanes that wrote the marker
  logic [3:0] window_voters;     // lanes that wrote or are framed
  logic       window_outvoted;
  logic       window_close;
  logic [5:0] marker_number;     // number of the last counted marker
  logic [5:0] marker_following;
  logic [5:0] load_value;
  logic [5:0] subframe_next;
  logic       subframe_start;

  function automatic logic two_or_more(input logic [3:0] lanes);
    return (lanes[0] && (lanes[1] || lanes[2] || lanes[3]))
        || (lanes[1] && (lanes[2] || lanes[3]))
        || (lanes[2] && lanes[3]);
  endfunction

  function automatic logic three_or_more(input logic [3:0] lanes);
    return (lanes[0] && lanes[1] && (lanes[2] || lanes[3]))
        || (lanes[2] && lanes[3] && (lanes[0] || lanes[1]));
  endfunction

  assign marker_seen = |marker_write;
  assign window_close = window_open && strobe && window_age == WINDOW_LAST;
  assign subframe_start = emit && marker_word;

  // The marker writes of all lanes within 32 strobes, one FIFO depth, are one marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (window_open) begin
      window_open <= !window_close && !subframe_start;
    end else begin
      window_open <= marker_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (window_open) begin
      window_age <= window_age + 5'(strobe);
      window_lanes <= window_lanes | marker_write;
    end else begin
      window_age <= 5'd0;
      window_lanes <= marker_write;
    end
  end

  // A window counts when at least half of its voters, the lanes that wrote or are framed at the close, wrote the
  // marker. A lane that came up after its own marker is still unframed then and does not vote. With at least one
  // writer in the window, the count fails only for a lone writer among three or four voters.
  assign window_voters = lane_framed | window_lanes;
  assign window_outvoted = !two_or_more(window_lanes) && three_or_more(window_voters);

  assign marker_following = marker_number == SUBFRAMES - 6'd1 ? 6'd0 : marker_number + 6'd1;

  // All four lanes wrote the marker of an aligned marker word, so its open window counts at once
  always_comb begin
    if (subframe_load_pending) begin
      subframe_next = load_value;
    end else if (window_open) begin
      subframe_next = marker_following;
    end else begin
      subframe_next = marker_number;
    end
  end

  // Loaded number
  always_ff @(posedge clk) begin
    if (subframe_load) begin
      load_value <= subframe_load_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_number <= 6'd0;
      subframe <= 6'd0;
      subframe_valid <= 1'b0;
      subframe_load_pending <= 1'b0;
    end else begin
      if (subframe_start) begin
        marker_number <= subframe_next;
      end else if (window_close && !window_outvoted) begin
        marker_number <= marker_following;
      end

      if (subframe_start) begin
        subframe <= subframe_next;
      end

      if (subframe_start && subframe_load_pending) begin
        subframe_valid <= 1'b1;
      end else if (lane_up == 4'd0) begin
        subframe_valid <= 1'b0;
      end

      // A load written in the cycle of a marker waits for the next marker
      if (subframe_load) begin
        subframe_load_pending <= 1'b1;
      end else if (subframe_start) begin
        subframe_load_pending <= 1'b0;
      end
    end
  end

  // ERROR PULSES
  logic [2:0] error_backlog;
  logic [3:0] error_total;

  // Lane errors come at most once a strobe per lane and an alignment loss once per alignment,
  // so the backlog of pulses still to send stays below five.
  always_comb begin
    error_total = 4'(error_backlog) + 4'(aligned && (check_miss || !lanes_up));
    for (int a = 0; a < 4; a++) begin
      error_total = error_total + 4'(framing_error_seen[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_backlog <= 3'd0;
      deskew_error <= 1'b0;
    end else begin
      deskew_error <= error_total != 4'd0;
      error_backlog <= error_total != 4'd0 ? 3'(error_total - 4'd1) : 3'd0;
    end
  end

endmodule
