// Round-half-even of a carry-save value whose half LSB was added upstream.
module lane_round #(
  parameter int WIDTH = 40,
  parameter int SHIFT = 15
) (
  input  logic [WIDTH-1:0]                sum,
  input  logic [WIDTH-1:0]                carry,
  output logic [2:0][WIDTH-SHIFT-1:0]     rows     // the rounded value is their sum
);

  localparam int OUT = WIDTH - SHIFT;

  logic [SHIFT-1:0] low_sum;
  logic [SHIFT-1:0] low_carry;
  logic [SHIFT:0]   low;
  logic             carry_out;
  logic [SHIFT-1:0] zero_check;
  logic             tie;
  logic             a;
  logic             b;

  assign low_sum = sum[SHIFT-1:0];
  assign low_carry = carry[SHIFT-1:0];

  // LOW PART
  assign low = {1'b0, low_sum} + {1'b0, low_carry};
  assign carry_out = low[SHIFT];

  // The low bits of a two-row sum are zero exactly when every bit pair
  // differs where the pair below holds a one; no carry chain is needed.
  assign zero_check = (low_sum ^ low_carry) ^ {(low_sum[SHIFT-2:0] | low_carry[SHIFT-2:0]), 1'b0};
  assign tie = ~|zero_check;

  // HIGH PART
  // Bit 0 of the result leaves the rows so that a tie can clear it.
  assign a = sum[SHIFT];
  assign b = carry[SHIFT];

  assign rows[0] = {sum[WIDTH-1:SHIFT+1], 1'b0};
  assign rows[1] = {carry[WIDTH-1:SHIFT+1], 1'b0};
  assign rows[2] = {{(OUT-2){1'b0}}, (a & b) | (a & carry_out) | (b & carry_out), (a ^ b ^ carry_out) & ~tie};

endmodule
