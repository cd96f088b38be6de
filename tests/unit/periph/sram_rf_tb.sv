// Two-port register file wrapper: masked writes, reads of the word being written.
`timescale 1ps / 1ps

module sram_rf_tb;

  localparam int OPERATIONS = 20000;

  logic        clk = 1'b0;
  logic        ren = 1'b0;
  logic [6:0]  raddr = '0;
  logic [63:0] rdata;
  logic        wen = 1'b0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;

  sram_rf_128x64 dut (.*);

  always begin
    #500 clk = 1'b1;
    #500 clk = 1'b0;
  end

  logic [63:0] model [128];
  logic [63:0] expected [2];
  logic        expected_valid [2];
  logic [63:0] held;
  logic        read_seen;
  int          errors = 0;
  int          collisions = 0;

  initial begin
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      wen = 1'b1;
      waddr = 7'(a);
      wmask = '1;
      model[a] = {$urandom(), $urandom()};
      wdata = model[a];
    end
    expected_valid = '{default: 1'b0};
    read_seen = 1'b0;

    for (int i = 0; i < OPERATIONS; i++) begin
      @(negedge clk);
      if (expected_valid[1]) begin
        held = expected[1];
        read_seen = 1'b1;
      end
      if (read_seen && rdata !== held) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR rdata %h, expected %h", rdata, held);
        end
      end
      expected[1] = expected[0];
      expected_valid[1] = expected_valid[0];

      // A narrow address range makes reads and writes of one word meet often.
      ren = $urandom_range(0, 1);
      wen = $urandom_range(0, 1);
      raddr = 7'($urandom_range(0, 7));
      waddr = $urandom_range(0, 3) == 0 ? raddr : 7'($urandom_range(0, 7));
      wdata = {$urandom(), $urandom()};
      wmask = {$urandom(), $urandom()};
      expected_valid[0] = ren;
      expected[0] = model[raddr];
      if (ren && wen && raddr == waddr) begin
        collisions++;
      end
      if (wen) begin
        model[waddr] = (model[waddr] & ~wmask) | (wdata & wmask);
      end
    end
    if (errors != 0 || collisions == 0) begin
      $fatal(1, "sram_rf_128x64: %0d errors, %0d same-word reads", errors, collisions);
    end
    $display("PASS sram_rf_128x64, %0d same-word reads", collisions);
    $finish;
  end

endmodule
