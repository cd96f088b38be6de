// East output stage for force beats.
module force_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         taken,         // a beat left in the previous cycle
  output logic         force_valid,
  input  logic         force_ready,
  output logic [127:0] force_data
);

  stream_skid #(
    .WIDTH(128)
  ) u_buffer (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .out_valid(force_valid),
    .out_ready(force_ready),
    .out_data (force_data)
  );

  // TAKE FLAG
  // force_ready arrives late from the ring, so the control counts each take
  // one cycle later from this register next to the pin.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= force_valid & force_ready;
    end
  end

endmodule
