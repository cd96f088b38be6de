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
  input  logic [23:0]           h_next,        // h2 at offset 9
  input  logic [23:0]           s11_h1,
  input  logic [15:0]           t3z_next,      // at offset 6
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
  output logic [1:0][39:0]      s14_by,
  output logic [39:0]           s16_bz,        // resolved
  output logic                  frc_valid,
  output logic [7:0]            frc_nbr,
  output logic [119:0]          frc_data,
  output logic                  home_valid,
  output logic [6:0]            home_idx,
  output logic [119:0]          home_data
);

  localparam int COUNT = 6;

  logic                        force_pass;
  logic [23:0]                 s14_factor;
  logic [COUNT-1:0][25:0]      booth_force;
  logic [COUNT-1:0]            load_force;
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

  (* keep *) always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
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

  // The scaled force of z falls in the cycle in which the next pair's factor
  // is loaded, so its multiplicand is taken at that edge.
  always_ff @(posedge clk) begin
    if (stage_valid[13]) begin
      s14_factor <= factor_head;
    end
  end

  // RECODED OPERANDS
  // Force loads happen at fixed offsets of one pair, so at most one is due per cycle.
  // Every multiplier takes the factor in the density pass.
  logic [2:0][23:0] q3_saturated;
  logic [2:0][23:0] q2_saturated;
  logic [23:0]      word23;

  assign q3_saturated[0] = saturate(s8_q3x);
  assign q3_saturated[1] = saturate(s9_q3y);
  assign q3_saturated[2] = saturate(s10_q3z);

  for (genvar c = 0; c < 3; c++) begin : g_q2
    assign q2_saturated[c] = saturate(28'(signed'(s6_q2[c])));
  end

  assign word23 = coef_sel[6] ? coef1[24*23 +: 24] : coef0[24*23 +: 24];

  // In the force pass multipliers 0 and 1 recode the factor and take the
  // halves of V as multiplicands, since V is resolved late in its cycle.
  assign booth_force[0] = {2'b00, s14_factor};
  assign booth_force[1] = booth_force[0];

  // Each B multiplier picks its operand by its own flags, registered a cycle
  // early. The last two also select the coefficient buffer of word c + 1.
  for (genvar c = 0; c < 3; c++) begin : g_linear
    logic [3:0] pick;

    (* keep *) always_ff @(posedge clk) begin
      pick <= {stage_valid[10] & coef_sel[10], stage_valid[10] & ~coef_sel[10], stage_valid[9], stage_valid[8]};
    end

    assign booth_force[c+2] = 26'(signed'(({24{pick[0]}} & q2_saturated[c])
                                        | ({24{pick[1]}} & q3_saturated[c])
                                        | ({24{pick[2]}} & coef0[24*(c+1) +: 24])
                                        | ({24{pick[3]}} & coef1[24*(c+1) +: 24])));
  end

  assign booth_force[5] = 26'(signed'(word23));

  assign load_force[0] = stage_valid[15] | stage_valid[16] | stage_valid[17];
  assign load_force[1] = load_force[0];
  assign load_force[2] = stage_valid[9] | stage_valid[10] | stage_valid[11];
  assign load_force[3] = load_force[2];
  assign load_force[4] = load_force[2];
  assign load_force[5] = stage_valid[6];

  // MULTIPLIERS
  for (genvar j = 0; j < COUNT; j++) begin : g_mul
    logic        force_copy;
    logic [3:0]  slot;
    logic [3:0]  slot_next;
    logic [23:0] phi_pick;
    logic [23:0] force_pick;
    logic [24:0] mcand;
    logic [12:0] one;
    logic [12:0] two;
    logic [12:0] negative;

    // Each multiplier keeps its own copies of the pass and slot.
    (* keep *) always_ff @(posedge clk) begin
      if (prep_start) begin
        force_copy <= prep_pass;
      end
      slot <= 4'b0001 << phase_next;
    end

    assign slot_next = {slot[2:0], slot[3]};

    // MULTIPLICAND FOR THE NEXT SLOT
    assign phi_pick = ({24{slot_next[2]}} & phi_source[j][0])
                    | ({24{slot_next[3]}} & phi_source[j][1])
                    | ({24{slot_next[0]}} & phi_source[j][2])
                    | ({24{slot_next[1]}} & phi_source[j][3]);

    // Force pass: multipliers 0 and 1 scale the two halves of V, multipliers
    // 2 to 4 form B of x, y and z from h2, h3 and h1 in slots 2, 3 and 0, and
    // multiplier 5 forms the P3 product of word 23 in slot 3.
    if (j == 0) begin : g_vector_high
      assign force_pick = 24'(signed'(v_next[39:20]));
    end else if (j == 1) begin : g_vector_low
      assign force_pick = {4'd0, v_next[19:0]};
    end else if (j < 5) begin : g_b
      assign force_pick = ({24{slot_next[2]}} & h_next)
                        | ({24{slot_next[3]}} & s9_h3)
                        | ({24{slot_next[0]}} & s11_h1);
    end else begin : g_word23
      assign force_pick = {24{slot_next[3]}} & 24'(signed'(t3z_next));
    end

    always_ff @(posedge clk) begin
      if (force_copy) begin
        mcand <= 25'(signed'(force_pick));
      end else begin
        mcand <= 25'(signed'(phi_pick));
      end
    end

    logic [25:0] booth_next;
    logic        booth_load;
    logic [12:0] one_next;
    logic [12:0] two_next;
    logic [12:0] negative_next;

    assign booth_next = force_copy ? booth_force[j] : {2'b00, factor_head};
    assign booth_load = force_copy ? load_force[j] : stage_valid[13];

    lane_recode #(
      .BOOTH(26)
    ) u_recode (
      .multiplier (booth_next),
      .one        (one_next),
      .two        (two_next),
      .negative   (negative_next)
    );

    // Multipliers 0 and 1 recode the same factor; keep stops synthesis from
    // merging their digit registers.
    (* keep *) always_ff @(posedge clk) begin
      if (booth_load) begin
        one <= one_next;
        two <= two_next;
        negative <= negative_next;
      end
    end

    // Density products round at bit 23. In the force pass the half goes to
    // bit 20 for B and bit 15 for word 23, and the high half of V takes none
    // because its product is weighted by 2^20.
    localparam int ALTERNATE = (j == 5) ? 15 : ((j >= 2) ? 20 : 0);
    logic alternate;

    assign alternate = force_copy & (j != 1);

    lane_booth_digits #(
      .MCAND(25),
      .BOOTH(26),
      .WIDTH(63),
      .ROUND(23),
      .ALTERNATE(ALTERNATE)
    ) u_booth (
      .alternate  (alternate),
      .mcand      (mcand),
      .one        (one),
      .two        (two),
      .negative   (negative),
      .sum        (product_sum[j]),
      .carry      (product_carry[j])
    );

    always_ff @(posedge clk) begin
      s10_s_sum[j] <= product_sum[j];
      s10_s_carry[j] <= product_carry[j];
    end

    // DENSITY ROUNDING
    logic density_carry_in;
    logic density_tie;

    lane_rne_low #(
      .SHIFT(23)
    ) u_density_low (
      .sum       (s10_s_sum[j][22:0]),
      .carry     (s10_s_carry[j][22:0]),
      .carry_out (density_carry_in),
      .tie       (density_tie)
    );

    lane_round #(
      .OUT(32)
    ) u_density_round (
      .sum      (s10_s_sum[j][54:23]),
      .carry    (s10_s_carry[j][54:23]),
      .carry_in (density_carry_in),
      .tie      (density_tie),
      .rows     (density_rows[j])
    );
  end

  // WORD 23 FOR P3
  logic word23_carry_in;
  logic word23_tie;

  lane_rne_low #(
    .SHIFT(15)
  ) u_word23_low (
    .sum       (s10_s_sum[5][14:0]),
    .carry     (s10_s_carry[5][14:0]),
    .carry_out (word23_carry_in),
    .tie       (word23_tie)
  );

  lane_round #(
    .OUT(28)
  ) u_word23_round (
    .sum      (s10_s_sum[5][42:15]),
    .carry    (s10_s_carry[5][42:15]),
    .carry_in (word23_carry_in),
    .tie      (word23_tie),
    .rows     (word23_rows)
  );

  // ANGULAR FORCE B
  for (genvar c = 0; c < 3; c++) begin : g_b
    logic [2:0][39:0] rounded_rows;
    logic             b_carry_in;
    logic b_tie;

    lane_rne_low #(
      .SHIFT(20)
    ) u_b_low (
      .sum       (s10_s_sum[c+2][19:0]),
      .carry     (s10_s_carry[c+2][19:0]),
      .carry_out (b_carry_in),
      .tie       (b_tie)
    );

    lane_round #(
      .OUT(40)
    ) u_b_round (
      .sum      (s10_s_sum[c+2][59:20]),
      .carry    (s10_s_carry[c+2][59:20]),
      .carry_in (b_carry_in),
      .tie      (b_tie),
      .rows     (rounded_rows)
    );

    // The first product of B clears the sum. Each row has its own copy of
    // the stage flag, so that no flag drives more than 40 bits.
    logic [1:0]       b_first;
    logic [1:0][39:0] b_base;

    for (genvar row = 0; row < 2; row++) begin : g_row
      (* keep *) always_ff @(posedge clk) begin
        b_first[row] <= stage_valid[10];
      end

      assign b_base[row] = b_first[row] ? 40'd0 : b_acc[c][row];
    end

    // B stays in carry-save form while it accumulates.
    lane_compress #(
      .ROWS(5),
      .WIDTH(40)
    ) u_b_step (
      .rows  ({b_base, rounded_rows}),
      .sum   (b_next[c][0]),
      .carry (b_next[c][1])
    );

    always_ff @(posedge clk) begin
      if (force_pass & (stage_valid[11] | stage_valid[12] | stage_valid[13])) begin
        b_acc[c] <= b_next[c];
      end
    end
  end

  // B of z is needed after the next pair has started its own, so it is
  // held, and its two rows are added as it is taken.
  assign s14_bx = b_acc[0];
  assign s14_by = b_acc[1];

  always_ff @(posedge clk) begin
    if (stage_valid[15]) begin
      s16_bz <= b_acc[2][0] + b_acc[2][1];
    end
  end

  // SCALED FORCE
  logic [62:0]      f_row_sum;
  logic [62:0]      f_row_carry;

  lane_compress #(
    .ROWS(4),
    .WIDTH(63)
  ) u_f_rows (
    .rows  ({s10_s_sum[0] << 20, s10_s_carry[0] << 20, s10_s_sum[1], s10_s_carry[1]}),
    .sum   (f_row_sum),
    .carry (f_row_carry)
  );

  logic f_carry_in;
  logic f_tie;

  lane_rne_low #(
    .SHIFT(23)
  ) u_f_low (
    .sum       (f_row_sum[22:0]),
    .carry     (f_row_carry[22:0]),
    .carry_out (f_carry_in),
    .tie       (f_tie)
  );

  lane_rne #(
    .OUT(40)
  ) u_f_round (
    .sum      (f_row_sum[62:23]),
    .carry    (f_row_carry[62:23]),
    .carry_in (f_carry_in),
    .tie      (f_tie),
    .value    (f_next)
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
  logic [2:0]   home_same;                   // one copy per component

  for (genvar c = 0; c < 3; c++) begin : g_same
    (* keep *) always_ff @(posedge clk) begin
      home_same[c] <= home_open & (home_atom == s17_home);
    end
  end

  assign home_valid = home_open & ((frc_valid & ~home_same[0]) | flush);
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
        home_acc[40*c +: 40] <= home_same[c] ? home_acc[40*c +: 40] - frc_data[40*c +: 40]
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
