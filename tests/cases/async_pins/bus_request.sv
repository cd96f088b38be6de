// A request flop and a held register's enable that sample one bus input in the same edge, which the bus check must reject.
module bus_request (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic [3:0] value,
  output logic       request,
  output logic       pending,
  output logic [3:0] held
);

  logic meta;
  logic sync;
  logic rst;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
  end

  assign rst = !rst_n && !sync;

  always_ff @(posedge clk) begin
    if (valid) begin
      held <= value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      request <= valid && rst_n;
      pending <= request && valid && rst_n;
    end
  end

endmodule
