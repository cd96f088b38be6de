// Radix-4 Booth recoding of a signed operand into digit selects.
module lane_recode #(
  parameter int BOOTH = 16            // operand width, signed and even
) (
  input  logic [BOOTH-1:0]   multiplier,
  output logic [BOOTH/2-1:0] one,        // digit is plus or minus one
  output logic [BOOTH/2-1:0] two,        // digit is plus or minus two
  output logic [BOOTH/2-1:0] negative
);

  logic [BOOTH:0] recoded;

  assign recoded = {multiplier, 1'b0};

  for (genvar digit = 0; digit < BOOTH / 2; digit++) begin : g_digit
    assign one[digit] = recoded[2*digit+1] ^ recoded[2*digit];
    assign two[digit] = (recoded[2*digit+2] & ~recoded[2*digit+1] & ~recoded[2*digit])
                      | (~recoded[2*digit+2] & recoded[2*digit+1] & recoded[2*digit]);
    assign negative[digit] = recoded[2*digit+2];
  end

endmodule
