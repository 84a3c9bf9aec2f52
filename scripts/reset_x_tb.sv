// Four-state reset check of a netlist: after the resets every control output must stay 0 or 1.
`timescale 1ns/1fs

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.470588;
  localparam real RING_HALF_NS = 5.0;
  localparam real ASSERT_NS = 2.0;
  localparam real RELEASE_NS = 52.0;          // 50 ns of reset, over the 20 ns minimum
  localparam real CHECK_FROM_NS = 200.0;      // every synchronizer released and a few cycles run
  localparam real CHECK_FOR_NS = 3000.0;
  localparam real TRAFFIC_NS = 400.0;

  // PORTS
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [3:0]   lane_rst_n = 4'hF;
  logic         wave_valid = 1'b0;
  logic [63:0]  wave_data = 64'h0123_4567_89AB_CDEF;
  logic         ring_in_valid = 1'b0;
  wire  [3:0]   lane_clk;
  wire  [9:0]   lane_data [4];
  wire          smp_valid;
  wire  [127:0] smp_data;
  wire          smp_frame;
  wire          wave_ready;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [7:0]   scan_out;

  crsic dut (
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .lane_data0     (lane_data[0]),
    .lane_data1     (lane_data[1]),
    .lane_data2     (lane_data[2]),
    .lane_data3     (lane_data[3]),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_frame      (smp_frame),
    .wave_valid     (wave_valid),
    .wave_ready     (wave_ready),
    .wave_data      (wave_data),
    .wave_stream    (3'd0),
    .wave_last      (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // LANES
  // The bench's transmitters make each lane clock and send idles until they are started, then frames
  // of samples with a marker first. Phases, skews and word boundaries differ from lane to lane.
  wire [31:0] sample_index [4];
  wire [31:0] samples_started [4];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    crsic_lane_tx #(.LAUNCH_NS(0.9 + 0.8 * lane)) transmitter (
      .configured       (1'b1),
      .frequency_offset (32'sd0),
      .phase_ps         (32'(1900 * lane)),
      .skew             (32'(lane)),
      .bit_offset       (32'(3 * lane)),
      .sample_count     (32'd1000000),
      .sample_index     (sample_index[lane]),
      .sample_word      (sample_index[lane] * 32'h0003_0007 + 32'(lane)),
      .samples_started  (samples_started[lane]),
      .lane_clk         (lane_clk[lane]),
      .lane_data        (lane_data[lane])
    );
  end

  // RESETS
  // Each reset port falls from a known 1, so that the asynchronous clear of every synchronizer sees an edge.
  initial begin
    #(ASSERT_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    #(RELEASE_NS - ASSERT_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    lane_rst_n = 4'hF;
  end

  // TRAFFIC
  // Samples on all lanes, a read of the id register over the ring and a few waveform beats, so that
  // the control outputs toggle while they are checked.
  initial begin
    #(TRAFFIC_NS);
    gen_lane[0].transmitter.start($realtime);
    gen_lane[1].transmitter.start($realtime);
    gen_lane[2].transmitter.start($realtime);
    gen_lane[3].transmitter.start($realtime);
  end

  // A ring frame of eight zero bytes reads id (address 0) at this node.
  initial begin
    #(TRAFFIC_NS);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    repeat (8) @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  initial begin
    #(TRAFFIC_NS);
    @(negedge core_clk);
    wave_valid = 1'b1;
    repeat (40) @(negedge core_clk);
    wave_valid = 1'b0;
  end

  // CHECKS
  localparam int CONTROLS = 4;

  wire [CONTROLS-1:0] control = {ring_out_valid, wave_ready, smp_frame, smp_valid};
  logic [CONTROLS-1:0] previous = 'x;
  int checks [CONTROLS];
  int unknown [CONTROLS];
  int rises [CONTROLS];
  int smp_data_unknown [2];        // with smp_valid low, high
  int ring_data_unknown [2];       // with ring_out_valid low, high
  int scan_out_unknown = 0;
  realtime smp_data_last_unknown = 0.0;

  function automatic string control_name(int index);
    case (index)
      0: return "smp_valid";
      1: return "smp_frame";
      2: return "wave_ready";
      default: return "ring_out_valid";
    endcase
  endfunction

  task automatic check_control(int index);
    checks[index]++;
    if ($isunknown(control[index])) begin
      if (unknown[index] < 5) begin
        $display("%0.3f ns: %0s is %b", $realtime, control_name(index), control[index]);
      end
      unknown[index]++;
    end else if (control[index] && previous[index] === 1'b0) begin
      rises[index]++;
    end
    previous[index] = control[index];
  endtask

  always @(negedge core_clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      for (int index = 0; index < 3; index++) begin
        check_control(index);
      end
      if ($isunknown(smp_data)) begin
        smp_data_unknown[smp_valid === 1'b1]++;
        smp_data_last_unknown = $realtime;
      end
      if ($isunknown(scan_out)) scan_out_unknown++;
    end
  end

  always @(negedge ring_clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      check_control(3);
      if ($isunknown(ring_out_data)) ring_data_unknown[ring_out_valid === 1'b1]++;
    end
  end

  // FLOPS
  // flops.svh is written from the netlist at run time, one line a flop.
  int unknown_flops;
  int flops;

  task automatic count_unknown_flops();
    unknown_flops = 0;
    flops = 0;
    `include "flops.svh"
  endtask

  // SUMMARY
  int failures = 0;

  initial begin
    #(CHECK_FROM_NS);
    count_unknown_flops();
    $display("flops unknown when the check starts: %0d of %0d", unknown_flops, flops);
    #(CHECK_FOR_NS);
    count_unknown_flops();
    $display("flops unknown at the end: %0d of %0d", unknown_flops, flops);
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%0s: %0d unknown in %0d checks, %0d rises", control_name(index), unknown[index], checks[index],
               rises[index]);
      failures += unknown[index];
    end
    // Data outputs are judged only while their valid is high.
    $display("smp_data: %0d unknown with smp_valid high, %0d with it low (not judged), last at %0.1f ns",
             smp_data_unknown[1], smp_data_unknown[0], smp_data_last_unknown);
    $display("ring_out_data: %0d unknown with ring_out_valid high, %0d with it low (not judged)",
             ring_data_unknown[1], ring_data_unknown[0]);
    $display("scan_out: %0d unknown (not judged)", scan_out_unknown);
    $display("samples sent on lane 0: %0d", samples_started[0]);
    failures += smp_data_unknown[1] + ring_data_unknown[1];
    if (failures != 0) begin
      $fatal(1, "RESET X FAIL: %0d unknown checks", failures);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
