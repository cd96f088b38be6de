// Cubic-monomial multipliers of a density lane: P3 and density words 1 to 3 and 11 to 23.
module lane_cubic (
  input  logic              clk,
  input  logic [20:0]       stage_valid,
  input  logic [1:0]        phase_next,
  input  logic [11:1]       coef_sel,
  input  logic              prep_start,
  input  logic              prep_pass,
  input  logic [575:0]      coef0,
  input  logic [575:0]      coef1,
  input  logic [11:0][15:0] cube_next,
  input  logic [15:0]       t3z_next,
  input  logic [11:0][15:0] s6_cube,
  input  logic [15:0]       s7_t3z,
  input  logic [47:0]       s10_e,
  input  logic [23:0]       s9_h3,
  input  logic [23:0]       s11_h1,
  input  logic [2:0][27:0]  word23_rows, // force product of word 23, rounded, in slot 0
  output logic [23:0]       s11_p3,      // saturated
  output logic [3:0][23:0]  s12_phi,     // words 11 to 14
  output logic [3:0][23:0]  s13_phi,     // words 15 to 18
  output logic [3:0][23:0]  s14_phi,     // words 19 to 22
  output logic [3:0][23:0]  s15_phi      // words 23, 1, 2, 3
);

  localparam int COUNT = 4;

  // Multiplier j takes word WORD[j][s] in slot s of the force pass; word 23
  // goes to a scale multiplier. In slot 1 of the density pass multiplier 0
  // takes word 23 and the others take e.
  localparam int WORD [COUNT][4] = '{
    '{19, 0, 11, 15}, '{20, 0, 12, 16}, '{21, 0, 13, 17}, '{22, 0, 14, 18}};

  logic                    force_pass;
  logic [3:0]              slot_next;
  logic [3:0]              slot;
  logic [12:0][15:0]       cube_operand;
  logic [COUNT-1:0][23:0]  cube_booth;
  logic [COUNT-1:0][15:0]  mcand;
  logic [COUNT-1:0][42:0]  product_sum;
  logic [COUNT-1:0][42:0]  product_carry;
  logic [COUNT-1:0][42:0]  s7_c_sum;
  logic [COUNT-1:0][42:0]  s7_c_carry;
  logic [COUNT-1:0][2:0][27:0] rounded_rows;
  logic [COUNT-1:0][23:0]  rounded;
  logic [27:0]             p3_sum;
  logic [27:0]             p3_carry;
  logic [27:0]             p3_next_sum;
  logic [27:0]             p3_next_carry;
  logic [27:0]             p3_total;

  always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
  end


  assign slot_next = {slot[2:0], slot[3]};

  always_ff @(posedge clk) begin
    slot <= 4'b0001 << phase_next;
  end

  // MULTIPLICAND REGISTERS
  // Force pairs use the monomials as soon as they are formed; density pairs
  // wait for h3, so they copy them four cycles later.
  always_ff @(posedge clk) begin
    if (force_pass & stage_valid[5]) begin
      cube_operand[11:0] <= cube_next;
    end else if (~force_pass & stage_valid[9]) begin
      cube_operand[11:0] <= s6_cube;
    end
    if (force_pass & stage_valid[6]) begin
      cube_operand[12] <= t3z_next;
    end else if (~force_pass & stage_valid[9]) begin
      cube_operand[12] <= s7_t3z;
    end
  end

  // MULTIPLIERS
  for (genvar j = 0; j < COUNT; j++) begin : g_mul
    logic [23:0] force_booth;
    logic [23:0] density_booth;

    // Recoded operand for the next slot: a coefficient, or h3 and h1.
    always_comb begin
      force_booth = '0;
      for (int s = 0; s < 4; s++) begin
        if (slot_next[s] & (WORD[j][s] != 0)) begin
          force_booth = coef_sel[(s + 2) % 4 + 5] ? coef1[24*WORD[j][s] +: 24] : coef0[24*WORD[j][s] +: 24];
        end
      end
    end

    assign density_booth = (slot_next[1] & (j != 0)) ? s11_h1 : s9_h3;

    always_ff @(posedge clk) begin
      cube_booth[j] <= force_pass ? force_booth : density_booth;
    end

    if (j == 0) begin : g_first
      assign mcand[j] = ({16{slot[2]}} & cube_operand[0])
                      | ({16{slot[3]}} & cube_operand[4])
                      | ({16{slot[0]}} & cube_operand[8])
                      | ({16{slot[1]}} & cube_operand[12]);
    end else begin : g_other
      assign mcand[j] = ({16{slot[2]}} & cube_operand[j])
                      | ({16{slot[3]}} & cube_operand[j+4])
                      | ({16{slot[0]}} & cube_operand[j+8])
                      | ({16{slot[1]}} & s10_e[16*(j-1) +: 16]);
    end

    lane_booth #(
      .MCAND(16),
      .BOOTH(24),
      .WIDTH(43),
      .ROUND(15)
    ) u_booth (
      .alternate  (1'b0),
      .mcand      (mcand[j]),
      .multiplier (cube_booth[j]),
      .sum        (product_sum[j]),
      .carry      (product_carry[j])
    );

    always_ff @(posedge clk) begin
      s7_c_sum[j] <= product_sum[j];
      s7_c_carry[j] <= product_carry[j];
    end

    // ROUNDING STAGE
    logic [27:0] value;

    lane_round #(
      .WIDTH(43),
      .SHIFT(15)
    ) u_round (
      .sum   (s7_c_sum[j]),
      .carry (s7_c_carry[j]),
      .rows  (rounded_rows[j])
    );

    lane_sum #(
      .ROWS(3),
      .WIDTH(28)
    ) u_value (
      .rows  (rounded_rows[j]),
      .total (value)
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
  // carry-save form; a fourth cycle resolves and saturates the sum.
  logic [2:0][27:0] word23_pick;

  assign word23_pick = {84{slot[0]}} & word23_rows;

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
    if (force_pass & stage_valid[10]) begin
      if (signed'(p3_total) > 28'sd8388607) begin
        s11_p3 <= 24'h7FFFFF;
      end else if (signed'(p3_total) < -28'sd8388608) begin
        s11_p3 <= 24'h800000;
      end else begin
        s11_p3 <= p3_total[23:0];
      end
    end
  end

endmodule
