// Screening-factor multipliers of a density lane: density products, angular force B and the scaled force.
module lane_scale (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [20:0]           stage_valid,
  input  logic [1:0]            phase_next,
  input  logic [11:1]           coef_sel,
  input  logic                  prep_start,
  input  logic                  prep_pass,
  input  logic [575:0]          coef0,
  input  logic [575:0]          coef1,
  input  logic [23:0]           factor_head,
  input  logic [23:0]           s12_h0,
  input  logic [6:0][23:0]      s12_phi_q,     // words 4 to 10
  input  logic [3:0][23:0]      s12_phi,       // words 11 to 14
  input  logic [3:0][23:0]      s13_phi,       // words 15 to 18
  input  logic [3:0][23:0]      s14_phi,       // words 19 to 22
  input  logic [3:0][23:0]      s15_phi,       // words 23, 1, 2, 3
  input  logic [23:0]           s9_h3,
  input  logic [23:0]           s10_h2,
  input  logic [23:0]           s11_h1,
  input  logic [15:0]           s7_t3z,
  input  logic [2:0][26:0]      s6_q2,
  input  logic [27:0]           s8_q3x,
  input  logic [27:0]           s9_q3y,
  input  logic [27:0]           s10_q3z,
  input  logic [39:0]           v_next,
  input  logic [6:0]            s17_home,
  input  logic [7:0]            s17_nbr,
  input  logic                  flush,
  output logic [5:0][2:0][31:0] density_rows,  // rounded density products in carry-save form
  output logic [2:0][27:0]      word23_rows,   // force product of word 23 for P3
  output logic [1:0][39:0]      s14_bx,
  output logic [1:0][39:0]      s16_by,
  output logic [1:0][39:0]      s16_bz,
  output logic                  frc_valid,
  output logic [7:0]            frc_nbr,
  output logic [119:0]          frc_data,
  output logic                  home_valid,
  output logic [6:0]            home_idx,
  output logic [119:0]          home_data
);

  localparam int COUNT = 6;

  logic                        force_pass;
  logic [3:0]                  slot;
  logic [3:0]                  slot_next;
  logic [COUNT-1:0][3:0]       pick_phi;
  logic [1:0]                  pick_factor;   // factor of this pair, or of the pair before
  logic [2:0]                  pick_h;        // h2, h3, h1 for the B products
  logic                        pick_t3z;
  logic [23:0]                 s14_factor;
  logic [23:0]                 s18_factor;
  logic [COUNT-1:0][25:0]      scale_booth;
  logic [COUNT-1:0][24:0]      mcand;
  logic [COUNT-1:0][62:0]      product_sum;
  logic [COUNT-1:0][62:0]      product_carry;
  logic [COUNT-1:0][62:0]      s10_s_sum;
  logic [COUNT-1:0][62:0]      s10_s_carry;
  logic [COUNT-1:0][3:0][23:0] phi_source;
  logic [2:0][1:0][39:0]       b_next;
  logic [2:0][1:0][39:0]       b_acc;
  logic [39:0]                 f_next;
  logic [39:0]                 s18_fx;
  logic [39:0]                 s19_fy;
  logic [39:0]                 s20_fz;

  always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
  end

  assign slot_next = {slot[2:0], slot[3]};

  always_ff @(posedge clk) begin
    slot <= 4'b0001 << phase_next;
  end

  // DENSITY WORDS BY MULTIPLIER AND SLOT
  // Slot 2 carries words 0 and 4 to 8, slot 3 words 9 to 14, slot 0 words 15 to 20
  // and slot 1 words 21 to 23 and 1 to 3.
  assign phi_source[0] = {s14_phi[2], s13_phi[0], s12_phi_q[5], s12_h0};
  assign phi_source[1] = {s14_phi[3], s13_phi[1], s12_phi_q[6], s12_phi_q[0]};
  assign phi_source[2] = {s15_phi[0], s13_phi[2], s12_phi[0], s12_phi_q[1]};
  assign phi_source[3] = {s15_phi[1], s13_phi[3], s12_phi[1], s12_phi_q[2]};
  assign phi_source[4] = {s15_phi[2], s14_phi[0], s12_phi[2], s12_phi_q[3]};
  assign phi_source[5] = {s15_phi[3], s14_phi[1], s12_phi[3], s12_phi_q[4]};

  // OPERAND PICKS
  // The scaled force of z falls one cycle after the next pair's factor has
  // arrived, so the factor is kept one window longer.
  always_ff @(posedge clk) begin
    for (int j = 0; j < COUNT; j++) begin
      pick_phi[j] <= {4{~force_pass}} & {slot_next[1], slot_next[0], slot_next[3], slot_next[2]};
    end
    pick_factor <= {force_pass & slot_next[2], force_pass & ~slot_next[2]};
    pick_h <= {force_pass & slot_next[0], force_pass & slot_next[3], force_pass & slot_next[2]};
    pick_t3z <= force_pass & slot_next[3];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[13]) begin
      s14_factor <= factor_head;
    end
    if (stage_valid[17]) begin
      s18_factor <= s14_factor;
    end
  end

  // RECODED OPERANDS
  // Force loads happen at fixed offsets of one pair, so at most one is due per cycle.
  logic [2:0][23:0] q3_saturated;
  logic [2:0][23:0] q2_saturated;
  logic [2:0][23:0] word_linear;
  logic [23:0]      word23;

  assign q3_saturated[0] = saturate(s8_q3x);
  assign q3_saturated[1] = saturate(s9_q3y);
  assign q3_saturated[2] = saturate(s10_q3z);

  for (genvar c = 0; c < 3; c++) begin : g_q2
    assign q2_saturated[c] = saturate(28'(signed'(s6_q2[c])));
    assign word_linear[c] = coef_sel[11] ? coef1[24*(c+1) +: 24] : coef0[24*(c+1) +: 24];
  end

  assign word23 = coef_sel[6] ? coef1[24*23 +: 24] : coef0[24*23 +: 24];

  always_ff @(posedge clk) begin
    if (~force_pass & stage_valid[13]) begin
      for (int j = 0; j < COUNT; j++) begin
        scale_booth[j] <= {2'b00, factor_head};
      end
    end
    if (force_pass & (stage_valid[15] | stage_valid[16] | stage_valid[17])) begin
      scale_booth[0] <= 26'(signed'(v_next[39:20]));
      scale_booth[1] <= {6'd0, v_next[19:0]};
    end
    if (force_pass & (stage_valid[9] | stage_valid[10] | stage_valid[11])) begin
      for (int c = 0; c < 3; c++) begin
        scale_booth[c+2] <= 26'(signed'(({24{stage_valid[9]}} & q2_saturated[c])
                                      | ({24{stage_valid[10]}} & q3_saturated[c])
                                      | ({24{stage_valid[11]}} & word_linear[c])));
      end
    end
    if (force_pass & stage_valid[6]) begin
      scale_booth[5] <= 26'(signed'(word23));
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

    // Force pass: multipliers 0 and 1 scale the two halves of V, multipliers
    // 2 to 4 form B of x, y and z from h2, h3 and h1 in slots 2, 3 and 0, and
    // multiplier 5 forms the P3 product of word 23 in slot 3.
    if (j < 2) begin : g_vector
      assign force_pick = ({24{pick_factor[0]}} & s14_factor) | ({24{pick_factor[1]}} & s18_factor);
    end else if (j < 5) begin : g_b
      assign force_pick = ({24{pick_h[0]}} & s10_h2) | ({24{pick_h[1]}} & s9_h3) | ({24{pick_h[2]}} & s11_h1);
    end else begin : g_word23
      assign force_pick = {24{pick_t3z}} & 24'(signed'(s7_t3z));
    end

    // The factor is unsigned, every other multiplicand is signed.
    if (j < 2) begin : g_factor
      assign mcand[j] = 25'(signed'(phi_pick)) | {1'b0, force_pick};
    end else begin : g_signed
      assign mcand[j] = 25'(signed'(phi_pick | force_pick));
    end

    // Density products round at bit 23. In the force pass the half goes to
    // bit 20 for B and bit 15 for word 23, and the high half of V takes none
    // because its product is weighted by 2^20.
    localparam int ALTERNATE = (j == 5) ? 15 : ((j >= 2) ? 20 : 0);

    lane_booth #(
      .MCAND(25),
      .BOOTH(26),
      .WIDTH(63),
      .ROUND(23),
      .ALTERNATE(ALTERNATE)
    ) u_booth (
      .alternate  (force_pass & (j != 1)),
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

  // WORD 23 FOR P3
  lane_round #(
    .WIDTH(43),
    .SHIFT(15)
  ) u_word23_round (
    .sum   (s10_s_sum[5][42:0]),
    .carry (s10_s_carry[5][42:0]),
    .rows  (word23_rows)
  );

  // ANGULAR FORCE B
  for (genvar c = 0; c < 3; c++) begin : g_b
    logic [2:0][39:0] rounded_rows;

    lane_round #(
      .WIDTH(60),
      .SHIFT(20)
    ) u_b_round (
      .sum   (s10_s_sum[c+2][59:0]),
      .carry (s10_s_carry[c+2][59:0]),
      .rows  (rounded_rows)
    );

    // B stays in carry-save form; the radial stage adds it to A.
    lane_compress #(
      .ROWS(5),
      .WIDTH(40)
    ) u_b_step (
      .rows  ({stage_valid[11] ? 80'd0 : b_acc[c], rounded_rows}),
      .sum   (b_next[c][0]),
      .carry (b_next[c][1])
    );

    always_ff @(posedge clk) begin
      if (force_pass & (stage_valid[11] | stage_valid[12] | stage_valid[13])) begin
        b_acc[c] <= b_next[c];
      end
    end
  end

  // B of y and z is needed after the next pair has started its own.
  assign s14_bx = b_acc[0];

  always_ff @(posedge clk) begin
    if (stage_valid[15]) begin
      s16_by <= b_acc[1];
      s16_bz <= b_acc[2];
    end
  end

  // SCALED FORCE
  logic [62:0]      f_row_sum;
  logic [62:0]      f_row_carry;
  logic [2:0][39:0] f_rows;

  lane_compress #(
    .ROWS(4),
    .WIDTH(63)
  ) u_f_rows (
    .rows  ({s10_s_sum[0] << 20, s10_s_carry[0] << 20, s10_s_sum[1], s10_s_carry[1]}),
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
    if (stage_valid[17]) begin
      s18_fx <= f_next;
    end
    if (stage_valid[18]) begin
      s19_fy <= f_next;
    end
    if (stage_valid[19]) begin
      s20_fz <= f_next;
    end
  end

  // FORCE OUTPUT
  assign frc_valid = force_pass & stage_valid[20];
  assign frc_nbr = s17_nbr;
  assign frc_data = {s20_fz, s19_fy, s18_fx};

  // HOME SUM
  // The atoms are compared one cycle ahead; both candidate sums are formed and
  // the comparison picks one.
  logic         home_open;
  logic [6:0]   home_atom;
  logic [119:0] home_acc;
  logic         home_same;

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
        home_acc[40*c +: 40] <= home_same ? home_acc[40*c +: 40] - frc_data[40*c +: 40]
                                          : 40'd0 - frc_data[40*c +: 40];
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
