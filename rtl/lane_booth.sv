// Radix-4 Booth multiplier reduced to carry-save form.
module lane_booth #(
  parameter int MCAND = 24,           // multiplicand width, signed
  parameter int BOOTH = 16,           // recoded operand width, signed and even
  parameter int WIDTH = 40,           // result modulo 2^WIDTH
  parameter int ROUND = 0,            // adds half of bit ROUND for a later rounding, 0 for none
  parameter int ALTERNATE = 0         // rounding bit used while alternate is set, 0 for none
) (
  input  logic                    alternate,
  input  logic signed [MCAND-1:0] mcand,
  input  logic signed [BOOTH-1:0] multiplier,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  localparam int DIGITS = BOOTH / 2;
  localparam int ROWS = DIGITS + 1;

  logic [MCAND:0]             extended;
  logic [BOOTH:0]             recoded;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           fixup;

  assign extended = {mcand[MCAND-1], mcand};
  assign recoded = {multiplier, 1'b0};

  // PARTIAL PRODUCT ROWS
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic            one;
    logic            two;
    logic            negative;
    logic [MCAND:0]  magnitude;
    logic [MCAND:0]  bits;
    logic [WIDTH-1:0] row;

    assign one = recoded[2*digit+1] ^ recoded[2*digit];
    assign two = (recoded[2*digit+2] & ~recoded[2*digit+1] & ~recoded[2*digit])
               | (~recoded[2*digit+2] & recoded[2*digit+1] & recoded[2*digit]);
    assign negative = recoded[2*digit+2];
    assign magnitude = ({MCAND+1{one}} & extended) | ({MCAND+1{two}} & {extended[MCAND-1:0], 1'b0});
    assign bits = magnitude ^ {MCAND+1{negative}};

    // The sign bit is inverted here and its weight subtracted in the fixup row,
    // so no row needs sign extension.
    always_comb begin
      row = '0;
      row[MCAND:0] = {~bits[MCAND], bits[MCAND-1:0]};
      row = row << (2 * digit);
    end

    if (digit > 0) begin : g_shifted
      assign rows[digit] = row | (WIDTH'(g_digit[digit-1].negative) << (2 * digit - 2));
    end else begin : g_first
      assign rows[digit] = row;
    end
  end

  // FIXUP ROW
  always_comb begin
    fixup = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      fixup = fixup - (WIDTH'(1) << (MCAND + 2 * digit));
    end
    if (alternate) begin
      if (ALTERNATE > 0) begin
        fixup = fixup + (WIDTH'(1) << (ALTERNATE - 1));
      end
    end else if (ROUND > 0) begin
      fixup = fixup + (WIDTH'(1) << (ROUND - 1));
    end
    fixup = fixup + (WIDTH'(g_digit[DIGITS-1].negative) << (BOOTH - 2));
  end

  assign rows[DIGITS] = fixup;

  lane_compress #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
