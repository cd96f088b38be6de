`timescale 1ns/1ps
module small_tile_tb;

  reg clk_core = 0;
  reg run = 0;
  reg scan_en = 0;
  reg [3:0] din = 0;
  wire [3:0] dout;
  reg [1023:0] vcd;

  small_tile dut (.clk_core(clk_core), .run(run), .scan_en(scan_en), .din(din), .dout(dout));

  always #0.4445 clk_core = !clk_core;

  // Workload toggles the inputs with the gate open, idle holds both still.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd)) begin
      $fatal(1, "no +vcd=FILE");
    end
    $dumpfile(vcd);
    $dumpvars(0, dut);
    run = $test$plusargs("workload");
    repeat (200) begin
      @(negedge clk_core);
      if (run) begin
        din = $random;
      end
    end
    $finish;
  end

endmodule
