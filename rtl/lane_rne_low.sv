// Carry and tie of the low bits that a round-half-even drops from a carry-save value.
module lane_rne_low #(
  parameter int SHIFT = 15
) (
  input  logic [SHIFT-1:0] sum,
  input  logic [SHIFT-1:0] carry,
  output logic             carry_out,
  output logic             tie        // the dropped bits are exactly zero
);

  logic [SHIFT:0]   low;
  logic [SHIFT-1:0] zero_check;

  assign low = {1'b0, sum} + {1'b0, carry};
  assign carry_out = low[SHIFT];

  // The low bits of a two-row sum are zero exactly when every bit pair
  // differs where the pair below holds a one; no carry chain is needed.
  assign zero_check = (sum ^ carry) ^ {(sum[SHIFT-2:0] | carry[SHIFT-2:0]), 1'b0};
  assign tie = ~|zero_check;

endmodule
