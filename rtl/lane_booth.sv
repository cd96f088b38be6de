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

  logic [BOOTH/2-1:0] one;
  logic [BOOTH/2-1:0] two;
  logic [BOOTH/2-1:0] negative;

  lane_recode #(
    .BOOTH(BOOTH)
  ) u_recode (
    .multiplier (multiplier),
    .one        (one),
    .two        (two),
    .negative   (negative)
  );

  lane_booth_digits #(
    .MCAND(MCAND),
    .BOOTH(BOOTH),
    .WIDTH(WIDTH),
    .ROUND(ROUND),
    .ALTERNATE(ALTERNATE)
  ) u_digits (
    .alternate (alternate),
    .mcand     (mcand),
    .one       (one),
    .two       (two),
    .negative  (negative),
    .sum       (sum),
    .carry     (carry)
  );

endmodule
