module small_tile (
  input  clk_core,
  input  run,
  input  scan_en,
  input  [3:0] din,
  output [3:0] dout
);

  wire clk_root, clk_gated;
  wire [3:0] l0_s1, l0_s2, l1_s1, l1_s2, out_q;
  wire [3:0] l0_d1, l0_d2, l1_d1, l1_d2, out_d;
  wire [1:0] sc_s1, sc_d1;
  wire [19:0] fan;

  BUFx4_ASAP7_75t_R clock_root (.A(clk_core), .Y(clk_root));
  ICGx1_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk_root), .ENA(run), .SE(scan_en), .GCLK(clk_gated));

  XOR2xp5_ASAP7_75t_R l0_g1_0 (.A(din[0]), .B(din[1]), .Y(l0_d1[0]));
  NAND2xp33_ASAP7_75t_R l1_g1_0 (.A(din[0]), .B(din[1]), .Y(l1_d1[0]));
  NAND2xp33_ASAP7_75t_R l0_g2_0 (.A(l0_s1[0]), .B(l0_s1[1]), .Y(l0_d2[0]));
  XOR2xp5_ASAP7_75t_R l1_g2_0 (.A(l1_s1[0]), .B(l1_s1[1]), .Y(l1_d2[0]));
  XOR2xp5_ASAP7_75t_R out_g_0 (.A(l0_s2[0]), .B(l1_s2[0]), .Y(out_d[0]));
  XOR2xp5_ASAP7_75t_R l0_g1_1 (.A(din[1]), .B(din[2]), .Y(l0_d1[1]));
  NAND2xp33_ASAP7_75t_R l1_g1_1 (.A(din[1]), .B(din[2]), .Y(l1_d1[1]));
  NAND2xp33_ASAP7_75t_R l0_g2_1 (.A(l0_s1[1]), .B(l0_s1[2]), .Y(l0_d2[1]));
  XOR2xp5_ASAP7_75t_R l1_g2_1 (.A(l1_s1[1]), .B(l1_s1[2]), .Y(l1_d2[1]));
  XOR2xp5_ASAP7_75t_R out_g_1 (.A(l0_s2[1]), .B(l1_s2[1]), .Y(out_d[1]));
  XOR2xp5_ASAP7_75t_R l0_g1_2 (.A(din[2]), .B(din[3]), .Y(l0_d1[2]));
  NAND2xp33_ASAP7_75t_R l1_g1_2 (.A(din[2]), .B(din[3]), .Y(l1_d1[2]));
  NAND2xp33_ASAP7_75t_R l0_g2_2 (.A(l0_s1[2]), .B(l0_s1[3]), .Y(l0_d2[2]));
  XOR2xp5_ASAP7_75t_R l1_g2_2 (.A(l1_s1[2]), .B(l1_s1[3]), .Y(l1_d2[2]));
  XOR2xp5_ASAP7_75t_R out_g_2 (.A(l0_s2[2]), .B(l1_s2[2]), .Y(out_d[2]));
  XOR2xp5_ASAP7_75t_R l0_g1_3 (.A(din[3]), .B(din[0]), .Y(l0_d1[3]));
  NAND2xp33_ASAP7_75t_R l1_g1_3 (.A(din[3]), .B(din[0]), .Y(l1_d1[3]));
  NAND2xp33_ASAP7_75t_R l0_g2_3 (.A(l0_s1[3]), .B(l0_s1[0]), .Y(l0_d2[3]));
  XOR2xp5_ASAP7_75t_R l1_g2_3 (.A(l1_s1[3]), .B(l1_s1[0]), .Y(l1_d2[3]));
  XOR2xp5_ASAP7_75t_R out_g_3 (.A(l0_s2[3]), .B(l1_s2[3]), .Y(out_d[3]));
  NAND2xp33_ASAP7_75t_R sc_g_0 (.A(din[0]), .B(din[2]), .Y(sc_d1[0]));
  NAND2xp33_ASAP7_75t_R sc_g_1 (.A(din[1]), .B(din[3]), .Y(sc_d1[1]));

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.s1_x[0]$_DFF_P_  (.CLK(clk_gated), .D(l0_d1[0]), .QN(l0_s1[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.s2_y[0]$_DFF_P_  (.CLK(clk_gated), .D(l0_d2[0]), .QN(l0_s2[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.s1_x[0]$_DFF_P_  (.CLK(clk_gated), .D(l1_d1[0]), .QN(l1_s1[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.s2_y[0]$_DFF_P_  (.CLK(clk_gated), .D(l1_d2[0]), .QN(l1_s2[0]));
  DFFHQNx1_ASAP7_75t_R \u_bank.out_q[0]$_DFF_P_  (.CLK(clk_gated), .D(out_d[0]), .QN(out_q[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.s1_x[1]$_DFF_P_  (.CLK(clk_gated), .D(l0_d1[1]), .QN(l0_s1[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.s2_y[1]$_DFF_P_  (.CLK(clk_gated), .D(l0_d2[1]), .QN(l0_s2[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.s1_x[1]$_DFF_P_  (.CLK(clk_gated), .D(l1_d1[1]), .QN(l1_s1[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.s2_y[1]$_DFF_P_  (.CLK(clk_gated), .D(l1_d2[1]), .QN(l1_s2[1]));
  DFFHQNx1_ASAP7_75t_R \u_bank.out_q[1]$_DFF_P_  (.CLK(clk_gated), .D(out_d[1]), .QN(out_q[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.s1_x[2]$_DFF_P_  (.CLK(clk_gated), .D(l0_d1[2]), .QN(l0_s1[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.s2_y[2]$_DFF_P_  (.CLK(clk_gated), .D(l0_d2[2]), .QN(l0_s2[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.s1_x[2]$_DFF_P_  (.CLK(clk_gated), .D(l1_d1[2]), .QN(l1_s1[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.s2_y[2]$_DFF_P_  (.CLK(clk_gated), .D(l1_d2[2]), .QN(l1_s2[2]));
  DFFHQNx1_ASAP7_75t_R \u_bank.out_q[2]$_DFF_P_  (.CLK(clk_gated), .D(out_d[2]), .QN(out_q[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.s1_x[3]$_DFF_P_  (.CLK(clk_gated), .D(l0_d1[3]), .QN(l0_s1[3]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.s2_y[3]$_DFF_P_  (.CLK(clk_gated), .D(l0_d2[3]), .QN(l0_s2[3]));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.s1_x[3]$_DFF_P_  (.CLK(clk_gated), .D(l1_d1[3]), .QN(l1_s1[3]));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_lane.s2_y[3]$_DFF_P_  (.CLK(clk_gated), .D(l1_d2[3]), .QN(l1_s2[3]));
  DFFHQNx1_ASAP7_75t_R \u_bank.out_q[3]$_DFF_P_  (.CLK(clk_gated), .D(out_d[3]), .QN(out_q[3]));
  DFFHQNx1_ASAP7_75t_R \u_screen.s1_f[0]$_DFF_P_  (.CLK(clk_gated), .D(sc_d1[0]), .QN(sc_s1[0]));
  DFFHQNx1_ASAP7_75t_R \u_screen.s1_f[1]$_DFF_P_  (.CLK(clk_gated), .D(sc_d1[1]), .QN(sc_s1[1]));

  // Twenty loads on one stage register, all SLVT.
  INVx1_ASAP7_75t_SL fan_0 (.A(l0_s1[0]), .Y(fan[0]));
  INVx1_ASAP7_75t_SL fan_1 (.A(l0_s1[0]), .Y(fan[1]));
  INVx1_ASAP7_75t_SL fan_2 (.A(l0_s1[0]), .Y(fan[2]));
  INVx1_ASAP7_75t_SL fan_3 (.A(l0_s1[0]), .Y(fan[3]));
  INVx1_ASAP7_75t_SL fan_4 (.A(l0_s1[0]), .Y(fan[4]));
  INVx1_ASAP7_75t_SL fan_5 (.A(l0_s1[0]), .Y(fan[5]));
  INVx1_ASAP7_75t_SL fan_6 (.A(l0_s1[0]), .Y(fan[6]));
  INVx1_ASAP7_75t_SL fan_7 (.A(l0_s1[0]), .Y(fan[7]));
  INVx1_ASAP7_75t_SL fan_8 (.A(l0_s1[0]), .Y(fan[8]));
  INVx1_ASAP7_75t_SL fan_9 (.A(l0_s1[0]), .Y(fan[9]));
  INVx1_ASAP7_75t_SL fan_10 (.A(l0_s1[0]), .Y(fan[10]));
  INVx1_ASAP7_75t_SL fan_11 (.A(l0_s1[0]), .Y(fan[11]));
  INVx1_ASAP7_75t_SL fan_12 (.A(l0_s1[0]), .Y(fan[12]));
  INVx1_ASAP7_75t_SL fan_13 (.A(l0_s1[0]), .Y(fan[13]));
  INVx1_ASAP7_75t_SL fan_14 (.A(l0_s1[0]), .Y(fan[14]));
  INVx1_ASAP7_75t_SL fan_15 (.A(l0_s1[0]), .Y(fan[15]));
  INVx1_ASAP7_75t_SL fan_16 (.A(l0_s1[0]), .Y(fan[16]));
  INVx1_ASAP7_75t_SL fan_17 (.A(l0_s1[0]), .Y(fan[17]));
  INVx1_ASAP7_75t_SL fan_18 (.A(l0_s1[0]), .Y(fan[18]));
  INVx1_ASAP7_75t_SL fan_19 (.A(l0_s1[0]), .Y(fan[19]));

  BUFx2_ASAP7_75t_R out_buf_0 (.A(out_q[0]), .Y(dout[0]));
  BUFx2_ASAP7_75t_R out_buf_1 (.A(out_q[1]), .Y(dout[1]));
  BUFx2_ASAP7_75t_R out_buf_2 (.A(out_q[2]), .Y(dout[2]));
  BUFx2_ASAP7_75t_R out_buf_3 (.A(out_q[3]), .Y(dout[3]));

endmodule
