// Density lane: one pair every four cycles, density words or pair force.
module density_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         prep_start,
  input  logic [71:0]  prep_d,
  input  logic         prep_pass,
  input  logic [6:0]   prep_home,
  input  logic [7:0]   prep_nbr,
  input  logic         prep_coef_sel,
  input  logic [1:0]   prep_entry,
  input  logic [575:0] coef0,
  input  logic [575:0] coef1,
  output logic         tbl_req,
  output logic [5:0]   tbl_idx,
  input  logic [255:0] tbl_rdata,
  input  logic         factor_next,
  input  logic [1:0]   factor_next_entry,
  input  logic [23:0]  factor,
  input  logic         flush,
  output logic         acc_valid,
  output logic [6:0]   acc_home,
  output logic [767:0] acc_data,
  input  logic         acc_ready,
  output logic         open_valid,
  output logic [6:0]   open_home,
  output logic         busy,
  output logic         frc_valid,
  output logic [7:0]   frc_nbr,
  output logic [119:0] frc_data,
  output logic         home_valid,
  output logic [6:0]   home_idx,
  output logic [119:0] home_data,
  output logic         acc_done
);

  logic [17:0]       stage_valid;
  logic [1:0]        phase_next;
  logic [11:1]       coef_sel;
  logic              force_pass;
  logic [1:0]        s9_entry;
  logic [1:0]        s13_entry;
  logic [1:0]        s17_entry;
  logic              back_start;
  logic              back_start_next;
  logic [23:0]       factor_head;
  logic [1:0]        head_entry_next;
  logic [6:0]        head_home;
  logic [4:1]        back_valid;
  logic [6:0]        back_home;
  logic [7:0]        back_nbr;
  logic [47:0]       s1_e;
  logic [47:0]       s10_e;
  logic [47:0]       s14_e;
  logic              s4_in_range;
  logic [15:0]       s4_fr;
  logic [6:0][15:0]  quad_next;
  logic [6:0][15:0]  s4_quad;
  logic [15:0]       t2_value;
  logic              t2_over;
  logic [9:0][15:0]  cube_next;
  logic [9:0][15:0]  s6_cube;
  logic [2:0][15:0]  trace_next;
  logic [2:0][15:0]  s7_trace;
  logic [23:0]       s5_p1;
  logic [2:0][26:0]  s6_q2;
  logic [2:0][23:0]  s7_t3e;
  logic [23:0]       s8_p2;
  logic [27:0]       s8_q3x;
  logic [27:0]       s9_q3y;
  logic [27:0]       s10_q3z;
  logic [6:0][23:0]  s12_phi_q;
  logic [27:0]       p3_total;
  logic [23:0]       h_next;
  logic [3:0][23:0]  s12_phi;
  logic [3:0][23:0]  s13_phi;
  logic [3:0][23:0]  s14_phi;
  logic [3:0][23:0]  s15_phi;
  logic [255:0]      s7_row;
  logic [23:0]       s9_h3;
  logic [23:0]       s11_h1;
  logic [23:0]       s12_h0;
  logic [39:0]       v_next;
  logic [1:0][39:0]  s14_bx;
  logic [1:0][39:0]  s14_by;
  logic [39:0]       s16_bz;
  logic [2:0][27:0]  word23_rows;
  logic [7:0][2:0][31:0] density_rows;

  // SEQUENCING
  lane_control u_control (
    .clk           (clk),
    .rst           (rst),
    .prep_start    (prep_start),
    .prep_pass     (prep_pass),
    .prep_entry    (prep_entry),
    .prep_home     (prep_home),
    .prep_nbr      (prep_nbr),
    .prep_coef_sel (prep_coef_sel),
    .factor_next       (factor_next),
    .factor_next_entry (factor_next_entry),
    .factor        (factor),
    .stage_valid   (stage_valid),
    .phase_next    (phase_next),
    .coef_sel      (coef_sel),
    .force_pass    (force_pass),
    .s9_entry      (s9_entry),
    .s13_entry     (s13_entry),
    .s17_entry     (s17_entry),
    .back_start    (back_start),
    .back_start_next (back_start_next),
    .factor_head   (factor_head),
    .head_entry_next (head_entry_next),
    .head_home     (head_home),
    .back_valid    (back_valid),
    .back_home     (back_home),
    .back_nbr      (back_nbr),
    .busy          (busy)
  );

  // FRONT END
  lane_front u_front (
    .clk         (clk),
    .stage_valid (stage_valid),
    .prep_d      (prep_d),
    .s1_e        (s1_e),
    .s10_e       (s10_e),
    .s14_e       (s14_e)
  );

  lane_monomial u_monomial (
    .clk           (clk),
    .stage_valid   (stage_valid),
    .phase_next    (phase_next),
    .prep_coef_sel (prep_coef_sel),
    .coef_sel      (coef_sel),
    .coef0         (coef0),
    .coef1         (coef1),
    .s1_e          (s1_e),
    .s4_in_range   (s4_in_range),
    .s4_idx        (tbl_idx),
    .s4_fr         (s4_fr),
    .quad_next     (quad_next),
    .t2_value      (t2_value),
    .t2_over       (t2_over),
    .s4_quad       (s4_quad),
    .cube_next     (cube_next),
    .s6_cube       (s6_cube),
    .trace_next    (trace_next),
    .s7_trace      (s7_trace),
    .s5_p1         (s5_p1),
    .s6_q2         (s6_q2),
    .s7_t3e        (s7_t3e)
  );

  // The table is read four cycles after the start, in the lane's own frame slot.
  assign tbl_req = stage_valid[4];

  // RADIAL TABLE
  lane_radial u_radial (
    .clk         (clk),
    .stage_valid (stage_valid),
    .phase_next  (phase_next),
    .s4_in_range (s4_in_range),
    .s4_fr       (s4_fr),
    .tbl_rdata   (tbl_rdata),
    .s7_row      (s7_row),
    .s9_h3       (s9_h3),
    .s11_h1      (s11_h1),
    .s12_h0      (s12_h0),
    .h_next      (h_next)
  );

  // WORD PRODUCTS
  lane_quadratic u_quadratic (
    .clk         (clk),
    .stage_valid (stage_valid),
    .phase_next  (phase_next),
    .coef_sel    (coef_sel),
    .prep_start  (prep_start),
    .prep_pass   (prep_pass),
    .coef0       (coef0),
    .coef1       (coef1),
    .quad_next   (quad_next),
    .t2_value    (t2_value),
    .t2_over     (t2_over),
    .s4_quad     (s4_quad),
    .h2_next     (h_next),
    .s7_t3e      (s7_t3e),
    .s8_p2       (s8_p2),
    .s8_q3x      (s8_q3x),
    .s9_q3y      (s9_q3y),
    .s10_q3z     (s10_q3z),
    .s12_phi     (s12_phi_q)
  );

  lane_cubic u_cubic (
    .clk         (clk),
    .stage_valid (stage_valid),
    .phase_next  (phase_next),
    .coef_sel    (coef_sel),
    .prep_start  (prep_start),
    .prep_pass   (prep_pass),
    .coef0       (coef0),
    .coef1       (coef1),
    .cube_next   (cube_next),
    .trace_next  (trace_next),
    .s6_cube     (s6_cube),
    .s7_trace    (s7_trace),
    .s10_e       (s10_e),
    .s9_h3       (s9_h3),
    .s11_h1      (s11_h1),
    .word23_rows (word23_rows),
    .p3_total    (p3_total),
    .s12_phi     (s12_phi),
    .s13_phi     (s13_phi),
    .s14_phi     (s14_phi),
    .s15_phi     (s15_phi)
  );

  // RADIAL GRADIENT
  lane_gradient u_gradient (
    .clk         (clk),
    .stage_valid (stage_valid),
    .phase_next  (phase_next),
    .coef_sel    (coef_sel),
    .coef0       (coef0),
    .coef1       (coef1),
    .s7_row      (s7_row),
    .s5_p1       (s5_p1),
    .s8_p2       (s8_p2),
    .p3_total    (p3_total),
    .s10_e       (s10_e),
    .s14_e       (s14_e),
    .s14_bx      (s14_bx),
    .s14_by      (s14_by),
    .s16_bz      (s16_bz),
    .v_next      (v_next)
  );

  // SCREENING FACTOR PRODUCTS
  lane_scale u_scale (
    .clk               (clk),
    .rst               (rst),
    .stage_valid       (stage_valid),
    .phase_next        (phase_next),
    .coef_sel          (coef_sel),
    .prep_start        (prep_start),
    .prep_pass         (prep_pass),
    .coef0             (coef0),
    .coef1             (coef1),
    .s9_entry          (s9_entry),
    .s13_entry         (s13_entry),
    .s17_entry         (s17_entry),
    .back_start_next   (back_start_next),
    .factor_head       (factor_head),
    .head_entry_next   (head_entry_next),
    .back_valid        (back_valid),
    .back_home         (back_home),
    .back_nbr          (back_nbr),
    .s12_h0            (s12_h0),
    .s12_phi_q         (s12_phi_q),
    .s12_phi           (s12_phi),
    .s13_phi           (s13_phi),
    .s14_phi           (s14_phi),
    .s15_phi           (s15_phi),
    .s9_h3             (s9_h3),
    .h_next            (h_next),
    .s11_h1            (s11_h1),
    .t3z_next          (trace_next[2]),
    .s6_q2             (s6_q2),
    .s8_q3x            (s8_q3x),
    .s9_q3y            (s9_q3y),
    .s10_q3z           (s10_q3z),
    .v_next            (v_next),
    .flush             (flush),
    .density_rows      (density_rows),
    .word23_rows       (word23_rows),
    .s14_bx            (s14_bx),
    .s14_by            (s14_by),
    .s16_bz            (s16_bz),
    .frc_valid         (frc_valid),
    .frc_nbr           (frc_nbr),
    .frc_data          (frc_data),
    .home_valid        (home_valid),
    .home_idx          (home_idx),
    .home_data         (home_data)
  );

  // DENSITY ACCUMULATORS
  lane_density_sets u_sets (
    .clk               (clk),
    .rst               (rst),
    .force_pass        (force_pass),
    .back_start        (back_start),
    .back_valid        (back_valid),
    .head_home         (head_home),
    .back_home         (back_home),
    .flush             (flush),
    .density_rows      (density_rows),
    .acc_valid         (acc_valid),
    .acc_home          (acc_home),
    .acc_data          (acc_data),
    .acc_ready         (acc_ready),
    .open_valid        (open_valid),
    .open_home         (open_home),
    .acc_done          (acc_done)
  );

endmodule
