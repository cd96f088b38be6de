// Radial gradient of a density lane: Gs from the slopes, then the radial force A plus B.
module lane_gradient (
  input  logic              clk,
  input  logic [20:0]       stage_valid,
  input  logic [1:0]        phase_next,
  input  logic [11:1]       coef_sel,
  input  logic [575:0]      coef0,
  input  logic [575:0]      coef1,
  input  logic [255:0]      s7_row,
  input  logic [23:0]       s5_p1,
  input  logic [23:0]       s8_p2,
  input  logic [23:0]       s11_p3,
  input  logic [47:0]       s14_e,
  input  logic [1:0][39:0]  s14_bx,         // angular force B in carry-save form
  input  logic [1:0][39:0]  s16_by,
  input  logic [1:0][39:0]  s16_bz,
  output logic [39:0]       v_next          // force before scaling, one component per slot
);

  logic [3:0]  slot_next;
  logic [3:0]  slot;
  logic [1:0]  pick_a0;
  logic [31:0] slope_booth;
  logic [23:0] g_mcand;
  logic [57:0] g_product_sum;
  logic [57:0] g_product_carry;
  logic [57:0] s9_g_sum;
  logic [57:0] s9_g_carry;
  logic [2:0][37:0] g_rows;
  logic [75:0] g_base;
  logic [37:0] g_next_sum;
  logic [37:0] g_next_carry;
  logic [37:0] s10_g_sum;
  logic [37:0] s10_g_carry;
  logic [37:0] g_total;
  logic [31:0] s14_gs;
  logic [15:0] a_mcand;
  logic [46:0] a_product_sum;
  logic [46:0] a_product_carry;
  logic [46:0] s14_a_sum;
  logic [46:0] s14_a_carry;
  logic [2:0][39:0] a_rows;
  logic [1:0][39:0] b_pick;


  assign slot_next = {slot[2:0], slot[3]};

  always_ff @(posedge clk) begin
    slot <= 4'b0001 << phase_next;
    pick_a0 <= {slot_next[1] & coef_sel[8], slot_next[1] & ~coef_sel[8]};
  end

  // SLOPE TIMES P
  // Slopes go in the order 1, 0, 2, 3 so that P3 is needed last.
  always_ff @(posedge clk) begin
    if (slot_next[0]) begin
      slope_booth <= s7_row[64*1+32 +: 32];
    end else if (slot_next[1]) begin
      slope_booth <= s7_row[64*0+32 +: 32];
    end else if (slot_next[2]) begin
      slope_booth <= s7_row[64*2+32 +: 32];
    end else begin
      slope_booth <= s7_row[64*3+32 +: 32];
    end
  end

  assign g_mcand = ({24{slot[0]}} & s5_p1)
                 | ({24{pick_a0[0]}} & coef0[23:0])
                 | ({24{pick_a0[1]}} & coef1[23:0])
                 | ({24{slot[2]}} & s8_p2)
                 | ({24{slot[3]}} & s11_p3);

  lane_booth #(
    .MCAND(24),
    .BOOTH(32),
    .WIDTH(58),
    .ROUND(20)
  ) u_g_booth (
    .alternate  (1'b0),
    .mcand      (g_mcand),
    .multiplier (slope_booth),
    .sum        (g_product_sum),
    .carry      (g_product_carry)
  );

  always_ff @(posedge clk) begin
    s9_g_sum <= g_product_sum;
    s9_g_carry <= g_product_carry;
  end

  lane_round #(
    .WIDTH(58),
    .SHIFT(20)
  ) u_g_round (
    .sum   (s9_g_sum),
    .carry (s9_g_carry),
    .rows  (g_rows)
  );

  // The sum stays in carry-save form over the four products and is resolved
  // and saturated in a cycle of its own.
  assign g_base = stage_valid[9] ? 76'd0 : {s10_g_sum, s10_g_carry};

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
  assign a_mcand = ({16{slot[2]}} & s14_e[15:0])
                 | ({16{slot[3]}} & s14_e[31:16])
                 | ({16{slot[0]}} & s14_e[47:32]);

  lane_booth #(
    .MCAND(16),
    .BOOTH(32),
    .WIDTH(47),
    .ROUND(7)
  ) u_a_booth (
    .alternate  (1'b0),
    .mcand      (a_mcand),
    .multiplier (s14_gs),
    .sum        (a_product_sum),
    .carry      (a_product_carry)
  );

  always_ff @(posedge clk) begin
    s14_a_sum <= a_product_sum;
    s14_a_carry <= a_product_carry;
  end

  lane_round #(
    .WIDTH(47),
    .SHIFT(7)
  ) u_a_round (
    .sum   (s14_a_sum),
    .carry (s14_a_carry),
    .rows  (a_rows)
  );

  // RADIAL PLUS ANGULAR
  assign b_pick = ({80{slot[3]}} & s14_bx) | ({80{slot[0]}} & s16_by) | ({80{slot[1]}} & s16_bz);

  lane_sum #(
    .ROWS(5),
    .WIDTH(40)
  ) u_v (
    .rows  ({b_pick, a_rows}),
    .total (v_next)
  );

endmodule
