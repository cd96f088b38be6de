// A held register loaded under the raw reset pin, which the pin check must reject.
module held_enable (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] value,
  output logic       request,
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
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= start && rst_n;
    end
    if (start && rst_n) begin
      held <= value;
    end
  end

endmodule
