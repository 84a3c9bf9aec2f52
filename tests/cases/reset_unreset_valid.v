// A core reset synchronizer and four control output flops; smp_valid comes from a flop without a reset.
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

  wire high;
  wire low;
  wire sync_stage1_n;
  wire sync_stage1;
  wire sync_stage2_n;
  wire core_reset_n;
  wire ready_n;
  wire frame_n;
  wire frame_next;
  wire valid_n;
  wire ring_valid_n;

  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  TIELOx1_ASAP7_75t_L tie_low (.L(low));

  // CORE RESET SYNCHRONIZER
  DFFASRHQNx1_ASAP7_75t_L reset_stage1 (.CLK(core_clk), .D(high), .RESETN(core_rst_n), .SETN(high), .QN(sync_stage1_n));
  INVx1_ASAP7_75t_R stage1_inverter (.A(sync_stage1_n), .Y(sync_stage1));
  DFFASRHQNx1_ASAP7_75t_L reset_stage2 (.CLK(core_clk), .D(sync_stage1), .RESETN(core_rst_n), .SETN(high), .QN(sync_stage2_n));
  INVx1_ASAP7_75t_R reset_inverter (.A(sync_stage2_n), .Y(core_reset_n));

  // RESET CONTROL FLOPS
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(core_clk), .D(core_reset_n), .QN(ready_n));
  INVx1_ASAP7_75t_R ready_inverter (.A(ready_n), .Y(wave_ready));
  AND2x2_ASAP7_75t_R frame_gate (.A(core_reset_n), .B(low), .Y(frame_next));
  DFFHQNx1_ASAP7_75t_L frame_reg (.CLK(core_clk), .D(frame_next), .QN(frame_n));
  INVx1_ASAP7_75t_R frame_inverter (.A(frame_n), .Y(smp_frame));
  DFFHQNx1_ASAP7_75t_L ring_valid_reg (.CLK(ring_clk), .D(low), .QN(ring_valid_n));
  INVx1_ASAP7_75t_R ring_valid_inverter (.A(ring_valid_n), .Y(ring_out_valid));

  // smp_valid toggles from a flop that no reset reaches
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(core_clk), .D(valid_n), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(smp_valid));
endmodule
