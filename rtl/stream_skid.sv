// Two-entry valid/ready buffer with registered ready and valid.
module stream_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             in_take;
  logic             head_free;
  logic             spare_valid_next;

  assign in_take = in_valid & ready_q;
  assign head_free = ~head_valid | out_ready;

  always_comb begin
    spare_valid_next = spare_valid;
    if (head_free) begin
      spare_valid_next = spare_valid & in_take;
    end else if (in_take) begin
      spare_valid_next = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | in_take;
      end
      spare_valid <= spare_valid_next;
      ready_q <= ~spare_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        head_data <= spare_data;
      end else if (in_take) begin
        head_data <= in_data;
      end
    end
    if (in_take & (spare_valid | ~head_free)) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
