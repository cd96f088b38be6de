// Radix-4 Booth partial products of recoded digits, reduced to carry-save form.
module lane_booth_digits #(
  parameter int MCAND = 24,           // multiplicand width, signed
  parameter int BOOTH = 16,           // recoded operand width, signed and even
  parameter int WIDTH = 40,           // result modulo 2^WIDTH
  parameter int ROUND = 0,            // adds half of bit ROUND for a later rounding, 0 for none
  parameter int ALTERNATE = 0         // rounding bit used while alternate is set, 0 for none
) (
  input  logic                    alternate,
  input  logic signed [MCAND-1:0] mcand,
  input  logic [BOOTH/2-1:0]      one,          // digit selects from lane_recode
  input  logic [BOOTH/2-1:0]      two,
  input  logic [BOOTH/2-1:0]      negative,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  localparam int DIGITS = BOOTH / 2;
  localparam int ROWS = DIGITS + 1;

  logic [MCAND:0]             extended;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           fixup;

  assign extended = {mcand[MCAND-1], mcand};

  // PARTIAL PRODUCT ROWS
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [MCAND:0]  magnitude;
    logic [MCAND:0]  bits;
    logic [WIDTH-1:0] row;

    assign magnitude = ({MCAND+1{one[digit]}} & extended) | ({MCAND+1{two[digit]}} & {extended[MCAND-1:0], 1'b0});
    assign bits = magnitude ^ {MCAND+1{negative[digit]}};

    // The sign bit is inverted here and its weight subtracted in the fixup row,
    // so no row needs sign extension.
    assign row = WIDTH'({~bits[MCAND], bits[MCAND-1:0]}) << (2 * digit);

    if (digit > 0) begin : g_shifted
      assign rows[digit] = row | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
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

  assign fixup = SIGNS + (alternate ? ALTERNATE_HALF : ROUND_HALF) + (WIDTH'(negative[DIGITS-1]) << (BOOTH - 2));

  assign rows[DIGITS] = fixup;

  lane_compress #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
