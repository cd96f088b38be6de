// Radix-4 Booth multiplier reduced to carry-save form.
module lane_booth #(
  parameter int MCAND = 24,           // multiplicand width, signed
  parameter int BOOTH = 16,           // recoded operand width, signed and even
  parameter int WIDTH = 40,           // result modulo 2^WIDTH
  parameter int ROUND = 0,            // adds half of bit ROUND for a later rounding, 0 for none
  parameter int ALTERNATE = 0,        // rounding bit used while alternate is set, 0 for none
  parameter int SELECT_COPIES = 1     // multiplier copies, each recoded for an equal run of row bits
) (
  input  logic                                alternate,
  input  logic signed [MCAND-1:0]             mcand,
  input  logic [SELECT_COPIES-1:0][BOOTH-1:0] multiplier,
  output logic [WIDTH-1:0]                    sum,
  output logic [WIDTH-1:0]                    carry
);

  logic [SELECT_COPIES-1:0][BOOTH/2-1:0] one;
  logic [SELECT_COPIES-1:0][BOOTH/2-1:0] two;
  logic [SELECT_COPIES-1:0][BOOTH/2-1:0] negative;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_copy
    lane_recode #(
      .BOOTH(BOOTH)
    ) u_recode (
      .multiplier (multiplier[copy]),
      .one        (one[copy]),
      .two        (two[copy]),
      .negative   (negative[copy])
    );
  end

  lane_booth_digits #(
    .MCAND(MCAND),
    .BOOTH(BOOTH),
    .WIDTH(WIDTH),
    .ROUND(ROUND),
    .ALTERNATE(ALTERNATE),
    .SELECT_COPIES(SELECT_COPIES)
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
