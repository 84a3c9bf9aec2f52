// Eight short scan chains with a buffer, an inverter, a clock gate and a lockup latch; the links of chains 3 and 4 are swapped after their first flops.
module crsic (lane_clk0, lane_clk1, lane_clk2, lane_clk3, lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3,
  lane_data0, lane_data1, lane_data2, lane_data3, smp_valid, smp_data, smp_frame, wave_valid, wave_ready,
  wave_data, wave_stream, wave_last, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, core_clk,
  core_rst_n, ring_clk, ring_rst_n, scan_mode, scan_en, scan_in, scan_out);
  input lane_clk0;
  input lane_clk1;
  input lane_clk2;
  input lane_clk3;
  input lane_rst_n0;
  input lane_rst_n1;
  input lane_rst_n2;
  input lane_rst_n3;
  input [9:0] lane_data0;
  input [9:0] lane_data1;
  input [9:0] lane_data2;
  input [9:0] lane_data3;
  output smp_valid;
  output [127:0] smp_data;
  output smp_frame;
  input wave_valid;
  output wave_ready;
  input [63:0] wave_data;
  input [2:0] wave_stream;
  input wave_last;
  input ring_in_valid;
  input [7:0] ring_in_data;
  output ring_out_valid;
  output [7:0] ring_out_data;
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire low;
  wire gated_clk;
  wire buffered_in;
  wire inverted_link;
  wire lockup_q;
  wire [7:0] link;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  // CHAIN 0: input buffer
  BUFx2_ASAP7_75t_R chain0_buffer (.A(scan_in[0]), .Y(buffered_in));
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(buffered_in), .QN(link[0]));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link[0]), .QN(scan_out[0]));

  // CHAIN 1: inverter on a link
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(link[1]));
  INVx1_ASAP7_75t_R chain1_inverter (.A(link[1]), .Y(inverted_link));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(inverted_link), .QN(scan_out[1]));

  // CHAIN 2: gated clock, then a lockup latch into the free clock
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(link[2]));
  DLLx1_ASAP7_75t_L scan_lockup_2_0 (.CLK(gated_clk), .D(link[2]), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(lockup_q), .QN(scan_out[2]));

  // CHAINS 3 TO 7
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(link[3]));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link[4]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(link[4]));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link[3]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(link[5]));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(link[6]));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(link[7]));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(link[7]), .QN(scan_out[7]));
endmodule
