// A data register loaded in the edge that starts its request, which the bus check must reject.
module data_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [3:0]  value,
  output logic        request,
  output logic [3:0]  held
);

  logic meta;
  logic sync;
  logic rst;
  logic phase;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
  end

  assign rst = !rst_n && !sync;

  always_ff @(posedge clk) begin
    phase <= valid;
    if (phase) begin
      held <= value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= phase && rst_n;
    end
  end

endmodule
