// Radial-table interpolation of a density lane, one channel per slot.
module lane_radial (
  input  logic         clk,
  input  logic [20:0]  stage_valid,
  input  logic [1:0]   phase_next,
  input  logic         s4_in_range,
  input  logic [15:0]  s4_fr,
  input  logic [255:0] tbl_rdata,
  output logic [255:0] s7_row,
  output logic [23:0]  s9_h3,
  output logic [23:0]  s10_h2,
  output logic [23:0]  s11_h1,
  output logic [23:0]  s12_h0
);

  logic [3:0]  slot;
  logic [17:0] fr_booth;
  logic [31:0] slope_now;
  logic [31:0] mcand;
  logic [48:0] product_sum;
  logic [48:0] product_carry;
  logic [48:0] s7_i_sum;
  logic [48:0] s7_i_carry;
  logic [2:0][32:0] rounded_rows;
  logic [31:0] value_word;
  logic [32:0] total;
  logic [32:0] s8_i_total;
  logic [23:0] h_next;

  always_ff @(posedge clk) begin
    slot <= 4'b0001 << phase_next;
  end

  // OPERANDS
  // A pair outside the table reads as a zero row.
  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      fr_booth <= {2'b00, s4_fr};
    end
    if (stage_valid[6]) begin
      s7_row <= s4_in_range ? tbl_rdata : 256'd0;
    end
  end

  // Channels go in the order 3, 2, 1, 0; the first one comes straight from the table.
  assign slope_now = s4_in_range ? tbl_rdata[64*3+32 +: 32] : 32'd0;

  assign mcand = ({32{slot[2]}} & slope_now)
               | ({32{slot[3]}} & s7_row[64*2+32 +: 32])
               | ({32{slot[0]}} & s7_row[64*1+32 +: 32])
               | ({32{slot[1]}} & s7_row[64*0+32 +: 32]);

  // MULTIPLIER
  lane_booth #(
    .MCAND(32),
    .BOOTH(18),
    .WIDTH(49),
    .ROUND(16)
  ) u_booth (
    .alternate  (1'b0),
    .mcand      (mcand),
    .multiplier (fr_booth),
    .sum        (product_sum),
    .carry      (product_carry)
  );

  always_ff @(posedge clk) begin
    s7_i_sum <= product_sum;
    s7_i_carry <= product_carry;
  end

  // ROUNDING STAGE
  lane_round #(
    .WIDTH(49),
    .SHIFT(16)
  ) u_round (
    .sum   (s7_i_sum),
    .carry (s7_i_carry),
    .rows  (rounded_rows)
  );

  assign value_word = ({32{slot[3]}} & s7_row[64*3 +: 32])
                    | ({32{slot[0]}} & s7_row[64*2 +: 32])
                    | ({32{slot[1]}} & s7_row[64*1 +: 32])
                    | ({32{slot[2]}} & s7_row[64*0 +: 32]);

  lane_sum #(
    .ROWS(4),
    .WIDTH(33)
  ) u_total (
    .rows  ({33'(signed'(value_word)), rounded_rows}),
    .total (total)
  );

  // SATURATION STAGE
  always_ff @(posedge clk) begin
    s8_i_total <= total;
  end

  always_comb begin
    if (signed'(s8_i_total) > 33'sd8388607) begin
      h_next = 24'h7FFFFF;
    end else if (signed'(s8_i_total) < -33'sd8388608) begin
      h_next = 24'h800000;
    end else begin
      h_next = s8_i_total[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      s9_h3 <= h_next;
    end
    if (stage_valid[9]) begin
      s10_h2 <= h_next;
    end
    if (stage_valid[10]) begin
      s11_h1 <= h_next;
    end
    if (stage_valid[11]) begin
      s12_h0 <= h_next;
    end
  end

endmodule
