// Active-high synchronous reset from an asynchronous active-low pin.
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic pin_sync;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (pin_sync)
  );

  // Scan test drives the reset straight from the pin.
  assign rst = test_mode ? !rst_n_pin : !pin_sync;

endmodule
