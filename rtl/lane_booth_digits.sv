// Radix-4 Booth partial products of recoded digits, reduced to carry-save form.
module lane_booth_digits #(
  parameter int MCAND = 24,           // multiplicand width, signed
  parameter int BOOTH = 16,           // recoded operand width, signed and even
  parameter int WIDTH = 40,           // result modulo 2^WIDTH
  parameter int ROUND = 0,            // adds half of bit ROUND for a later rounding, 0 for none
  parameter int ALTERNATE = 0,        // rounding bit used while alternate is set, 0 for none
  parameter int COPIES = 1,           // multiplicand copies, each serving an equal run of digits
  parameter int SELECT_COPIES = 1     // digit select copies, each serving an equal run of row bits
) (
  input  logic                                  alternate,
  input  logic [COPIES-1:0][MCAND-1:0]          mcand,
  input  logic [SELECT_COPIES-1:0][BOOTH/2-1:0] one,          // digit selects from lane_recode
  input  logic [SELECT_COPIES-1:0][BOOTH/2-1:0] two,
  input  logic [SELECT_COPIES-1:0][BOOTH/2-1:0] negative,
  output logic [WIDTH-1:0]                      sum,
  output logic [WIDTH-1:0]                      carry
);

  localparam int DIGITS = BOOTH / 2;
  localparam int ROWS = DIGITS + 1;

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           fixup;

  // PARTIAL PRODUCT ROWS
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    localparam int COPY = digit * COPIES / DIGITS;

    logic [MCAND:0]  extended;
    logic [MCAND:0]  magnitude;
    logic [MCAND:0]  bits;
    logic [WIDTH-1:0] row;

    assign extended = {mcand[COPY][MCAND-1], mcand[COPY]};

    // No one-bit wire may alias a multiplicand bit, or synthesis names the
    // multiplicand flop after it.
    for (genvar position = 0; position <= MCAND; position++) begin : g_bit
      localparam int SELECT = position * SELECT_COPIES / (MCAND + 1);

      if (position > 0) begin : g_upper
        assign magnitude[position] = (one[SELECT][digit] & extended[position])
                                   | (two[SELECT][digit] & extended[position-1]);
      end else begin : g_lowest
        assign magnitude[position] = one[SELECT][digit] & extended[position];
      end

      assign bits[position] = magnitude[position] ^ negative[SELECT][digit];
    end

    // The sign bit is inverted here and its weight subtracted in the fixup row,
    // so no row needs sign extension.
    assign row = WIDTH'({~bits[MCAND], bits[MCAND-1:0]}) << (2 * digit);

    if (digit > 0) begin : g_shifted
      assign rows[digit] = row | (WIDTH'(negative[0][digit-1]) << (2 * digit - 2));
    end else begin : g_first
      assign rows[digit] = row;
    end
  end

  // FIXUP ROW
  function automatic logic [WIDTH-1:0] sign_weights();
    logic [WIDTH-1:0] weights;
    weights = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      weights = weights - (WIDTH'(1) << (MCAND + 2 * digit));
    end
    return weights;
  endfunction

  localparam logic [WIDTH-1:0] SIGNS = sign_weights();
  localparam logic [WIDTH-1:0] ROUND_HALF = (ROUND > 0) ? WIDTH'(1) << (ROUND - 1) : '0;
  localparam logic [WIDTH-1:0] ALTERNATE_HALF = (ALTERNATE > 0) ? WIDTH'(1) << (ALTERNATE - 1) : '0;

  assign fixup = SIGNS + (alternate ? ALTERNATE_HALF : ROUND_HALF) + (WIDTH'(negative[0][DIGITS-1]) << (BOOTH - 2));

  assign rows[DIGITS] = fixup;

  lane_compress #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
