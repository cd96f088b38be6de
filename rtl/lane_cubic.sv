// Cubic-monomial multipliers of a density lane: P3 and density words 1 to 3 and 11 to 23.
module lane_cubic (
  input  logic              clk,
  input  logic [17:0]       stage_valid,
  input  logic [1:0]        phase_next,
  input  logic [11:1]       coef_sel,
  input  logic              prep_start,
  input  logic              prep_pass,
  input  logic [575:0]      coef0,
  input  logic [575:0]      coef1,
  input  logic [9:0][15:0]  cube_next,
  input  logic [2:0][15:0]  trace_next,
  input  logic [9:0][15:0]  s6_cube,
  input  logic [2:0][15:0]  s7_trace,
  input  logic [47:0]       s10_e,
  input  logic [23:0]       s9_h3,
  input  logic [23:0]       s11_h1,
  input  logic [2:0][27:0]  word23_rows, // force product of word 23, rounded, in slot 0
  output logic [27:0]       p3_total,    // at offset 10, saturated by the gradient
  output logic [3:0][23:0]  s12_phi,     // words 11 to 14
  output logic [3:0][23:0]  s13_phi,     // words 15 to 18
  output logic [3:0][23:0]  s14_phi,     // words 19 to 22
  output logic [3:0][23:0]  s15_phi      // words 23, 1, 2, 3
);

  localparam int COUNT = 4;

  logic                        force_pass;
  logic [2:0]                  word23_slot;     // slot 0, one copy per row
  logic [12:0][15:0]           cube_operand;
  logic [COUNT-1:0][42:0]      product_sum;
  logic [COUNT-1:0][42:0]      product_carry;
  logic [COUNT-1:0][2:0][27:0] rounded_rows;
  logic [COUNT-1:0][23:0]      rounded;
  logic [27:0]                 p3_sum;
  logic [27:0]                 p3_carry;
  logic [27:0]                 p3_next_sum;
  logic [27:0]                 p3_next_carry;

  (* keep *) always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
  end

  // MONOMIAL REGISTERS
  // Force pairs use the monomials as soon as they are formed; density pairs
  // wait for h3, so they copy them four cycles later.
  always_ff @(posedge clk) begin
    if (force_pass & stage_valid[5]) begin
      cube_operand[9:0] <= cube_next;
    end else if (~force_pass & stage_valid[9]) begin
      cube_operand[9:0] <= s6_cube;
    end
    if (force_pass & stage_valid[6]) begin
      cube_operand[12:10] <= trace_next;
    end else if (~force_pass & stage_valid[9]) begin
      cube_operand[12:10] <= s7_trace;
    end
  end

  // MULTIPLIERS
  for (genvar j = 0; j < COUNT; j++) begin : g_mul
    logic        force_copy;
    logic [3:0]  slot_copy;
    logic [3:0]  slot_next;
    logic [15:0] first;
    logic [15:0] late;
    logic [15:0] monomial;
    logic [3:0]  slot_load;
    logic [3:0]  slot_after;
    logic        word_sel;
    logic [23:0] force_word;
    logic [23:0] density_word;
    logic [23:0] mcand_low;               // digits 0 to 3
    logic [23:0] mcand_high;              // digits 4 to 7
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

    assign slot_next = {slot_copy[2:0], slot_copy[3]};

    // Recoded monomial for the next slot. The first one is taken as it
    // enters its register.
    assign first = force_copy ? cube_next[j] : s6_cube[j];

    if (j == 0) begin : g_first
      assign late = cube_operand[12];
    end else begin : g_other
      assign late = s10_e[16*(j-1) +: 16];
    end

    assign monomial = ({16{slot_next[2]}} & first)
                    | ({16{slot_next[3]}} & cube_operand[j+4])
                    | ({16{slot_next[0]}} & cube_operand[j+8])
                    | ({16{slot_next[1]}} & late);

    lane_recode #(
      .BOOTH(16)
    ) u_recode (
      .multiplier (monomial),
      .one        (one_next),
      .two        (two_next),
      .negative   (negative_next)
    );

    // Multiplicand for the next slot: a coefficient, or h3 and h1. In the
    // force pass multiplier j takes word 19 + j, 11 + j and 15 + j in slots 0,
    // 2 and 3, and word 23 goes to a scale multiplier. In slot 1 of the density
    // pass multiplier 0 takes word 23 and the others take e.
    // The buffer select is picked a cycle early, one register per multiplier.
    assign slot_load = 4'b0001 << phase_next;
    assign slot_after = {slot_load[2:0], slot_load[3]};

    (* keep *) always_ff @(posedge clk) begin
      word_sel <= (slot_after[0] & coef_sel[6])
                | (slot_after[2] & coef_sel[4])
                | (slot_after[3] & coef_sel[5]);
    end

    assign force_word = word_sel ? (({24{slot_next[0]}} & coef1[24*(19+j) +: 24])
                                  | ({24{slot_next[2]}} & coef1[24*(11+j) +: 24])
                                  | ({24{slot_next[3]}} & coef1[24*(15+j) +: 24]))
                                 : (({24{slot_next[0]}} & coef0[24*(19+j) +: 24])
                                  | ({24{slot_next[2]}} & coef0[24*(11+j) +: 24])
                                  | ({24{slot_next[3]}} & coef0[24*(15+j) +: 24]));

    assign density_word = (slot_next[1] & (j != 0)) ? s11_h1 : s9_h3;

    always_ff @(posedge clk) begin
      one <= one_next;
      two <= two_next;
      negative <= negative_next;
    end

    // One multiplicand copy for each half of the digits.
    (* keep *) always_ff @(posedge clk) begin
      mcand_low <= force_copy ? force_word : density_word;
    end

    (* keep *) always_ff @(posedge clk) begin
      mcand_high <= force_copy ? force_word : density_word;
    end

    lane_booth_digits #(
      .MCAND(24),
      .BOOTH(16),
      .WIDTH(43),
      .ROUND(15),
      .COPIES(2)
    ) u_booth (
      .alternate  (1'b0),
      .mcand      ({mcand_high, mcand_low}),
      .one        (one),
      .two        (two),
      .negative   (negative),
      .sum        (product_sum[j]),
      .carry      (product_carry[j])
    );

    // The bits that rounding drops are registered as they are and resolved in
    // the rounding stage, which has the time to spare.
    logic [14:0] low_sum;
    logic [14:0] low_carry;
    logic [27:0] high_sum;
    logic [27:0] high_carry;
    logic        carry_in;
    logic        tie;
    logic [27:0] value;

    always_ff @(posedge clk) begin
      low_sum <= product_sum[j][14:0];
      low_carry <= product_carry[j][14:0];
      high_sum <= product_sum[j][42:15];
      high_carry <= product_carry[j][42:15];
    end

    lane_rne_low #(
      .SHIFT(15)
    ) u_low (
      .sum       (low_sum),
      .carry     (low_carry),
      .carry_out (carry_in),
      .tie       (tie)
    );

    // ROUNDING STAGE
    lane_round #(
      .OUT(28)
    ) u_round (
      .sum      (high_sum),
      .carry    (high_carry),
      .carry_in (carry_in),
      .tie      (tie),
      .rows     (rounded_rows[j])
    );

    lane_rne #(
      .OUT(28)
    ) u_value (
      .sum      (high_sum),
      .carry    (high_carry),
      .carry_in (carry_in),
      .tie      (tie),
      .value    (value)
    );

    assign rounded[j] = value[23:0];
  end

  // DENSITY WORDS
  always_ff @(posedge clk) begin
    if (~force_pass & stage_valid[11]) begin
      s12_phi <= rounded;
    end
    if (~force_pass & stage_valid[12]) begin
      s13_phi <= rounded;
    end
    if (~force_pass & stage_valid[13]) begin
      s14_phi <= rounded;
    end
    if (~force_pass & stage_valid[14]) begin
      s15_phi <= rounded;
    end
  end

  // P3 ACCUMULATION
  // Three steps of four products, the middle one with word 23 as well, stay in
  // carry-save form; the sum is resolved here and saturated by the gradient.
  logic [2:0][27:0] word23_pick;

  for (genvar row = 0; row < 3; row++) begin : g_word23
    (* keep *) always_ff @(posedge clk) begin
      word23_slot[row] <= (phase_next == 2'd0);
    end

    assign word23_pick[row] = {28{word23_slot[row]}} & word23_rows[row];
  end

  lane_compress #(
    .ROWS(17),
    .WIDTH(28)
  ) u_p3_step (
    .rows  ({stage_valid[7] ? 56'd0 : {p3_sum, p3_carry}, rounded_rows, word23_pick}),
    .sum   (p3_next_sum),
    .carry (p3_next_carry)
  );

  assign p3_total = p3_sum + p3_carry;

  always_ff @(posedge clk) begin
    if (force_pass & (stage_valid[7] | stage_valid[8] | stage_valid[9])) begin
      p3_sum <= p3_next_sum;
      p3_carry <= p3_next_carry;
    end
  end

endmodule
