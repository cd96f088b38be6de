`timescale 1ns/1ps

module gate_probe (
  input logic GCLK
);

  always @(posedge GCLK) begin
    if (tile_probe_pkg::judge_gates) $error("root-gated clock edge while the tile is idle");
  end

endmodule
