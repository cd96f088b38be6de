// One flop of chain 0 has its scan enable tied low.
module meam_tile (clk_core, clk_fab, rst_core_n, rst_fab_n, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_core;
  input clk_fab;
  input rst_core_n;
  input rst_fab_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input din;
  output dout;

  wire shift_off, clk_core_buf, clk_core_deep0, clk_core_deep1, clk_core_deep2, clk_gated, enable;
  wire scan_in_buf0, f0_qn, f1_qn, f1_qn_inv, f2_qn, f3_qn, f4_qn, f5_qn, d0, d1;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk_core), .Y(clk_core_buf));
  BUFx2_ASAP7_75t_R clock_deep0 (.A(clk_core_buf), .Y(clk_core_deep0));
  BUFx2_ASAP7_75t_R clock_deep1 (.A(clk_core_deep0), .Y(clk_core_deep1));
  BUFx2_ASAP7_75t_R clock_deep2 (.A(clk_core_deep1), .Y(clk_core_deep2));
  ICGx1_ASAP7_75t_L \u_gate.u_cell  (.CLK(clk_core_buf), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  TIELOx1_ASAP7_75t_R tie_enable (.L(enable));
  TIELOx1_ASAP7_75t_R tie_shift (.L(shift_off));
  BUFx2_ASAP7_75t_R input_scan0 (.A(scan_in[0]), .Y(scan_in_buf0));
  XOR2xp5_ASAP7_75t_R d0_gate (.A(din), .B(f3_qn), .Y(d0));
  NAND2xp33_ASAP7_75t_SL d1_gate (.A(din), .B(f5_qn), .Y(d1));

  SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.s1_x[0]$_DFF_P_  (.CLK(clk_core_buf), .D(d0), .SE(scan_en), .SI(scan_in_buf0), .QN(f0_qn));
  SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.s1_x[1]$_DFF_P_  (.CLK(clk_gated), .D(f0_qn), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
  INVx1_ASAP7_75t_R scan_inverter (.A(f1_qn), .Y(f1_qn_inv));
  SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.s2_y[0]$_DFF_P_  (.CLK(clk_core_deep2), .D(f1_qn), .SE(scan_en), .SI(f1_qn_inv), .QN(f2_qn));
  SDFHx1_ASAP7_75t_R \u_force.out_q[0]$_DFF_P_  (.CLK(clk_core), .D(din), .SE(shift_off), .SI(f2_qn), .QN(f3_qn));
  BUFx2_ASAP7_75t_R output_scan0 (.A(f3_qn), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R \u_ahb.haddr_q[0]$_DFF_P_  (.CLK(clk_fab), .D(d1), .SE(scan_en), .SI(scan_in[1]), .QN(f4_qn));
  SDFHx1_ASAP7_75t_R \u_ahb.haddr_q[1]$_DFF_P_  (.CLK(clk_fab), .D(f4_qn), .SE(scan_en), .SI(f4_qn), .QN(f5_qn));
  assign scan_out[1] = f5_qn;
  assign dout = f3_qn;
endmodule
