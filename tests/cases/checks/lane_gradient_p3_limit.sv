// Lane gradient stage whose upper bound of P_3 is one below the specification's, for the saturation checks.
module lane_gradient (
  input  logic              clk,
  input  logic [17:0]       stage_valid,
  input  logic [1:0]        phase_next,
  input  logic [11:1]       coef_sel,
  input  logic [575:0]      coef0,
  input  logic [575:0]      coef1,
  input  logic [255:0]      s7_row,
  input  logic [23:0]       s5_p1,
  input  logic [23:0]       s8_p2,
  input  logic [27:0]       p3_total,       // P3 at offset 10, before saturation
  input  logic [47:0]       s10_e,
  input  logic [47:0]       s14_e,
  input  logic [1:0][39:0]  s14_bx,         // angular force B in carry-save form
  input  logic [1:0][39:0]  s14_by,
  input  logic [1:0][39:0]  s16_bz,
  output logic [39:0]       v_next          // force before scaling, one component per slot
);

  logic [3:0]  slot_next;
  logic [3:0]  slot;
  logic [3:0]  p_slot;
  logic [1:0][3:0] b_slot;
  logic [23:0] p_early;
  logic [11:0] early_one;
  logic [11:0] early_two;
  logic [11:0] early_negative;
  logic        p3_high;
  logic        p3_low;
  logic [23:0] p3_clamp;
  logic [11:0] clamp_one;
  logic [11:0] clamp_two;
  logic [11:0] clamp_negative;
  logic [11:0] p3_one;
  logic [11:0] p3_two;
  logic [11:0] p3_negative;
  logic [11:0] p_one_next;
  logic [11:0] p_two_next;
  logic [11:0] p_negative_next;
  logic [11:0] p_one;
  logic [11:0] p_two;
  logic [11:0] p_negative;
  logic [31:0] slope;
  logic [57:0] g_product_sum;
  logic [57:0] g_product_carry;
  logic [57:0] s9_g_sum;
  logic [57:0] s9_g_carry;
  logic [2:0][37:0] g_rows;
  logic [1:0]  g_first;
  logic [75:0] g_base;
  logic [37:0] g_next_sum;
  logic [37:0] g_next_carry;
  logic [37:0] s10_g_sum;
  logic [37:0] s10_g_carry;
  logic [37:0] g_total;
  logic [31:0] s14_gs;
  logic [15:0] e_next;
  logic [7:0]  e_one_next;
  logic [7:0]  e_two_next;
  logic [7:0]  e_negative_next;
  logic [7:0]  e_one;
  logic [7:0]  e_two;
  logic [7:0]  e_negative;
  logic [46:0] a_product_sum;
  logic [46:0] a_product_carry;
  logic [2:0][39:0] a_rows_next;
  logic [1:0][39:0] s14_a_rows;
  logic [1:0]  s14_a_low;
  logic [2:0][39:0] a_rows;
  logic [1:0][39:0] b_part;

  // The P multiplexer and each row of B have their own slot copies.
  (* keep *) always_ff @(posedge clk) begin
    slot <= 4'b0001 << phase_next;
    p_slot <= 4'b0001 << phase_next;
    b_slot <= {2{4'b0001 << phase_next}};
  end

  assign slot_next = {slot[2:0], slot[3]};

  // SLOPE TIMES P
  // Slopes go in the order 1, 0, 2, 3 so that P3 is needed last. The slope is
  // the multiplicand and P the recoded operand, so the tree has 13 rows.
  always_ff @(posedge clk) begin
    if (slot_next[0]) begin
      slope <= s7_row[64*1+32 +: 32];
    end else if (slot_next[1]) begin
      slope <= s7_row[64*0+32 +: 32];
    end else if (slot_next[2]) begin
      slope <= s7_row[64*2+32 +: 32];
    end else begin
      slope <= s7_row[64*3+32 +: 32];
    end
  end

  assign p_early = ({24{p_slot[3]}} & s5_p1)
                 | ({24{p_slot[0]}} & (coef_sel[8] ? coef1[23:0] : coef0[23:0]))
                 | ({24{p_slot[1]}} & s8_p2);

  lane_recode #(
    .BOOTH(24)
  ) u_p_recode (
    .multiplier (p_early),
    .one        (early_one),
    .two        (early_two),
    .negative   (early_negative)
  );

  // P3 is resolved late in its cycle. It is recoded before saturation, and the
  // recoded limit is picked in place of it where the sum is out of range.
  assign p3_high = signed'(p3_total) > 28'sd8388607;
  assign p3_low = signed'(p3_total) < -28'sd8388608;
  assign p3_clamp = p3_high ? 24'h7FFFFE : 24'h800000;

  lane_recode #(
    .BOOTH(24)
  ) u_p3_recode (
    .multiplier (p3_total[23:0]),
    .one        (p3_one),
    .two        (p3_two),
    .negative   (p3_negative)
  );

  lane_recode #(
    .BOOTH(24)
  ) u_clamp_recode (
    .multiplier (p3_clamp),
    .one        (clamp_one),
    .two        (clamp_two),
    .negative   (clamp_negative)
  );

  always_comb begin
    if (~p_slot[2]) begin
      p_one_next = early_one;
      p_two_next = early_two;
      p_negative_next = early_negative;
    end else if (p3_high | p3_low) begin
      p_one_next = clamp_one;
      p_two_next = clamp_two;
      p_negative_next = clamp_negative;
    end else begin
      p_one_next = p3_one;
      p_two_next = p3_two;
      p_negative_next = p3_negative;
    end
  end

  always_ff @(posedge clk) begin
    p_one <= p_one_next;
    p_two <= p_two_next;
    p_negative <= p_negative_next;
  end

  lane_booth_digits #(
    .MCAND(32),
    .BOOTH(24),
    .WIDTH(58),
    .ROUND(20)
  ) u_g_booth (
    .alternate  (1'b0),
    .mcand      (slope),
    .one        (p_one),
    .two        (p_two),
    .negative   (p_negative),
    .sum        (g_product_sum),
    .carry      (g_product_carry)
  );

  always_ff @(posedge clk) begin
    s9_g_sum <= g_product_sum;
    s9_g_carry <= g_product_carry;
  end

  logic g_carry_in;
  logic g_tie;

  lane_rne_low #(
    .SHIFT(20)
  ) u_g_low (
    .sum       (s9_g_sum[19:0]),
    .carry     (s9_g_carry[19:0]),
    .carry_out (g_carry_in),
    .tie       (g_tie)
  );

  lane_round #(
    .OUT(38)
  ) u_g_round (
    .sum      (s9_g_sum[57:20]),
    .carry    (s9_g_carry[57:20]),
    .carry_in (g_carry_in),
    .tie      (g_tie),
    .rows     (g_rows)
  );

  // The sum stays in carry-save form over the four products and is resolved
  // and saturated in a cycle of its own.
  // Each row has its own copy of the flag that clears the sum.
  for (genvar row = 0; row < 2; row++) begin : g_g_row
    (* keep *) always_ff @(posedge clk) begin
      g_first[row] <= stage_valid[8];
    end
  end

  assign g_base[75:38] = g_first[1] ? 38'd0 : s10_g_sum;
  assign g_base[37:0] = g_first[0] ? 38'd0 : s10_g_carry;

  lane_compress #(
    .ROWS(5),
    .WIDTH(38)
  ) u_g_step (
    .rows  ({g_base, g_rows}),
    .sum   (g_next_sum),
    .carry (g_next_carry)
  );

  assign g_total = s10_g_sum + s10_g_carry;

  always_ff @(posedge clk) begin
    if (stage_valid[9] | stage_valid[10] | stage_valid[11] | stage_valid[12]) begin
      s10_g_sum <= g_next_sum;
      s10_g_carry <= g_next_carry;
    end
    if (stage_valid[13]) begin
      if (signed'(g_total) > 38'sd2147483647) begin
        s14_gs <= 32'h7FFFFFFF;
      end else if (signed'(g_total) < -38'sd2147483648) begin
        s14_gs <= 32'h80000000;
      end else begin
        s14_gs <= g_total[31:0];
      end
    end
  end

  // GS TIMES E
  // Gs is the multiplicand and e the recoded operand. Component x is taken
  // while s14_e is still being loaded.
  assign e_next = ({16{slot_next[2]}} & s10_e[15:0])
                | ({16{slot_next[3]}} & s14_e[31:16])
                | ({16{slot_next[0]}} & s14_e[47:32]);

  lane_recode #(
    .BOOTH(16)
  ) u_e_recode (
    .multiplier (e_next),
    .one        (e_one_next),
    .two        (e_two_next),
    .negative   (e_negative_next)
  );

  always_ff @(posedge clk) begin
    e_one <= e_one_next;
    e_two <= e_two_next;
    e_negative <= e_negative_next;
  end

  lane_booth_digits #(
    .MCAND(32),
    .BOOTH(16),
    .WIDTH(47),
    .ROUND(7)
  ) u_a_booth (
    .alternate  (1'b0),
    .mcand      (s14_gs),
    .one        (e_one),
    .two        (e_two),
    .negative   (e_negative),
    .sum        (a_product_sum),
    .carry      (a_product_carry)
  );

  // A is rounded in its multiply cycle, so that the next cycle has only the
  // sum with B ahead of the scale multipliers. The third row holds two bits.
  logic a_carry_in;
  logic a_tie;

  lane_rne_low #(
    .SHIFT(7)
  ) u_a_low (
    .sum       (a_product_sum[6:0]),
    .carry     (a_product_carry[6:0]),
    .carry_out (a_carry_in),
    .tie       (a_tie)
  );

  lane_round #(
    .OUT(40)
  ) u_a_round (
    .sum      (a_product_sum[46:7]),
    .carry    (a_product_carry[46:7]),
    .carry_in (a_carry_in),
    .tie      (a_tie),
    .rows     (a_rows_next)
  );

  always_ff @(posedge clk) begin
    s14_a_rows <= a_rows_next[1:0];
    s14_a_low <= a_rows_next[2][1:0];
  end

  assign a_rows = {38'd0, s14_a_low, s14_a_rows};

  // RADIAL PLUS ANGULAR
  for (genvar row = 0; row < 2; row++) begin : g_b_row
    always_ff @(posedge clk) begin
      b_part[row] <= ({40{b_slot[row][2]}} & s14_bx[row])
                   | ({40{b_slot[row][3]}} & s14_by[row])
                   | ({40{b_slot[row][0]}} & s16_bz[row]);
    end
  end

  lane_sum #(
    .ROWS(5),
    .WIDTH(40)
  ) u_v (
    .rows  ({b_part, a_rows}),
    .total (v_next)
  );

endmodule
