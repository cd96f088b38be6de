// Sum of several rows: carry-save reduction and one carry-propagate adder.
module lane_sum #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           total
);

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  lane_compress #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign total = sum + carry;

endmodule
