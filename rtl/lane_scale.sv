// Screening-factor multipliers of a density lane: density products, angular force B and the scaled force.
module lane_scale (
  input  logic              clk,
  input  logic              rst,
  input  logic [19:0]       stage_valid,
  input  logic [1:0]        phase_next,
  input  logic [11:1]       coef_sel,
  input  logic              prep_start,
  input  logic              prep_pass,
  input  logic [575:0]      coef0,
  input  logic [575:0]      coef1,
  input  logic [23:0]       factor_head,
  input  logic [23:0]       s11_h0,
  input  logic [6:0][23:0]  s12_phi_q,     // words 4 to 10
  input  logic [3:0][23:0]  s12_phi,       // words 11 to 14
  input  logic [3:0][23:0]  s13_phi,       // words 15 to 18
  input  logic [3:0][23:0]  s14_phi,       // words 19 to 22
  input  logic [3:0][23:0]  s15_phi,       // words 23, 1, 2, 3
  input  logic [23:0]       s8_h2,
  input  logic [23:0]       s9_h3,
  input  logic [23:0]       s10_h1,
  input  logic [2:0][26:0]  s6_q2,
  input  logic [27:0]       s8_q3x,
  input  logic [27:0]       s9_q3y,
  input  logic [27:0]       s10_q3z,
  input  logic [39:0]       v_next,
  input  logic [6:0]        s17_home,
  input  logic [7:0]        s17_nbr,
  input  logic              flush,
  output logic [5:0][2:0][31:0] density_rows,  // rounded density products in carry-save form
  output logic [1:0][39:0]  s13_bx,
  output logic [1:0][39:0]  s14_by,
  output logic [1:0][39:0]  s16_bz,
  output logic              frc_valid,
  output logic [7:0]        frc_nbr,
  output logic [119:0]      frc_data,
  output logic              home_valid,
  output logic [6:0]        home_idx,
  output logic [119:0]      home_data
);

  localparam int COUNT = 6;

  logic                    force_pass;
  logic [3:0]              slot_next;
  logic [3:0]              slot;
  logic [COUNT-1:0][3:0]   pick_phi;
  logic                    pick_factor;
  logic [2:0]              pick_h;          // h2, h3, h1 for the B products
  logic [23:0]             s14_factor;
  logic [COUNT-1:0][25:0]  scale_booth;
  logic [COUNT-1:0][24:0]  mcand;
  logic [COUNT-1:0][62:0]  product_sum;
  logic [COUNT-1:0][62:0]  product_carry;
  logic [COUNT-1:0][62:0]  s10_s_sum;
  logic [COUNT-1:0][62:0]  s10_s_carry;
  logic [COUNT-1:0][3:0][23:0] phi_source;
  logic [2:0][1:0][39:0]   b_next;
  logic [2:0][1:0][39:0]   b_acc;
  logic [39:0]             f_next;
  logic [39:0]             s17_fx;
  logic [39:0]             s18_fy;
  logic [39:0]             s19_fz;

  always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
  end

  assign slot_next = 4'b0001 << phase_next;

  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  // DENSITY WORDS BY MULTIPLIER AND SLOT
  // Slot 2 carries words 0 and 4 to 8, slot 3 words 9 to 14, slot 0 words 15 to 20
  // and slot 1 words 21 to 23 and 1 to 3.
  assign phi_source[0] = {s14_phi[2], s13_phi[0], s12_phi_q[5], s11_h0};
  assign phi_source[1] = {s14_phi[3], s13_phi[1], s12_phi_q[6], s12_phi_q[0]};
  assign phi_source[2] = {s15_phi[0], s13_phi[2], s12_phi[0], s12_phi_q[1]};
  assign phi_source[3] = {s15_phi[1], s13_phi[3], s12_phi[1], s12_phi_q[2]};
  assign phi_source[4] = {s15_phi[2], s14_phi[0], s12_phi[2], s12_phi_q[3]};
  assign phi_source[5] = {s15_phi[3], s14_phi[1], s12_phi[3], s12_phi_q[4]};

  // OPERAND PICKS
  always_ff @(posedge clk) begin
    for (int j = 0; j < COUNT; j++) begin
      pick_phi[j] <= {4{~force_pass}} & {slot_next[1], slot_next[0], slot_next[3], slot_next[2]};
    end
    pick_factor <= force_pass;
    pick_h <= {force_pass & slot_next[3], force_pass & slot_next[1], force_pass & slot_next[2]};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[13]) begin
      s14_factor <= factor_head;
    end
  end

  // RECODED OPERANDS
  // Force loads happen at fixed offsets of one pair, so at most one is due per cycle.
  logic [23:0] q3x_saturated;
  logic [23:0] q3y_saturated;
  logic [23:0] q3z_saturated;
  logic [2:0][23:0] q2_saturated;
  logic [23:0] word1;
  logic [23:0] word2;
  logic [23:0] word3;

  assign q3x_saturated = saturate(s8_q3x);
  assign q3y_saturated = saturate(s9_q3y);
  assign q3z_saturated = saturate(s10_q3z);

  for (genvar c = 0; c < 3; c++) begin : g_q2
    assign q2_saturated[c] = saturate(28'(signed'(s6_q2[c])));
  end

  assign word1 = coef_sel[10] ? coef1[24*1 +: 24] : coef0[24*1 +: 24];
  assign word2 = coef_sel[11] ? coef1[24*2 +: 24] : coef0[24*2 +: 24];
  assign word3 = coef_sel[11] ? coef1[24*3 +: 24] : coef0[24*3 +: 24];

  always_ff @(posedge clk) begin
    if (~force_pass & stage_valid[13]) begin
      for (int j = 0; j < COUNT; j++) begin
        scale_booth[j] <= {2'b00, factor_head};
      end
    end
    if (force_pass & (stage_valid[14] | stage_valid[15] | stage_valid[16])) begin
      scale_booth[0] <= 26'(signed'(v_next[39:20]));
      scale_booth[1] <= {6'd0, v_next[19:0]};
    end
    if (force_pass & (stage_valid[8] | stage_valid[9] | stage_valid[10])) begin
      scale_booth[2] <= 26'(signed'(({24{stage_valid[8]}} & q3x_saturated)
                                  | ({24{stage_valid[9]}} & q2_saturated[0])
                                  | ({24{stage_valid[10]}} & word1)));
    end
    if (force_pass & (stage_valid[9] | stage_valid[10] | stage_valid[11])) begin
      scale_booth[3] <= 26'(signed'(({24{stage_valid[9]}} & q2_saturated[1])
                                  | ({24{stage_valid[10]}} & q3y_saturated)
                                  | ({24{stage_valid[11]}} & word2)));
      scale_booth[4] <= 26'(signed'(({24{stage_valid[9]}} & q2_saturated[2])
                                  | ({24{stage_valid[10]}} & q3z_saturated)
                                  | ({24{stage_valid[11]}} & word3)));
    end
  end

  // MULTIPLIERS
  for (genvar j = 0; j < COUNT; j++) begin : g_mul
    logic [23:0] phi_pick;
    logic [23:0] force_pick;

    assign phi_pick = ({24{pick_phi[j][0]}} & phi_source[j][0])
                    | ({24{pick_phi[j][1]}} & phi_source[j][1])
                    | ({24{pick_phi[j][2]}} & phi_source[j][2])
                    | ({24{pick_phi[j][3]}} & phi_source[j][3]);

    // B products: multiplier 2 takes h3, h2, h1 in slots 1, 2, 3; multipliers 3
    // and 4 take h2, h3, h1 in slots 2, 3, 0.
    if (j < 2) begin : g_vector
      assign force_pick = {24{pick_factor}} & s14_factor;
    end else if (j == 2) begin : g_bx
      assign force_pick = ({24{pick_h[1]}} & s9_h3) | ({24{pick_h[0]}} & s8_h2) | ({24{pick_h[2]}} & s10_h1);
    end else if (j < 5) begin : g_byz
      assign force_pick = ({24{pick_h[0]}} & s8_h2) | ({24{pick_h[2]}} & s9_h3) | ({24{pick_factor & slot[0]}} & s10_h1);
    end else begin : g_idle
      assign force_pick = '0;
    end

    // The factor is unsigned, every other multiplicand is signed.
    if (j < 2) begin : g_factor
      assign mcand[j] = 25'(signed'(phi_pick)) | {1'b0, force_pick};
    end else begin : g_signed
      assign mcand[j] = 25'(signed'(phi_pick | force_pick));
    end

    // Every product carries the rounding half of bit 23; other uses correct it.
    lane_booth #(
      .MCAND(25),
      .BOOTH(26),
      .WIDTH(63),
      .ROUND(23)
    ) u_booth (
      .mcand      (mcand[j]),
      .multiplier (scale_booth[j]),
      .sum        (product_sum[j]),
      .carry      (product_carry[j])
    );

    always_ff @(posedge clk) begin
      s10_s_sum[j] <= product_sum[j];
      s10_s_carry[j] <= product_carry[j];
    end

    // DENSITY ROUNDING
    lane_round #(
      .WIDTH(55),
      .SHIFT(23)
    ) u_density_round (
      .sum   (s10_s_sum[j][54:0]),
      .carry (s10_s_carry[j][54:0]),
      .rows  (density_rows[j])
    );
  end

  // ANGULAR FORCE B
  // B rounds at bit 20, so the half of bit 23 is swapped for the half of bit 20.
  localparam logic [59:0] B_HALF = 60'((1 << 19) - (1 << 22));

  for (genvar c = 0; c < 3; c++) begin : g_b
    logic [59:0]      half_sum;
    logic [59:0]      half_carry;
    logic [2:0][39:0] rounded_rows;
    logic             first;

    lane_compress #(
      .ROWS(3),
      .WIDTH(60)
    ) u_b_half (
      .rows  ({s10_s_sum[c+2][59:0], s10_s_carry[c+2][59:0], B_HALF}),
      .sum   (half_sum),
      .carry (half_carry)
    );

    lane_round #(
      .WIDTH(60),
      .SHIFT(20)
    ) u_b_round (
      .sum   (half_sum),
      .carry (half_carry),
      .rows  (rounded_rows)
    );

    // B stays in carry-save form; the radial stage adds it to A.
    assign first = (c == 0) ? stage_valid[10] : stage_valid[11];

    lane_compress #(
      .ROWS(5),
      .WIDTH(40)
    ) u_b_step (
      .rows  ({first ? 80'd0 : b_acc[c], rounded_rows}),
      .sum   (b_next[c][0]),
      .carry (b_next[c][1])
    );

    always_ff @(posedge clk) begin
      if (force_pass & ((c == 0) ? (stage_valid[10] | stage_valid[11] | stage_valid[12])
                                 : (stage_valid[11] | stage_valid[12] | stage_valid[13]))) begin
        b_acc[c] <= b_next[c];
      end
    end
  end

  assign s13_bx = b_acc[0];
  assign s14_by = b_acc[1];

  always_ff @(posedge clk) begin
    if (stage_valid[15]) begin
      s16_bz <= b_acc[2];
    end
  end

  // SCALED FORCE
  // The high half of V is weighted by 2^20, and so is the rounding half its
  // product carries; that copy is taken out again.
  localparam logic [62:0] F_HALF = 63'(-(64'd1 << 42));

  logic [62:0]      f_row_sum;
  logic [62:0]      f_row_carry;
  logic [2:0][39:0] f_rows;

  lane_compress #(
    .ROWS(5),
    .WIDTH(63)
  ) u_f_rows (
    .rows  ({s10_s_sum[0] << 20, s10_s_carry[0] << 20, s10_s_sum[1], s10_s_carry[1], F_HALF}),
    .sum   (f_row_sum),
    .carry (f_row_carry)
  );

  lane_round #(
    .WIDTH(63),
    .SHIFT(23)
  ) u_f_round (
    .sum   (f_row_sum),
    .carry (f_row_carry),
    .rows  (f_rows)
  );

  lane_sum #(
    .ROWS(3),
    .WIDTH(40)
  ) u_f (
    .rows  (f_rows),
    .total (f_next)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[16]) begin
      s17_fx <= f_next;
    end
    if (stage_valid[17]) begin
      s18_fy <= f_next;
    end
    if (stage_valid[18]) begin
      s19_fz <= f_next;
    end
  end

  // FORCE OUTPUT
  assign frc_valid = force_pass & stage_valid[19];
  assign frc_nbr = s17_nbr;
  assign frc_data = {s19_fz, s18_fy, s17_fx};

  // HOME SUM
  logic         home_open;
  logic [6:0]   home_atom;
  logic [119:0] home_acc;
  logic         home_same;

  // The atoms are compared one cycle ahead; the home sum is then a plain subtraction.
  always_ff @(posedge clk) begin
    home_same <= home_open & (home_atom == s17_home);
  end

  assign home_valid = home_open & ((frc_valid & ~home_same) | flush);
  assign home_idx = home_atom;
  assign home_data = home_acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      home_open <= 1'b0;
    end else if (frc_valid) begin
      home_open <= 1'b1;
    end else if (flush) begin
      home_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frc_valid) begin
      home_atom <= s17_home;
      for (int c = 0; c < 3; c++) begin
        home_acc[40*c +: 40] <= (home_same ? home_acc[40*c +: 40] : 40'd0) - frc_data[40*c +: 40];
      end
    end
  end

  function automatic logic [23:0] saturate(logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -28'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

endmodule
