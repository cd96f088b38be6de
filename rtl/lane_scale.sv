// Screening-factor multipliers of a density lane: result entries, density products, angular force B and the scaled force.
module lane_scale (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [17:0]           stage_valid,
  input  logic [1:0]            phase_next,
  input  logic [11:1]           coef_sel,
  input  logic                  prep_start,
  input  logic                  prep_pass,
  input  logic [575:0]          coef0,
  input  logic [575:0]          coef1,
  input  logic [1:0]            s9_entry,
  input  logic [1:0]            s13_entry,
  input  logic [1:0]            s17_entry,
  input  logic                  back_start_next,
  input  logic [23:0]           factor_head,
  input  logic [1:0]            head_entry_next,
  input  logic [4:1]            back_valid,
  input  logic [6:0]            back_home,
  input  logic [7:0]            back_nbr,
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
  input  logic                  flush,
  output logic [7:0][2:0][31:0] density_rows,  // rounded density products in carry-save form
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

  localparam int COUNT = 8;

  // Density words taken by multiplier j in the three back-end cycles, the first in the low field.
  function automatic logic [14:0] words(input int j);
    case (j)
      0: words = {5'd19, 5'd11, 5'd0};
      1: words = {5'd20, 5'd12, 5'd4};
      2: words = {5'd21, 5'd13, 5'd5};
      3: words = {5'd22, 5'd14, 5'd6};
      4: words = {5'd23, 5'd15, 5'd7};
      5: words = {5'd1, 5'd16, 5'd8};
      6: words = {5'd2, 5'd17, 5'd9};
      default: words = {5'd3, 5'd18, 5'd10};
    endcase
  endfunction

  logic                        force_pass;
  logic [COUNT-1:0][25:0]      booth_force;
  logic [COUNT-1:0]            load_force;
  logic [COUNT-1:0][62:0]      product_sum;
  logic [COUNT-1:0][62:0]      product_carry;
  logic [COUNT-1:0][62:0]      s10_s_sum;
  logic [COUNT-1:0][62:0]      s10_s_carry;
  logic [2:0][1:0][39:0]       b_next;
  logic [2:0][1:0][39:0]       b_acc;
  logic [1:0][39:0]            f_next;
  logic [39:0]                 back_fx;
  logic [39:0]                 back_fy;
  logic [39:0]                 back_fz;

  (* keep *) always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
  end

  // RESULT ENTRIES
  // An entry holds the 24 density words of a pair, word k at bits 24k+23:24k,
  // or in the force pass the vector V with x at bits 39:0, y at 79:40 and z at
  // 119:80. The words are written from the front end's registers at offsets
  // 12 to 15 and V from v_next at offsets 15 to 17.
  logic [575:0] entry [4];
  logic [23:0]  front_word [24];

  always_comb begin
    front_word[0] = s12_h0;
    for (int k = 0; k < 7; k++) begin
      front_word[4 + k] = s12_phi_q[k];
    end
    for (int k = 0; k < 4; k++) begin
      front_word[11 + k] = s12_phi[k];
      front_word[15 + k] = s13_phi[k];
      front_word[19 + k] = s14_phi[k];
    end
    front_word[23] = s15_phi[0];
    front_word[1] = s15_phi[1];
    front_word[2] = s15_phi[2];
    front_word[3] = s15_phi[3];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (~force_pass & stage_valid[12] & (s9_entry == e[1:0])) begin
        entry[e][24*0 +: 24] <= front_word[0];
        for (int k = 4; k < 15; k++) begin
          entry[e][24*k +: 24] <= front_word[k];
        end
      end
      if (~force_pass & stage_valid[13] & (s13_entry == e[1:0])) begin
        for (int k = 15; k < 19; k++) begin
          entry[e][24*k +: 24] <= front_word[k];
        end
      end
      if (~force_pass & stage_valid[14] & (s13_entry == e[1:0])) begin
        for (int k = 19; k < 23; k++) begin
          entry[e][24*k +: 24] <= front_word[k];
        end
      end
      if (~force_pass & stage_valid[15] & (s13_entry == e[1:0])) begin
        entry[e][24*23 +: 24] <= front_word[23];
        for (int k = 1; k < 4; k++) begin
          entry[e][24*k +: 24] <= front_word[k];
        end
      end
      if (force_pass & stage_valid[15] & (s13_entry == e[1:0])) begin
        entry[e][39:0] <= v_next;
      end
      if (force_pass & stage_valid[16] & (s13_entry == e[1:0])) begin
        entry[e][79:40] <= v_next;
      end
      if (force_pass & stage_valid[17] & (s17_entry == e[1:0])) begin
        entry[e][119:80] <= v_next;
      end
    end
  end

  // RECODED OPERANDS
  // Force loads of multipliers 2 to 5 happen at fixed offsets of one pair,
  // so at most one is due per cycle.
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

  // Multipliers 0, 1, 6 and 7 recode the factor in both passes, so they have
  // no operand of their own.
  assign booth_force[0] = '0;
  assign booth_force[1] = '0;
  assign booth_force[6] = '0;
  assign booth_force[7] = '0;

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

  assign load_force[0] = 1'b0;
  assign load_force[1] = 1'b0;
  assign load_force[2] = stage_valid[9] | stage_valid[10] | stage_valid[11];
  assign load_force[3] = load_force[2];
  assign load_force[4] = load_force[2];
  assign load_force[5] = stage_valid[6];
  assign load_force[6] = 1'b0;
  assign load_force[7] = 1'b0;

  // MULTIPLIERS
  for (genvar j = 0; j < COUNT; j++) begin : g_mul
    localparam logic [14:0] WORDS = words(j);
    localparam int WORD0 = int'(WORDS[4:0]);
    localparam int WORD1 = int'(WORDS[9:5]);
    localparam int WORD2 = int'(WORDS[14:10]);

    logic        force_copy;
    logic        back_load;                // X, the booth digits take the factor
    logic [3:0]  entry_pick;               // entry of the back-end pair, one-hot
    logic [2:0]  cycle_pick;               // X, X + 1 and X + 2
    logic [23:0] density_pick;
    logic [23:0] force_pick;
    logic [24:0] mcand;
    logic [12:0] one;
    logic [12:0] two;
    logic [12:0] negative;

    // Each multiplier keeps its own copies of the pass and of the back-end
    // selects, which are decided a cycle ahead, so that no select drives more
    // than one multiplier's operands.
    (* keep *) always_ff @(posedge clk) begin
      if (prep_start) begin
        force_copy <= prep_pass;
      end
      back_load <= back_start_next;
      cycle_pick <= {cycle_pick[1:0], back_start_next};
      if (back_start_next) begin
        entry_pick <= 4'b0001 << head_entry_next;
      end
    end

    // MULTIPLICAND FOR THE NEXT CYCLE
    always_comb begin
      density_pick = '0;
      for (int e = 0; e < 4; e++) begin
        density_pick = density_pick | ({24{entry_pick[e] & cycle_pick[0]}} & entry[e][24*WORD0 +: 24])
                                    | ({24{entry_pick[e] & cycle_pick[1]}} & entry[e][24*WORD1 +: 24])
                                    | ({24{entry_pick[e] & cycle_pick[2]}} & entry[e][24*WORD2 +: 24]);
      end
    end

    // Force pass: multipliers 0 and 1 scale the halves of x at X and of z at
    // X + 1, multipliers 6 and 7 the halves of y at X. Multipliers 2 to 4
    // form B of x, y and z from h2, h3 and h1 in slots 2, 3 and 0, and
    // multiplier 5 forms the P3 product of word 23 in slot 3.
    if ((j == 0) || (j == 1) || (j == 6) || (j == 7)) begin : g_vector
      localparam int FIRST = (j < 2) ? 0 : 40;
      localparam int HIGH = ((j == 0) || (j == 6)) ? 1 : 0;

      always_comb begin
        force_pick = '0;
        for (int e = 0; e < 4; e++) begin
          if (HIGH == 1) begin
            force_pick = force_pick | ({24{entry_pick[e] & cycle_pick[0]}} & 24'(signed'(entry[e][FIRST + 20 +: 20])))
                                    | ({24{entry_pick[e] & cycle_pick[1]}} & 24'(signed'(entry[e][100 +: 20])));
          end else begin
            force_pick = force_pick | ({24{entry_pick[e] & cycle_pick[0]}} & {4'd0, entry[e][FIRST +: 20]})
                                    | ({24{entry_pick[e] & cycle_pick[1]}} & {4'd0, entry[e][80 +: 20]});
          end
        end
      end
    end else begin : g_front
      logic [3:0] slot;
      logic [3:0] slot_next;

      (* keep *) always_ff @(posedge clk) begin
        slot <= 4'b0001 << phase_next;
      end

      assign slot_next = {slot[2:0], slot[3]};

      if (j < 5) begin : g_b
        assign force_pick = ({24{slot_next[2]}} & h_next)
                          | ({24{slot_next[3]}} & s9_h3)
                          | ({24{slot_next[0]}} & s11_h1);
      end else begin : g_word23
        assign force_pick = {24{slot_next[3]}} & 24'(signed'(t3z_next));
      end
    end

    always_ff @(posedge clk) begin
      if (force_copy) begin
        mcand <= 25'(signed'(force_pick));
      end else begin
        mcand <= 25'(signed'(density_pick));
      end
    end

    logic [25:0] booth_next;
    logic        booth_load;
    logic [12:0] one_next;
    logic [12:0] two_next;
    logic [12:0] negative_next;

    if ((j == 0) || (j == 1) || (j == 6) || (j == 7)) begin : g_factor
      assign booth_next = {2'b00, factor_head};
      assign booth_load = back_load;
    end else begin : g_operand
      assign booth_next = force_copy ? booth_force[j] : {2'b00, factor_head};
      assign booth_load = force_copy ? load_force[j] : back_load;
    end

    lane_recode #(
      .BOOTH(26)
    ) u_recode (
      .multiplier (booth_next),
      .one        (one_next),
      .two        (two_next),
      .negative   (negative_next)
    );

    // Several multipliers recode the same factor; keep stops synthesis from
    // merging their digit registers.
    (* keep *) always_ff @(posedge clk) begin
      if (booth_load) begin
        one <= one_next;
        two <= two_next;
        negative <= negative_next;
      end
    end

    // Density products round at bit 23. In the force pass the half goes to
    // bit 20 for B and bit 15 for word 23, and the high halves of V take none
    // because their products are weighted by 2^20.
    localparam int ALTERNATE = (j == 5) ? 15 : (((j >= 2) && (j <= 4)) ? 20 : 0);
    logic alternate;

    assign alternate = force_copy & (j != 1) & (j != 7);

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
  // Multipliers 0 and 1 give x and then z, multipliers 6 and 7 give y.
  for (genvar u = 0; u < 2; u++) begin : g_f
    localparam int HIGH = (u == 0) ? 0 : 6;

    logic [62:0] f_row_sum;
    logic [62:0] f_row_carry;
    logic        f_carry_in;
    logic        f_tie;

    lane_compress #(
      .ROWS(4),
      .WIDTH(63)
    ) u_f_rows (
      .rows  ({s10_s_sum[HIGH] << 20, s10_s_carry[HIGH] << 20, s10_s_sum[HIGH + 1], s10_s_carry[HIGH + 1]}),
      .sum   (f_row_sum),
      .carry (f_row_carry)
    );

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
      .value    (f_next[u])
    );
  end

  always_ff @(posedge clk) begin
    if (back_valid[2]) begin
      back_fx <= f_next[0];
      back_fy <= f_next[1];
    end
    if (back_valid[3]) begin
      back_fz <= f_next[0];
    end
  end

  // PAIR FIELDS AFTER X
  logic [6:0] x2_home;
  logic [7:0] x2_nbr;
  logic [6:0] x4_home;

  always_ff @(posedge clk) begin
    if (back_valid[1]) begin
      x2_home <= back_home;
      x2_nbr <= back_nbr;
    end
    if (back_valid[3]) begin
      x4_home <= x2_home;
      frc_nbr <= x2_nbr;
    end
  end

  // FORCE OUTPUT
  assign frc_valid = force_pass & back_valid[4];
  assign frc_data = {back_fz, back_fy, back_fx};

  // HOME SUM
  // The atoms are compared one cycle ahead; both candidate sums are formed and
  // the comparison picks one.
  logic         home_open;
  logic [6:0]   home_atom;
  logic [119:0] home_acc;
  logic [2:0]   home_same;                   // one copy per component

  for (genvar c = 0; c < 3; c++) begin : g_same
    (* keep *) always_ff @(posedge clk) begin
      home_same[c] <= home_open & (home_atom == x2_home);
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
      home_atom <= x4_home;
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
