// East output stage for force beats.
module force_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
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

endmodule
