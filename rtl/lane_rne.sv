// Round-half-even of a carry-save value whose half LSB was added upstream, resolved.
module lane_rne #(
  parameter int OUT = 25
) (
  input  logic [OUT-1:0] sum,        // bits from the result LSB up
  input  logic [OUT-1:0] carry,
  input  logic           carry_in,   // from lane_rne_low
  input  logic           tie,
  output logic [OUT-1:0] value
);

  logic [OUT-1:0] total;

  assign total = sum + carry + OUT'(carry_in);
  assign value = {total[OUT-1:1], total[0] & ~tie};

endmodule
