module picture_tile (
  input  clk_core,
  input  [3:0] din,
  output [3:0] dout
);

  wire clk_root;
  wire [3:0] pair_q, pair_n, prep_q, sum_n, out_q;

  BUFx4_ASAP7_75t_R clock_root (.A(clk_core), .Y(clk_root));

  DFFHQNx1_ASAP7_75t_R \u_dispatch.pair_q[0]$_DFF_P_  (.CLK(clk_root), .D(din[0]), .QN(pair_q[0]));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.pair_q[1]$_DFF_P_  (.CLK(clk_root), .D(din[1]), .QN(pair_q[1]));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.pair_q[2]$_DFF_P_  (.CLK(clk_root), .D(din[2]), .QN(pair_q[2]));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.pair_q[3]$_DFF_P_  (.CLK(clk_root), .D(din[3]), .QN(pair_q[3]));

  // Unnamed cells: two drive nets of the lane, the others only touch named cells.
  INVx1_ASAP7_75t_R _100_ (.A(pair_q[0]), .Y(\g_lane[0].u_lane.prep_d[0] ));
  INVx1_ASAP7_75t_R _101_ (.A(pair_q[1]), .Y(\g_lane[0].u_lane.prep_d[1] ));
  INVx1_ASAP7_75t_R _102_ (.A(pair_q[2]), .Y(pair_n[2]));
  INVx1_ASAP7_75t_R _103_ (.A(pair_q[3]), .Y(pair_n[3]));

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.prep_q[0]$_DFF_P_  (.CLK(clk_root), .D(\g_lane[0].u_lane.prep_d[0] ), .QN(prep_q[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.prep_q[1]$_DFF_P_  (.CLK(clk_root), .D(\g_lane[0].u_lane.prep_d[1] ), .QN(prep_q[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.prep_q[2]$_DFF_P_  (.CLK(clk_root), .D(pair_n[2]), .QN(prep_q[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.prep_q[3]$_DFF_P_  (.CLK(clk_root), .D(pair_n[3]), .QN(prep_q[3]));

  NAND2xp33_ASAP7_75t_R _104_ (.A(prep_q[0]), .B(prep_q[1]), .Y(sum_n[0]));
  NAND2xp33_ASAP7_75t_R _105_ (.A(prep_q[1]), .B(prep_q[2]), .Y(sum_n[1]));
  NAND2xp33_ASAP7_75t_R _106_ (.A(prep_q[2]), .B(prep_q[3]), .Y(sum_n[2]));
  NAND2xp33_ASAP7_75t_R _107_ (.A(prep_q[3]), .B(prep_q[0]), .Y(sum_n[3]));

  DFFHQNx1_ASAP7_75t_R \u_force_out.data_q[0]$_DFF_P_  (.CLK(clk_root), .D(sum_n[0]), .QN(out_q[0]));
  DFFHQNx1_ASAP7_75t_R \u_force_out.data_q[1]$_DFF_P_  (.CLK(clk_root), .D(sum_n[1]), .QN(out_q[1]));
  DFFHQNx1_ASAP7_75t_R \u_force_out.data_q[2]$_DFF_P_  (.CLK(clk_root), .D(sum_n[2]), .QN(out_q[2]));
  DFFHQNx1_ASAP7_75t_R \u_force_out.data_q[3]$_DFF_P_  (.CLK(clk_root), .D(sum_n[3]), .QN(out_q[3]));

  BUFx2_ASAP7_75t_R output0 (.A(out_q[0]), .Y(dout[0]));
  BUFx2_ASAP7_75t_R output1 (.A(out_q[1]), .Y(dout[1]));
  BUFx2_ASAP7_75t_R output2 (.A(out_q[2]), .Y(dout[2]));
  BUFx2_ASAP7_75t_R output3 (.A(out_q[3]), .Y(dout[3]));

  fakeram7_64x256 \u_radial.u_ram.u_macro  (.clk(clk_root));
  fakeregfile_128x64 \u_bank.g_macro[0].u_macro.u_macro  (.wclk(clk_root), .rclk(clk_root));
  fakeregfile_128x64 \u_bank.g_macro[1].u_macro.u_macro  (.wclk(clk_root), .rclk(clk_root));

endmodule
