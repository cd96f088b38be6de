`timescale 1ns/1ps

module radial_macro_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk) begin
    if (ce_in && tile_probe_pkg::judge_radial) begin
      if (tile_probe_pkg::host_radial) begin
        tile_probe_pkg::radial_host_enables++;
      end else begin
        $error("radial table macro enabled (write enable %b) with no lane read and no host transfer of the table", we_in);
      end
    end
  end

endmodule
