// Round-half-even of a carry-save value whose half LSB was added upstream, as three rows.
module lane_round #(
  parameter int OUT = 25
) (
  input  logic [OUT-1:0]       sum,        // bits from the result LSB up
  input  logic [OUT-1:0]       carry,
  input  logic                 carry_in,   // from lane_rne_low
  input  logic                 tie,
  output logic [2:0][OUT-1:0]  rows        // the rounded value is their sum
);

  logic a;
  logic b;

  // Bit 0 of the result leaves the rows so that a tie can clear it.
  assign a = sum[0];
  assign b = carry[0];

  assign rows[0] = {sum[OUT-1:1], 1'b0};
  assign rows[1] = {carry[OUT-1:1], 1'b0};
  assign rows[2] = {{(OUT-2){1'b0}}, (a & b) | (a & carry_in) | (b & carry_in), (a ^ b ^ carry_in) & ~tie};

endmodule
