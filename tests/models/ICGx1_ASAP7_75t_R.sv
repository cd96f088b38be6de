// Simulation model of the kit's integrated clock gate cell.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Transparent while CLK is low, so GCLK never glitches.
  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
