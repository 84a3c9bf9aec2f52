// Shifts a flush of zeros, of ones, a random pattern and a last flush through every scan chain of a netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 65536;
  localparam int REPORTED = 5;   // mismatches printed per chain

  // PORTS
  logic         core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire          smp_valid;
  wire  [127:0] smp_data;
  wire          smp_frame;
  wire          wave_ready;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  // Shift mode: every clock root follows core_clk, so the other clocks are held low.
  crsic dut (
    .lane_clk0      (1'b0),
    .lane_clk1      (1'b0),
    .lane_clk2      (1'b0),
    .lane_clk3      (1'b0),
    .lane_rst_n0    (1'b1),
    .lane_rst_n1    (1'b1),
    .lane_rst_n2    (1'b1),
    .lane_rst_n3    (1'b1),
    .lane_data0     (10'd0),
    .lane_data1     (10'd0),
    .lane_data2     (10'd0),
    .lane_data3     (10'd0),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_frame      (smp_frame),
    .wave_valid     (1'b0),
    .wave_ready     (wave_ready),
    .wave_data      (64'd0),
    .wave_stream    (3'd0),
    .wave_last      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #5 core_clk = ~core_clk;

  // CHAINS FROM THE TRACE
  int length [CHAINS];
  int lockups [CHAINS];
  int inverted [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int latches;
    int invert;
    int seen = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d %d\n", chain, flops, latches, invert) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "bad line in %s: chain %0d, %0d flops", path, chain, flops);
      end
      length[chain] = flops;
      lockups[chain] = latches;
      inverted[chain] = invert;
      if (flops > longest) longest = flops;
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the netlist has %0d", path, seen, CHAINS);
    end
  endtask

  // PATTERN
  // Each phase is one shift longer than the longest chain, so that every flop holds a 0, then a 1,
  // then random data, and the last flush brings the random data out at every scan_out.
  logic [CHAINS-1:0] sent [MAX_SHIFTS];
  int shifts;

  task automatic make_pattern();
    int phase;
    int seed = 20251;
    phase = longest + 1;
    shifts = 4 * phase;
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "chains of %0d flops need more than %0d shifts", longest, MAX_SHIFTS);
    end
    for (int shift = 0; shift < shifts; shift++) begin
      case (shift / phase)
        0: sent[shift] = '0;
        1: sent[shift] = '1;
        2: sent[shift] = CHAINS'($random(seed));
        default: sent[shift] = '0;
      endcase
    end
  endtask

  // SHIFT AND COMPARE
  // After s rising edges a chain of length L shows at scan_out the bit sent before edge s - L + 1.
  // scan_out is read and scan_in changed late in the low phase, as a tester strobes.
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failed_chains = 0;
  logic expected;

  initial begin
    read_chains();
    make_pattern();
    scan_in = sent[0];
    for (int edges = 1; edges <= shifts; edges++) begin
      @(negedge core_clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < length[chain]) continue;
        expected = sent[edges - length[chain]][chain] ^ inverted[chain][0];
        checked[chain]++;
        if (scan_out[chain] === expected) continue;
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          unknown[chain]++;
        end else begin
          mismatches[chain]++;
        end
        if (unknown[chain] + mismatches[chain] <= REPORTED) begin
          $display("chain %0d: shift %0d gives %b, expected %b", chain, edges, scan_out[chain], expected);
        end
      end
      if (edges < shifts) scan_in = sent[edges];
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d lockup latches, %0s, %0d bits checked, %0d mismatches, %0d unknown",
               chain, length[chain], lockups[chain], inverted[chain] ? "inverting" : "true",
               checked[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || checked[chain] < 3 * (longest + 1)) begin
        failed_chains++;
      end
    end
    $display("%0d shifts at 100 MHz in %0d chains", shifts, CHAINS);
    if (failed_chains != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d chains", failed_chains);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
