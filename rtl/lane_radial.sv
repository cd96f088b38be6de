// Radial-table interpolation of a density lane, one channel per slot.
module lane_radial (
  input  logic         clk,
  input  logic [17:0]  stage_valid,
  input  logic [1:0]   phase_next,
  input  logic         s4_in_range,
  input  logic [15:0]  s4_fr,
  input  logic [255:0] tbl_rdata,
  output logic [255:0] s7_row,
  output logic [23:0]  s9_h3,
  output logic [23:0]  s11_h1,
  output logic [23:0]  s12_h0,
  output logic [23:0]  h_next         // channel of the cycle, saturated
);

  logic [3:0]  slot;
  logic [8:0]  one_next;
  logic [8:0]  two_next;
  logic [8:0]  negative_next;
  logic [8:0]  one;
  logic [8:0]  two;
  logic [8:0]  negative;
  logic [7:0]  in_range;
  logic [255:0] row_next;
  logic [3:0]  slot_next;
  logic [3:0]  pick_table;
  logic [31:0] slope_now;
  logic [31:0] slope_later;
  logic [31:0] mcand;
  logic [48:0] product_sum;
  logic [48:0] product_carry;
  logic [48:0] s7_i_sum;
  logic [48:0] s7_i_carry;
  logic [31:0] s7_i_top;
  logic [2:0][32:0] rounded_rows;
  logic [31:0] value;
  logic [32:0] total;
  logic [32:0] s8_i_total;

  (* keep *) always_ff @(posedge clk) begin
    slot <= 4'b0001 << phase_next;
  end

  assign slot_next = {slot[2:0], slot[3]};

  // OPERANDS
  // A pair outside the table reads as a zero row. The row is read two cycles
  // after the range is known, and each half channel has its own copy of the flag.
  // The fraction of such a pair is cleared as well, so every product is zero
  // and the first slope can enter the multiplier straight from the macro
  // register without the flag.
  logic [15:0] fraction;

  assign fraction = s4_in_range ? s4_fr : 16'd0;

  lane_recode #(
    .BOOTH(18)
  ) u_recode (
    .multiplier ({2'b00, fraction}),
    .one        (one_next),
    .two        (two_next),
    .negative   (negative_next)
  );

  for (genvar half = 0; half < 8; half++) begin : g_half
    (* keep *) always_ff @(posedge clk) begin
      in_range[half] <= s4_in_range;
    end

    assign row_next[32*half +: 32] = in_range[half] ? tbl_rdata[32*half +: 32] : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      one <= one_next;
      two <= two_next;
      negative <= negative_next;
    end
    if (stage_valid[6]) begin
      s7_row <= row_next;
    end
  end

  // Channels go in the order 3, 2, 1, 0. The first slope comes straight from
  // the table, the others are loaded a cycle ahead.
  assign slope_now = tbl_rdata[64*3+32 +: 32];

  always_ff @(posedge clk) begin
    if (slot_next[3]) begin
      slope_later <= row_next[64*2+32 +: 32];
    end else if (slot_next[0]) begin
      slope_later <= s7_row[64*1+32 +: 32];
    end else begin
      slope_later <= s7_row[64*0+32 +: 32];
    end
  end

  // Each byte of the multiplexer has its own select copy.
  for (genvar part = 0; part < 4; part++) begin : g_part
    (* keep *) always_ff @(posedge clk) begin
      pick_table[part] <= (phase_next == 2'd2);
    end

    assign mcand[8*part +: 8] = pick_table[part] ? slope_now[8*part +: 8] : slope_later[8*part +: 8];
  end

  // MULTIPLIER
  // Digit 8 of the fraction is 0 or +1, so its row is the slope itself at
  // bit 16. It is registered apart and added in the rounding stage, which
  // leaves nine rows and one counter level fewer in the multiply cycle.
  lane_booth_digits #(
    .MCAND(32),
    .BOOTH(16),
    .WIDTH(49),
    .ROUND(16)
  ) u_booth (
    .alternate  (1'b0),
    .mcand      (mcand),
    .one        (one[7:0]),
    .two        (two[7:0]),
    .negative   (negative[7:0]),
    .sum        (product_sum),
    .carry      (product_carry)
  );

  always_ff @(posedge clk) begin
    s7_i_sum <= product_sum;
    s7_i_carry <= product_carry;
    s7_i_top <= {32{one[8]}} & mcand;
  end

  // ROUNDING STAGE
  logic carry_in;
  logic tie;

  lane_rne_low #(
    .SHIFT(16)
  ) u_low (
    .sum       (s7_i_sum[15:0]),
    .carry     (s7_i_carry[15:0]),
    .carry_out (carry_in),
    .tie       (tie)
  );

  // The top row has no bits below 16, so it joins the kept bits ahead of the rounding.
  logic [32:0] high_sum;
  logic [32:0] high_carry;

  lane_compress #(
    .ROWS(3),
    .WIDTH(33)
  ) u_top (
    .rows  ({33'(signed'(s7_i_top)), s7_i_sum[48:16], s7_i_carry[48:16]}),
    .sum   (high_sum),
    .carry (high_carry)
  );

  lane_round #(
    .OUT(33)
  ) u_round (
    .sum      (high_sum),
    .carry    (high_carry),
    .carry_in (carry_in),
    .tie      (tie),
    .rows     (rounded_rows)
  );

  // The value of the channel is loaded with its product.
  always_ff @(posedge clk) begin
    if (slot[2]) begin
      value <= row_next[64*3 +: 32];
    end else if (slot[3]) begin
      value <= s7_row[64*2 +: 32];
    end else if (slot[0]) begin
      value <= s7_row[64*1 +: 32];
    end else begin
      value <= s7_row[64*0 +: 32];
    end
  end

  lane_sum #(
    .ROWS(4),
    .WIDTH(33)
  ) u_total (
    .rows  ({33'(signed'(value)), rounded_rows}),
    .total (total)
  );

  // SATURATION STAGE
  always_ff @(posedge clk) begin
    s8_i_total <= total;
  end

  assign h_next = (signed'(s8_i_total) > 33'sd8388607) ? 24'h7FFFFF
                : (signed'(s8_i_total) < -33'sd8388608) ? 24'h800000
                : s8_i_total[23:0];

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      s9_h3 <= h_next;
    end
    if (stage_valid[10]) begin
      s11_h1 <= h_next;
    end
    if (stage_valid[11]) begin
      s12_h0 <= h_next;
    end
  end

endmodule
