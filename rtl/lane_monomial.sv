// Unit-vector multipliers of a density lane: table index, monomials and linear force terms.
module lane_monomial (
  input  logic             clk,
  input  logic [20:0]      stage_valid,
  input  logic [1:0]       phase_next,
  input  logic [11:1]      coef_sel,
  input  logic [575:0]     coef0,
  input  logic [575:0]     coef1,
  input  logic [47:0]      s2_e,
  output logic             s4_in_range,
  output logic [5:0]       s4_idx,
  output logic [15:0]      s4_fr,
  output logic [6:0][15:0] quad_next,   // xx yy zz xy xz yz t2, words 4 to 10
  output logic [6:0][15:0] s4_quad,
  output logic [11:0][15:0] cube_next,  // words 11 to 22
  output logic [11:0][15:0] s6_cube,
  output logic [15:0]      t3z_next,    // word 23
  output logic [15:0]      s7_t3z,
  output logic [23:0]      s5_p1,
  output logic [2:0][26:0] s6_q2,
  output logic [2:0][23:0] s7_t3e
);

  localparam int COUNT = 12;

  // Multiplier m = 4 * axis + j uses e of its axis as the recoded operand.
  // Slot 2 takes e (AXIS2) or a coefficient (WORD2), slot 3 a coefficient (WORD3),
  // slot 0 a quadratic monomial (QUAD0), slot 1 T3 or t2 for the listed ones.
  localparam int AXIS2 [COUNT] = '{0, 1, 0, 0, 1, 2, 0, 0, 2, 0, 0, 0};
  localparam int WORD2 [COUNT] = '{0, 0, 21, 1, 0, 0, 22, 2, 0, 0, 23, 3};
  localparam int WORD3 [COUNT] = '{4, 10, 7, 8, 5, 10, 7, 9, 6, 10, 8, 9};
  localparam int QUAD0 [COUNT] = '{0, 1, 2, 6, 1, 0, 2, 6, 2, 0, 1, 3};

  logic [3:0]                  slot;
  logic [3:0]                  slot_next;
  logic [23:0]                 s5_t3;
  logic                        pick_e;
  logic [1:0]                  pick_word2;
  logic [1:0]                  pick_word3;
  logic                        pick_quad;
  logic                        pick_late;
  logic [COUNT-1:0][23:0]      mcand;
  logic [COUNT-1:0][39:0]      product_sum;
  logic [COUNT-1:0][39:0]      product_carry;
  logic [COUNT-1:0][39:0]      s3_e_sum;
  logic [COUNT-1:0][39:0]      s3_e_carry;
  logic [COUNT-1:0][23:0]      rounded;
  logic [COUNT-1:0][23:0]      s4_e_temp;
  logic [32:0]                 r2n_sum;
  logic [32:0]                 r2n_carry;
  logic [31:0]                 r2n;
  logic [32:0]                 t2_sum;
  logic [32:0]                 t2_carry;
  logic [2:0][17:0]            t2_rows;
  logic [17:0]                 t2_rounded;
  logic [15:0]                 t2_next;

  // OPERAND PICKS
  // The next slot comes from the local slot register; every start falls in
  // the same slot, so the two agree whenever a pair is in flight.
  always_ff @(posedge clk) begin
    slot <= 4'b0001 << phase_next;
  end

  assign slot_next = {slot[2:0], slot[3]};

  always_ff @(posedge clk) begin
    pick_e <= slot_next[2];
    pick_word2 <= {slot_next[2] & coef_sel[1], slot_next[2] & ~coef_sel[1]};
    pick_word3 <= {slot_next[3] & coef_sel[2], slot_next[3] & ~coef_sel[2]};
    pick_quad <= slot_next[0];
    pick_late <= slot_next[1];
  end

  // MULTIPLIERS
  for (genvar m = 0; m < COUNT; m++) begin : g_mul
    localparam int AXIS = m / 4;
    logic [23:0] source_e;
    logic [23:0] source_word2;
    logic [23:0] source_word3;
    logic [23:0] source_quad;
    logic [23:0] source_late;
    logic [23:0] word2_0;
    logic [23:0] word2_1;

    if (WORD2[m] == 0) begin : g_e_first
      assign source_e = {{8{s2_e[16*AXIS2[m]+15]}}, s2_e[16*AXIS2[m] +: 16]};
      assign word2_0 = '0;
      assign word2_1 = '0;
    end else begin : g_word_first
      assign source_e = '0;
      assign word2_0 = coef0[24*WORD2[m] +: 24];
      assign word2_1 = coef1[24*WORD2[m] +: 24];
    end

    assign source_word2 = ({24{pick_word2[0]}} & word2_0) | ({24{pick_word2[1]}} & word2_1);
    assign source_word3 = ({24{pick_word3[0]}} & coef0[24*WORD3[m] +: 24])
                        | ({24{pick_word3[1]}} & coef1[24*WORD3[m] +: 24]);
    assign source_quad = {{8{s4_quad[QUAD0[m]][15]}}, s4_quad[QUAD0[m]]};

    if (m == 0 || m == 4 || m == 8) begin : g_t3
      assign source_late = s5_t3;
    end else if (m == 9) begin : g_t2
      assign source_late = {{8{s4_quad[6][15]}}, s4_quad[6]};
    end else begin : g_idle
      assign source_late = '0;
    end

    assign mcand[m] = ({24{pick_e}} & source_e)
                    | source_word2
                    | source_word3
                    | ({24{pick_quad}} & source_quad)
                    | ({24{pick_late}} & source_late);

    lane_booth #(
      .MCAND(24),
      .BOOTH(16),
      .WIDTH(40),
      .ROUND(15)
    ) u_booth (
      .alternate  (1'b0),
      .mcand      (mcand[m]),
      .multiplier (s2_e[16*AXIS +: 16]),
      .sum        (product_sum[m]),
      .carry      (product_carry[m])
    );

    always_ff @(posedge clk) begin
      s3_e_sum[m] <= product_sum[m];
      s3_e_carry[m] <= product_carry[m];
    end

    // ROUNDING STAGE
    logic [2:0][24:0] rounded_rows;
    logic [24:0]      value;

    lane_round #(
      .WIDTH(40),
      .SHIFT(15)
    ) u_round (
      .sum   (s3_e_sum[m]),
      .carry (s3_e_carry[m]),
      .rows  (rounded_rows)
    );

    lane_sum #(
      .ROWS(3),
      .WIDTH(25)
    ) u_value (
      .rows  (rounded_rows),
      .total (value)
    );

    assign rounded[m] = value[23:0];

    always_ff @(posedge clk) begin
      s4_e_temp[m] <= rounded[m];
    end
  end

  // SQUARED DISTANCE
  // Each square carries the rounding half of its own monomial; the three are
  // taken out again here, and one half is put back for t2.
  localparam logic [32:0] HALVES = 33'(-3 * (1 << 14));

  lane_compress #(
    .ROWS(7),
    .WIDTH(33)
  ) u_r2n (
    .rows  ({s3_e_sum[0][32:0], s3_e_carry[0][32:0],
             s3_e_sum[4][32:0], s3_e_carry[4][32:0],
             s3_e_sum[8][32:0], s3_e_carry[8][32:0], HALVES}),
    .sum   (r2n_sum),
    .carry (r2n_carry)
  );

  assign r2n = 32'(r2n_sum + r2n_carry);

  localparam logic [32:0] T2_HALVES = 33'(-2 * (1 << 14));

  lane_compress #(
    .ROWS(7),
    .WIDTH(33)
  ) u_t2_rows (
    .rows  ({s3_e_sum[0][32:0], s3_e_carry[0][32:0],
             s3_e_sum[4][32:0], s3_e_carry[4][32:0],
             s3_e_sum[8][32:0], s3_e_carry[8][32:0], T2_HALVES}),
    .sum   (t2_sum),
    .carry (t2_carry)
  );

  lane_round #(
    .WIDTH(33),
    .SHIFT(15)
  ) u_t2 (
    .sum   (t2_sum),
    .carry (t2_carry),
    .rows  (t2_rows)
  );

  lane_sum #(
    .ROWS(3),
    .WIDTH(18)
  ) u_t2_value (
    .rows  (t2_rows),
    .total (t2_rounded)
  );

  assign t2_next = (t2_rounded[17:15] != 3'd0) ? 16'd32767 : t2_rounded[15:0];

  // QUADRATIC MONOMIALS
  assign quad_next = {t2_next, rounded[5][15:0], rounded[9][15:0], rounded[1][15:0],
                      rounded[8][15:0], rounded[4][15:0], rounded[0][15:0]};

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      s4_quad <= quad_next;
      s4_in_range <= (r2n[31:29] == 3'd0);
      s4_idx <= r2n[28:23];
      s4_fr <= r2n[22:7];
    end
  end

  // CUBIC MONOMIALS
  assign cube_next = {rounded[7][15:0], rounded[3][15:0], rounded[11][15:0], rounded[6][15:0],
                      rounded[2][15:0], rounded[10][15:0], rounded[1][15:0], rounded[9][15:0],
                      rounded[5][15:0], rounded[8][15:0], rounded[4][15:0], rounded[0][15:0]};
  assign t3z_next = rounded[9][15:0];

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      s6_cube <= cube_next;
    end
    if (stage_valid[6]) begin
      s7_t3z <= t3z_next;
      s7_t3e <= {rounded[8], rounded[4], rounded[0]};
    end
  end

  // LINEAR FORCE SUMS
  logic [25:0]      t3_total;
  logic [25:0]      p1_total;
  logic [2:0][26:0] q2_total;

  lane_sum #(
    .ROWS(3),
    .WIDTH(26)
  ) u_t3 (
    .rows  ({26'(signed'(s4_e_temp[2])), 26'(signed'(s4_e_temp[6])), 26'(signed'(s4_e_temp[10]))}),
    .total (t3_total)
  );

  lane_sum #(
    .ROWS(3),
    .WIDTH(26)
  ) u_p1 (
    .rows  ({26'(signed'(s4_e_temp[3])), 26'(signed'(s4_e_temp[7])), 26'(signed'(s4_e_temp[11]))}),
    .total (p1_total)
  );

  // Q2 of x takes xx.x and t2.x twice, xy.y and xz.z once; y and z alike.
  lane_sum #(
    .ROWS(4),
    .WIDTH(27)
  ) u_q2x (
    .rows  ({twice(s4_e_temp[0]), twice(s4_e_temp[1]), once(s4_e_temp[6]), once(s4_e_temp[10])}),
    .total (q2_total[0])
  );

  lane_sum #(
    .ROWS(4),
    .WIDTH(27)
  ) u_q2y (
    .rows  ({twice(s4_e_temp[4]), twice(s4_e_temp[5]), once(s4_e_temp[2]), once(s4_e_temp[11])}),
    .total (q2_total[1])
  );

  lane_sum #(
    .ROWS(4),
    .WIDTH(27)
  ) u_q2z (
    .rows  ({twice(s4_e_temp[8]), twice(s4_e_temp[9]), once(s4_e_temp[3]), once(s4_e_temp[7])}),
    .total (q2_total[2])
  );

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      s5_t3 <= saturate(t3_total);
      s5_p1 <= saturate(p1_total);
    end
    if (stage_valid[5]) begin
      s6_q2 <= q2_total;
    end
  end

  function automatic logic [23:0] saturate(logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -26'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [26:0] once(logic [23:0] value);
    return 27'(signed'(value));
  endfunction

  function automatic logic [26:0] twice(logic [23:0] value);
    return 27'(signed'(value)) << 1;
  endfunction

endmodule
