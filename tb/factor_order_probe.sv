`timescale 1ns/1ps

module factor_order_probe #(
  parameter int DEPTH = 4
) (
  input logic       clk,
  input logic       rst,
  input logic       force_pass,
  input logic       factor_here,
  input logic       pop,
  input logic [2:0] factor_count
);

  localparam int FORCE_HELD = 4;       // held factors, force pass
  localparam int DENSITY_HELD = 2;     // held factors, density pass

  bit reset_seen = 1'b0;
  int held_limit;
  string pass_name;

  initial tile_probe_pkg::order_probes++;

  // The count is judged only after a reset, because a random start state can
  // put any count in the order before the lane's reset arrives.
  always @(posedge clk) begin
    if (rst) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      held_limit = force_pass ? FORCE_HELD : DENSITY_HELD;
      pass_name = force_pass ? "force" : "density";

      // overflow
      if (factor_here && factor_count >= DEPTH && !pop)
        $error("factor pushed into a full factor order (%0d held) without a pop", factor_count);

      // derived bound
      if (factor_count > held_limit)
        $error("factor order holds %0d factors in the %s pass, more than %0d", factor_count, pass_name, held_limit);

      // totals
      if (factor_here) begin
        tile_probe_pkg::order_factors++;
        if (factor_count == DEPTH && pop) tile_probe_pkg::order_full_pushes++;
      end
      if (force_pass && factor_count > tile_probe_pkg::order_force_most)
        tile_probe_pkg::order_force_most = factor_count;
      if (!force_pass && factor_count > tile_probe_pkg::order_density_most)
        tile_probe_pkg::order_density_most = factor_count;
    end
  end

endmodule
