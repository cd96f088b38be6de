// Quadratic-monomial multipliers of a density lane: P2, the third-order force sums and density words 4 to 10.
module lane_quadratic (
  input  logic              clk,
  input  logic [17:0]       stage_valid,
  input  logic [1:0]        phase_next,
  input  logic [11:1]       coef_sel,
  input  logic              prep_start,
  input  logic              prep_pass,
  input  logic [575:0]      coef0,
  input  logic [575:0]      coef1,
  input  logic [6:0][15:0]  quad_next,
  input  logic [15:0]       t2_value,
  input  logic              t2_over,
  input  logic [6:0][15:0]  s4_quad,
  input  logic [23:0]       h2_next,     // h2, formed at offset 9
  input  logic [2:0][23:0]  s7_t3e,
  output logic [23:0]       s8_p2,       // saturated
  output logic [27:0]       s8_q3x,
  output logic [27:0]       s9_q3y,
  output logic [27:0]       s10_q3z,
  output logic [6:0][23:0]  s12_phi      // density words 4 to 10
);

  localparam int COUNT = 7;

  // Multiplier i serves word 4 + i. These give the coefficient it takes in
  // each slot of the force pass (slot 0 in the low field), and its weight in
  // the x, y and z third-order sums (x in the low field).
  function automatic logic [19:0] words(input int i);
    case (i)
      0: words = {5'd15, 5'd14, 5'd11, 5'd4};
      1: words = {5'd17, 5'd12, 5'd16, 5'd5};
      2: words = {5'd13, 5'd19, 5'd18, 5'd6};
      3: words = {5'd20, 5'd16, 5'd14, 5'd7};
      4: words = {5'd18, 5'd20, 5'd15, 5'd8};
      5: words = {5'd19, 5'd17, 5'd20, 5'd9};
      default: words = {5'd23, 5'd22, 5'd21, 5'd10};
    endcase
  endfunction

  function automatic logic [5:0] weights(input int i);
    case (i)
      0: weights = {2'd1, 2'd1, 2'd3};
      1: weights = {2'd1, 2'd3, 2'd1};
      2: weights = {2'd3, 2'd1, 2'd1};
      3: weights = {2'd1, 2'd2, 2'd2};
      4: weights = {2'd2, 2'd1, 2'd2};
      5: weights = {2'd2, 2'd2, 2'd1};
      default: weights = {2'd1, 2'd1, 2'd1};
    endcase
  endfunction

  logic                    force_pass;
  logic [3:0]              slot;
  logic [3:0]              slot_next;
  logic [COUNT-1:0][39:0]  product_sum;
  logic [COUNT-1:0][39:0]  product_carry;
  logic [COUNT-1:0][23:0]  rounded;
  logic [COUNT-1:0][1:0]   weight;
  logic [23:0]             t3e_pick;

  (* keep *) always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
    slot <= 4'b0001 << phase_next;
  end

  assign slot_next = {slot[2:0], slot[3]};

  // MULTIPLIERS
  for (genvar i = 0; i < COUNT; i++) begin : g_mul
    localparam logic [19:0] WORDS = words(i);
    localparam logic [5:0] WEIGHTS = weights(i);

    logic        force_copy;
    logic [3:0]  slot_copy;
    logic [3:0]  copy_next;
    logic [3:0]  copy_load;
    logic [3:0]  copy_after;
    logic        word_sel;
    logic [23:0] force_word;
    logic [23:0] mcand_low;               // digits 0 to 3
    logic [23:0] mcand_high;              // digits 4 to 7
    logic [15:0] monomial;
    logic [7:0]  one_next;
    logic [7:0]  two_next;
    logic [7:0]  negative_next;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;

    // Each multiplier keeps its own copies of the pass and slot.
    (* keep *) always_ff @(posedge clk) begin
      if (prep_start) begin
        force_copy <= prep_pass;
      end
      slot_copy <= 4'b0001 << phase_next;
    end

    assign copy_next = {slot_copy[2:0], slot_copy[3]};

    // Force pairs take their monomial as it is formed, density pairs four
    // cycles later, when h2 is near.
    if (i < COUNT - 1) begin : g_product
      assign monomial = force_copy ? quad_next[i] : s4_quad[i];

      lane_recode #(
        .BOOTH(16)
      ) u_recode (
        .multiplier (monomial),
        .one        (one_next),
        .two        (two_next),
        .negative   (negative_next)
      );
    end else begin : g_trace
      // t2 is resolved late in its cycle. It is recoded before saturation, and
      // the recoded limit is picked in its place when it saturates.
      logic [7:0] held_one;
      logic [7:0] held_two;
      logic [7:0] held_negative;
      logic [7:0] fresh_one;
      logic [7:0] fresh_two;
      logic [7:0] fresh_negative;
      logic [7:0] limit_one;
      logic [7:0] limit_two;
      logic [7:0] limit_negative;

      assign monomial = s4_quad[i];

      lane_recode #(
        .BOOTH(16)
      ) u_recode (
        .multiplier (monomial),
        .one        (held_one),
        .two        (held_two),
        .negative   (held_negative)
      );

      lane_recode #(
        .BOOTH(16)
      ) u_fresh_recode (
        .multiplier (t2_value),
        .one        (fresh_one),
        .two        (fresh_two),
        .negative   (fresh_negative)
      );

      lane_recode #(
        .BOOTH(16)
      ) u_limit_recode (
        .multiplier (16'd32767),
        .one        (limit_one),
        .two        (limit_two),
        .negative   (limit_negative)
      );

      always_comb begin
        if (~force_copy) begin
          one_next = held_one;
          two_next = held_two;
          negative_next = held_negative;
        end else if (t2_over) begin
          one_next = limit_one;
          two_next = limit_two;
          negative_next = limit_negative;
        end else begin
          one_next = fresh_one;
          two_next = fresh_two;
          negative_next = fresh_negative;
        end
      end
    end

    always_ff @(posedge clk) begin
      if ((force_copy & stage_valid[3]) | (~force_copy & stage_valid[7])) begin
        one <= one_next;
        two <= two_next;
        negative <= negative_next;
      end
    end

    // Multiplicand for the next slot: the coefficient of the force pass, or h2.
    // The buffer select of the pair in that slot is picked a cycle early, so
    // that each multiplier has its own select register.
    assign copy_load = 4'b0001 << phase_next;
    assign copy_after = {copy_load[2:0], copy_load[3]};

    (* keep *) always_ff @(posedge clk) begin
      word_sel <= (copy_after[0] & coef_sel[2])
                | (copy_after[1] & coef_sel[3])
                | (copy_after[2] & coef_sel[4])
                | (copy_after[3] & coef_sel[5]);
    end

    assign force_word = word_sel ? (({24{copy_next[0]}} & coef1[24*WORDS[4:0] +: 24])
                                  | ({24{copy_next[1]}} & coef1[24*WORDS[9:5] +: 24])
                                  | ({24{copy_next[2]}} & coef1[24*WORDS[14:10] +: 24])
                                  | ({24{copy_next[3]}} & coef1[24*WORDS[19:15] +: 24]))
                                 : (({24{copy_next[0]}} & coef0[24*WORDS[4:0] +: 24])
                                  | ({24{copy_next[1]}} & coef0[24*WORDS[9:5] +: 24])
                                  | ({24{copy_next[2]}} & coef0[24*WORDS[14:10] +: 24])
                                  | ({24{copy_next[3]}} & coef0[24*WORDS[19:15] +: 24]));

    // One multiplicand copy for each half of the digits.
    (* keep *) always_ff @(posedge clk) begin
      mcand_low <= force_copy ? force_word : h2_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      mcand_high <= force_copy ? force_word : h2_next;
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
      .one        (one),
      .two        (two),
      .negative   (negative),
      .sum        (product_sum[i]),
      .carry      (product_carry[i])
    );

    // The bits that rounding drops are resolved in the multiply cycle.
    logic        carry_out;
    logic        low_tie;
    logic [24:0] high_sum;
    logic [24:0] high_carry;
    logic        carry_in;
    logic        tie;
    logic [24:0] value;

    lane_rne_low #(
      .SHIFT(15)
    ) u_low (
      .sum       (product_sum[i][14:0]),
      .carry     (product_carry[i][14:0]),
      .carry_out (carry_out),
      .tie       (low_tie)
    );

    always_ff @(posedge clk) begin
      high_sum <= product_sum[i][39:15];
      high_carry <= product_carry[i][39:15];
      carry_in <= carry_out;
      tie <= low_tie;
    end

    // ROUNDING STAGE
    lane_rne #(
      .OUT(25)
    ) u_round (
      .sum      (high_sum),
      .carry    (high_carry),
      .carry_in (carry_in),
      .tie      (tie),
      .value    (value)
    );

    assign rounded[i] = value[23:0];

    // Weight in the force sum of the next cycle.
    assign weight[i] = slot_next[2] ? 2'd1
                     : slot_next[3] ? WEIGHTS[1:0]
                     : slot_next[0] ? WEIGHTS[3:2]
                     : WEIGHTS[5:4];
  end

  // DENSITY WORDS
  always_ff @(posedge clk) begin
    if (~force_pass & stage_valid[11]) begin
      s12_phi <= rounded;
    end
  end

  // FORCE SUMS
  // One adder serves P2 in slot 2 and the x, y and z sums in slots 3, 0 and 1.
  // Weights are 1 to 3 for the first three words and 1 or 2 for the others.
  // The weighted products are reduced to four rows in the rounding cycle.
  logic [5:0][27:0] triple_rows;
  logic [3:0][27:0] double_rows;
  logic [3:0][27:0] partial_next;
  logic [3:0][27:0] s6_partial;

  for (genvar i = 0; i < 3; i++) begin : g_triple
    assign triple_rows[2*i] = {28{weight[i][0]}} & 28'(signed'(rounded[i]));
    assign triple_rows[2*i+1] = {28{weight[i][1]}} & (28'(signed'(rounded[i])) << 1);
  end

  for (genvar i = 3; i < COUNT; i++) begin : g_double
    assign double_rows[i-3] = weight[i][1] ? (28'(signed'(rounded[i])) << 1) : 28'(signed'(rounded[i]));
  end

  lane_compress #(
    .ROWS(6),
    .WIDTH(28)
  ) u_triple (
    .rows  (triple_rows),
    .sum   (partial_next[0]),
    .carry (partial_next[1])
  );

  lane_compress #(
    .ROWS(4),
    .WIDTH(28)
  ) u_double (
    .rows  (double_rows),
    .sum   (partial_next[2]),
    .carry (partial_next[3])
  );

  always_ff @(posedge clk) begin
    s6_partial <= partial_next;
  end

  assign t3e_pick = ({24{slot[3]}} & s7_t3e[0]) | ({24{slot[0]}} & s7_t3e[1]) | ({24{slot[1]}} & s7_t3e[2]);

  logic [27:0] total;

  lane_sum #(
    .ROWS(5),
    .WIDTH(28)
  ) u_total (
    .rows  ({s6_partial, 28'(signed'(t3e_pick)) << 1}),
    .total (total)
  );

  // P2 is saturated in the cycle after its sum; it is not needed before offset 10.
  logic [27:0] s7_p2_total;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      s7_p2_total <= total;
    end
    if (stage_valid[7]) begin
      s8_p2 <= saturate(s7_p2_total);
    end
    if (stage_valid[7]) begin
      s8_q3x <= total;
    end
    if (stage_valid[8]) begin
      s9_q3y <= total;
    end
    if (stage_valid[9]) begin
      s10_q3z <= total;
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
