// Unit-vector multipliers of a density lane: table index, monomials and linear force terms.
module lane_monomial (
  input  logic              clk,
  input  logic [17:0]       stage_valid,
  input  logic [1:0]        phase_next,
  input  logic              prep_coef_sel,
  input  logic [11:1]       coef_sel,
  input  logic [575:0]      coef0,
  input  logic [575:0]      coef1,
  input  logic [47:0]       s1_e,        // unit vector, formed at offset 1
  output logic              s4_in_range,
  output logic [5:0]        s4_idx,
  output logic [15:0]       s4_fr,
  output logic [6:0][15:0]  quad_next,   // xx yy zz xy xz yz t2, words 4 to 10
  output logic [15:0]       t2_value,    // t2 before saturation, with the flag that saturates it
  output logic              t2_over,
  output logic [6:0][15:0]  s4_quad,
  output logic [9:0][15:0]  cube_next,   // words 11 to 20
  output logic [9:0][15:0]  s6_cube,
  output logic [2:0][15:0]  trace_next,  // words 21 to 23
  output logic [2:0][15:0]  s7_trace,
  output logic [23:0]       s5_p1,
  output logic [2:0][26:0]  s6_q2,
  output logic [2:0][23:0]  s7_t3e
);

  localparam int COUNT = 12;
  localparam int NONE = 31;               // no operand in the slot

  // Multiplier m = 4 * axis + j recodes e of its axis. Slot 2 takes e (axis)
  // or a coefficient (word), slot 3 a coefficient and slot 0 a quadratic
  // monomial. In slot 1 multipliers 0, 4 and 8 take T3, and multipliers 3, 7
  // and 9 take t2 for the trace words. Fields from the top: slot 2 axis,
  // slot 2 word, slot 3 word, slot 0 monomial.
  function automatic logic [19:0] operands(input int m);
    case (m)
      0: operands = {5'd0, 5'd0, 5'd4, 5'd0};
      1: operands = {5'd1, 5'd0, 5'd10, 5'd1};
      2: operands = {5'd0, 5'd21, 5'd7, 5'd2};
      3: operands = {5'd0, 5'd1, 5'd8, 5'(NONE)};
      4: operands = {5'd1, 5'd0, 5'd5, 5'd1};
      5: operands = {5'd2, 5'd0, 5'd10, 5'd0};
      6: operands = {5'd0, 5'd22, 5'd7, 5'd2};
      7: operands = {5'd0, 5'd2, 5'd9, 5'(NONE)};
      8: operands = {5'd2, 5'd0, 5'd6, 5'd2};
      9: operands = {5'd0, 5'd0, 5'd10, 5'd0};
      10: operands = {5'd0, 5'd23, 5'd8, 5'd1};
      default: operands = {5'd0, 5'd3, 5'd9, 5'd3};
    endcase
  endfunction

  logic [2:0][7:0]         one_next;
  logic [2:0][7:0]         two_next;
  logic [2:0][7:0]         negative_next;
  logic [COUNT-1:0][7:0]   one;              // one copy for each multiplier
  logic [COUNT-1:0][7:0]   two;
  logic [COUNT-1:0][7:0]   negative;
  logic [23:0]             t3_next;
  logic [COUNT-1:0][39:0]  product_sum;
  logic [COUNT-1:0][39:0]  product_carry;
  (* keep *) logic [2:0][39:0] s3_square_sum;   // keep: the flop takes this name, not its load's
  (* keep *) logic [2:0][39:0] s3_square_carry;
  logic [3:0][32:0]        r2_rows;
  (* keep *) logic [3:0][32:0] s3_r2_rows;
  logic [COUNT-1:0][23:0]  rounded;
  logic [COUNT-1:0][23:0]  s4_e_temp;
  logic [32:0]             r2n_sum;
  logic [32:0]             r2n_carry;
  logic [31:0]             r2n;
  logic [32:0]             t2_sum;
  logic [32:0]             t2_carry;
  logic [17:0]             t2_rounded;
  logic [15:0]             t2_next;

  // RECODED UNIT VECTOR
  // Each multiplier keeps its own copy, so that no register drives
  // all four of an axis; keep stops synthesis from merging the copies.
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    lane_recode #(
      .BOOTH(16)
    ) u_recode (
      .multiplier (s1_e[16*axis +: 16]),
      .one        (one_next[axis]),
      .two        (two_next[axis]),
      .negative   (negative_next[axis])
    );

    for (genvar copy = 0; copy < 4; copy++) begin : g_copy
      (* keep *) always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
          one[4*axis+copy] <= one_next[axis];
          two[4*axis+copy] <= two_next[axis];
          negative[4*axis+copy] <= negative_next[axis];
        end
      end
    end
  end

  // MULTIPLIERS
  for (genvar m = 0; m < COUNT; m++) begin : g_mul
    localparam int AXIS = m / 4;
    localparam logic [19:0] OPERANDS = operands(m);
    localparam int AXIS2 = int'(OPERANDS[19:15]);
    localparam int WORD2 = int'(OPERANDS[14:10]);
    localparam int WORD3 = int'(OPERANDS[9:5]);
    localparam int QUAD0 = int'(OPERANDS[4:0]);

    logic [3:0]  slot;
    logic [3:0]  slot_next;
    logic [3:0]  slot_load;
    logic [3:0]  slot_after;
    logic        word_sel;
    logic [23:0] source_first;
    logic [23:0] source_word3;
    logic [23:0] source_quad;
    logic [23:0] source_late;
    logic [23:0] mcand_next;
    logic [23:0] mcand_low;               // digits 0 to 3
    logic [23:0] mcand_high;              // digits 4 to 7

    // Every multiplier keeps its own slot.
    (* keep *) always_ff @(posedge clk) begin
      slot <= 4'b0001 << phase_next;
    end

    assign slot_next = {slot[2:0], slot[3]};

    // MULTIPLICAND FOR THE NEXT SLOT
    // The buffer select of the pair in slot 2 or 3 is picked a cycle early,
    // one register per multiplier.
    assign slot_load = 4'b0001 << phase_next;
    assign slot_after = {slot_load[2:0], slot_load[3]};

    (* keep *) always_ff @(posedge clk) begin
      word_sel <= (slot_after[2] & prep_coef_sel) | (slot_after[3] & coef_sel[1]);
    end

    if (WORD2 == 0) begin : g_e_first
      assign source_first = 24'(signed'(s1_e[16*AXIS2 +: 16]));
    end else begin : g_word_first
      assign source_first = word_sel ? coef1[24*WORD2 +: 24] : coef0[24*WORD2 +: 24];
    end

    assign source_word3 = word_sel ? coef1[24*WORD3 +: 24] : coef0[24*WORD3 +: 24];

    if (QUAD0 == NONE) begin : g_no_quad
      assign source_quad = '0;
    end else begin : g_quad
      assign source_quad = 24'(signed'(quad_next[QUAD0]));
    end

    if (m == 0 || m == 4 || m == 8) begin : g_t3
      assign source_late = t3_next;
    end else if (m == 3 || m == 7 || m == 9) begin : g_t2
      assign source_late = 24'(signed'(s4_quad[6]));
    end else begin : g_idle
      assign source_late = '0;
    end

    assign mcand_next = ({24{slot_next[2]}} & source_first)
                      | ({24{slot_next[3]}} & source_word3)
                      | ({24{slot_next[0]}} & source_quad)
                      | ({24{slot_next[1]}} & source_late);

    // Each half of the digits has its own multiplicand copy, so that no bit
    // drives more than eight partial-product cells.
    (* keep *) always_ff @(posedge clk) begin
      mcand_low <= mcand_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      mcand_high <= mcand_next;
    end

    lane_booth_digits #(
      .MCAND(24),
      .BOOTH(16),
      .WIDTH(40),
      .ROUND(15),
      .COPIES(2)
    ) u_booth (
      .alternate  (1'b0),
      .mcand      ({mcand_high, mcand_low}),
      .one        (one[m]),
      .two        (two[m]),
      .negative   (negative[m]),
      .sum        (product_sum[m]),
      .carry      (product_carry[m])
    );

    // ROUNDING STAGE
    // The squares keep their low bits for the squared distance. The other
    // products resolve the bits that rounding drops in the multiply cycle.
    logic [24:0] high_sum;
    logic [24:0] high_carry;
    logic        carry_in;
    logic        tie;
    logic [24:0] value;

    if (m % 4 == 0) begin : g_square
      always_ff @(posedge clk) begin
        s3_square_sum[m/4] <= product_sum[m];
        s3_square_carry[m/4] <= product_carry[m];
      end

      assign high_sum = s3_square_sum[m/4][39:15];
      assign high_carry = s3_square_carry[m/4][39:15];

      lane_rne_low #(
        .SHIFT(15)
      ) u_low (
        .sum       (s3_square_sum[m/4][14:0]),
        .carry     (s3_square_carry[m/4][14:0]),
        .carry_out (carry_in),
        .tie       (tie)
      );
    end else begin : g_other
      logic carry_out;
      logic low_tie;

      lane_rne_low #(
        .SHIFT(15)
      ) u_low (
        .sum       (product_sum[m][14:0]),
        .carry     (product_carry[m][14:0]),
        .carry_out (carry_out),
        .tie       (low_tie)
      );

      always_ff @(posedge clk) begin
        high_sum <= product_sum[m][39:15];
        high_carry <= product_carry[m][39:15];
        carry_in <= carry_out;
        tie <= low_tie;
      end
    end

    lane_rne #(
      .OUT(25)
    ) u_round (
      .sum      (high_sum),
      .carry    (high_carry),
      .carry_in (carry_in),
      .tie      (tie),
      .value    (value)
    );

    assign rounded[m] = value[23:0];

    always_ff @(posedge clk) begin
      s4_e_temp[m] <= rounded[m];
    end
  end

  // SQUARED DISTANCE
  // The squares resolve no rounding carry in their multiply cycle, so that
  // cycle also reduces their six rows to four.
  lane_compress #(
    .ROWS(3),
    .WIDTH(33)
  ) u_r2_first (
    .rows  ({product_sum[0][32:0], product_carry[0][32:0], product_sum[4][32:0]}),
    .sum   (r2_rows[0]),
    .carry (r2_rows[1])
  );

  lane_compress #(
    .ROWS(3),
    .WIDTH(33)
  ) u_r2_second (
    .rows  ({product_carry[4][32:0], product_sum[8][32:0], product_carry[8][32:0]}),
    .sum   (r2_rows[2]),
    .carry (r2_rows[3])
  );

  always_ff @(posedge clk) begin
    s3_r2_rows <= r2_rows;
  end

  // Each square carries the rounding half of its own monomial; the three are
  // taken out again here, and one half is put back for t2.
  localparam logic [32:0] HALVES = 33'(-3 * (1 << 14));

  lane_compress #(
    .ROWS(5),
    .WIDTH(33)
  ) u_r2n (
    .rows  ({s3_r2_rows, HALVES}),
    .sum   (r2n_sum),
    .carry (r2n_carry)
  );

  assign r2n = 32'(r2n_sum + r2n_carry);

  localparam logic [32:0] T2_HALVES = 33'(-2 * (1 << 14));

  lane_compress #(
    .ROWS(5),
    .WIDTH(33)
  ) u_t2_rows (
    .rows  ({s3_r2_rows, T2_HALVES}),
    .sum   (t2_sum),
    .carry (t2_carry)
  );

  // The force pass recodes t2 in this cycle, so the two rows are resolved in
  // one adder over all bits rather than the low carry first.
  logic        t2_low_carry;
  logic        t2_tie;
  logic [32:0] t2_total;

  lane_rne_low #(
    .SHIFT(15)
  ) u_t2_low (
    .sum       (t2_sum[14:0]),
    .carry     (t2_carry[14:0]),
    .carry_out (t2_low_carry),
    .tie       (t2_tie)
  );

  assign t2_total = t2_sum + t2_carry;
  assign t2_rounded = {t2_total[32:16], t2_total[15] & ~t2_tie};

  assign t2_value = t2_rounded[15:0];
  assign t2_over = (t2_rounded[17:15] != 3'd0);
  assign t2_next = t2_over ? 16'd32767 : t2_value;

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
  // The trace words come from slot 1, a cycle after the others.
  assign cube_next = {rounded[11][15:0], rounded[6][15:0], rounded[2][15:0], rounded[10][15:0], rounded[1][15:0],
                      rounded[9][15:0], rounded[5][15:0], rounded[8][15:0], rounded[4][15:0], rounded[0][15:0]};
  assign trace_next = {rounded[9][15:0], rounded[7][15:0], rounded[3][15:0]};

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      s6_cube <= cube_next;
    end
    if (stage_valid[6]) begin
      s7_trace <= trace_next;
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

  assign t3_next = saturate(t3_total);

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
