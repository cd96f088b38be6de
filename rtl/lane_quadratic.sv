// Quadratic-monomial multipliers of a density lane: P2, the third-order force sums and density words 4 to 10.
module lane_quadratic (
  input  logic              clk,
  input  logic [20:0]       stage_valid,
  input  logic [1:0]        phase_next,
  input  logic [11:1]       coef_sel,
  input  logic              prep_start,
  input  logic              prep_pass,
  input  logic [575:0]      coef0,
  input  logic [575:0]      coef1,
  input  logic [6:0][15:0]  quad_next,
  input  logic [6:0][15:0]  s4_quad,
  input  logic [23:0]       s10_h2,
  input  logic [2:0][23:0]  s7_t3e,
  output logic [23:0]       s8_p2,       // saturated
  output logic [27:0]       s8_q3x,
  output logic [27:0]       s9_q3y,
  output logic [27:0]       s10_q3z,
  output logic [6:0][23:0]  s12_phi      // density words 4 to 10
);

  localparam int COUNT = 7;

  // Multiplier i serves word 4 + i; per slot the coefficient it takes in the
  // force pass, and its weight in the x, y and z third-order sums.
  localparam int WORD [COUNT][4] = '{
    '{4, 11, 14, 15}, '{5, 16, 12, 17}, '{6, 18, 19, 13}, '{7, 14, 16, 20},
    '{8, 15, 20, 18}, '{9, 20, 17, 19}, '{10, 21, 22, 23}};
  localparam int WEIGHT [COUNT][3] = '{
    '{3, 1, 1}, '{1, 3, 1}, '{1, 1, 3}, '{2, 2, 1}, '{2, 1, 2}, '{1, 2, 2}, '{1, 1, 1}};

  logic                    force_pass;
  logic [3:0]              slot_next;
  logic [3:0]              slot;
  logic [3:0][1:0]         pick_word;
  logic                    pick_h2;
  logic [COUNT-1:0][15:0]  quad_booth;
  logic [COUNT-1:0][23:0]  mcand;
  logic [COUNT-1:0][39:0]  product_sum;
  logic [COUNT-1:0][39:0]  product_carry;
  logic [COUNT-1:0][39:0]  s5_q_sum;
  logic [COUNT-1:0][39:0]  s5_q_carry;
  logic [COUNT-1:0][23:0]  rounded;
  logic [COUNT-1:0][23:0]  s6_q_temp;
  logic [COUNT-1:0][1:0]   weight;
  logic [23:0]             t3e_pick;

  always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
  end

  // OPERAND PICKS

  assign slot_next = {slot[2:0], slot[3]};

  always_ff @(posedge clk) begin
    slot <= 4'b0001 << phase_next;
    for (int s = 0; s < 4; s++) begin
      pick_word[s][0] <= force_pass & slot_next[s] & ~coef_sel[s+3];
      pick_word[s][1] <= force_pass & slot_next[s] & coef_sel[s+3];
    end
    pick_h2 <= ~force_pass;
  end

  // MULTIPLIERS
  for (genvar i = 0; i < COUNT; i++) begin : g_mul
    logic [23:0] source_word;

    always_ff @(posedge clk) begin
      if (force_pass & stage_valid[3]) begin
        quad_booth[i] <= quad_next[i];
      end else if (~force_pass & stage_valid[7]) begin
        quad_booth[i] <= s4_quad[i];
      end
    end

    always_comb begin
      source_word = '0;
      for (int s = 0; s < 4; s++) begin
        source_word = source_word
                    | ({24{pick_word[s][0]}} & coef0[24*WORD[i][s] +: 24])
                    | ({24{pick_word[s][1]}} & coef1[24*WORD[i][s] +: 24]);
      end
    end

    assign mcand[i] = source_word | ({24{pick_h2}} & s10_h2);

    lane_booth #(
      .MCAND(24),
      .BOOTH(16),
      .WIDTH(40),
      .ROUND(15)
    ) u_booth (
      .alternate  (1'b0),
      .mcand      (mcand[i]),
      .multiplier (quad_booth[i]),
      .sum        (product_sum[i]),
      .carry      (product_carry[i])
    );

    always_ff @(posedge clk) begin
      s5_q_sum[i] <= product_sum[i];
      s5_q_carry[i] <= product_carry[i];
    end

    // ROUNDING STAGE
    logic [2:0][24:0] rounded_rows;
    logic [24:0]      value;

    lane_round #(
      .WIDTH(40),
      .SHIFT(15)
    ) u_round (
      .sum   (s5_q_sum[i]),
      .carry (s5_q_carry[i]),
      .rows  (rounded_rows)
    );

    lane_sum #(
      .ROWS(3),
      .WIDTH(25)
    ) u_value (
      .rows  (rounded_rows),
      .total (value)
    );

    assign rounded[i] = value[23:0];

    always_ff @(posedge clk) begin
      s6_q_temp[i] <= rounded[i];
    end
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
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (slot_next[2]) begin
        weight[i] <= 2'd1;
      end else if (slot_next[3]) begin
        weight[i] <= 2'(WEIGHT[i][0]);
      end else if (slot_next[0]) begin
        weight[i] <= 2'(WEIGHT[i][1]);
      end else begin
        weight[i] <= 2'(WEIGHT[i][2]);
      end
    end
  end

  assign t3e_pick = ({24{slot[3]}} & s7_t3e[0]) | ({24{slot[0]}} & s7_t3e[1]) | ({24{slot[1]}} & s7_t3e[2]);

  logic [10:0][27:0] sum_rows;
  logic [27:0]       total;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      sum_rows[2*i] = {28{weight[i][0]}} & 28'(signed'(s6_q_temp[i]));
      sum_rows[2*i+1] = {28{weight[i][1]}} & (28'(signed'(s6_q_temp[i])) << 1);
    end
    for (int i = 3; i < COUNT; i++) begin
      sum_rows[i+3] = weight[i][1] ? (28'(signed'(s6_q_temp[i])) << 1) : 28'(signed'(s6_q_temp[i]));
    end
    sum_rows[10] = 28'(signed'(t3e_pick)) << 1;
  end

  lane_sum #(
    .ROWS(11),
    .WIDTH(28)
  ) u_total (
    .rows  (sum_rows),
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
