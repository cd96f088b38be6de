// Single-port SRAM wrappers against a reference memory.
`timescale 1ps / 1ps

module sram_tb #(
  parameter int WORDS = 256,
  parameter int WIDTH = 128
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int OPERATIONS = 20000;

  logic                    clk = 1'b0;
  logic                    ce = 1'b0;
  logic                    we = 1'b0;
  logic [ADDRESS_BITS-1:0] addr = '0;
  logic [WIDTH-1:0]        wdata = '0;
  logic [WIDTH-1:0]        rdata;

  if (WORDS == 64 && WIDTH == 256) begin : g_64x256
    sram_64x256 dut (.*);
  end else if (WORDS == 256 && WIDTH == 128) begin : g_256x128
    sram_256x128 dut (.*);
  end else if (WORDS == 128 && WIDTH == 64) begin : g_128x64
    sram_128x64 dut (.*);
  end else begin : g_256x64
    sram_256x64 dut (.*);
  end

  always begin
    #500 clk = 1'b1;
    #500 clk = 1'b0;
  end

  logic [WIDTH-1:0] model [WORDS];
  logic [WIDTH-1:0] expected [2];
  logic             expected_valid [2];
  logic [WIDTH-1:0] held;
  logic             read_seen;
  int               errors = 0;
  int               reads = 0;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] value;
    for (int i = 0; i < WIDTH; i += 32) begin
      value[i +: 32] = $urandom();
    end
    return value;
  endfunction

  // Stimulus changes after the falling edge and rdata is checked there: data
  // asked for in one cycle are seen two falling edges later, then hold.
  initial begin
    for (int a = 0; a < WORDS; a++) begin
      @(negedge clk);
      ce = 1'b1;
      we = 1'b1;
      addr = ADDRESS_BITS'(a);
      model[a] = random_word();
      wdata = model[a];
    end
    expected_valid = '{default: 1'b0};
    read_seen = 1'b0;

    for (int i = 0; i < OPERATIONS; i++) begin
      int choice;
      @(negedge clk);

      if (expected_valid[1]) begin
        held = expected[1];
        read_seen = 1'b1;
      end
      if (read_seen && rdata !== held) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR %0dx%0d: rdata %h, expected %h", WORDS, WIDTH, rdata, held);
        end
      end
      expected[1] = expected[0];
      expected_valid[1] = expected_valid[0];

      choice = int'($urandom_range(0, 9));
      addr = ADDRESS_BITS'($urandom());
      wdata = random_word();
      ce = choice < 7;
      we = choice < 3;
      expected_valid[0] = ce && !we;
      expected[0] = model[addr];
      if (ce && we) begin
        model[addr] = wdata;
      end
      if (ce && !we) begin
        reads++;
      end
    end
    if (errors != 0 || reads < OPERATIONS / 3) begin
      $fatal(1, "sram %0dx%0d: %0d errors in %0d reads", WORDS, WIDTH, errors, reads);
    end
    $display("PASS sram %0dx%0d, %0d reads", WORDS, WIDTH, reads);
    $finish;
  end

endmodule
