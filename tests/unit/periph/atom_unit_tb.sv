// Atom unit against the model's per-atom function.
`timescale 1ps / 1ps

module atom_unit_tb;

  localparam int ATOM_PHASE_CYCLES = 11138;
  localparam int CLOCK_HIGH = 444;
  localparam int CLOCK_LOW = 445;

  logic         clk = 1'b0;
  logic         rst;
  logic         start;
  logic         done;
  logic [143:0] weights;
  logic         au_req;
  logic         au_we;
  logic [7:0]   au_addr;
  logic [383:0] au_wdata;
  logic [383:0] au_rdata;
  logic         host_req;
  logic         host_write;
  logic [15:0]  host_addr;
  logic [31:0]  host_wdata;
  logic         host_ack;
  logic [31:0]  host_rdata;

  atom_unit dut (.*);

  always begin
    #CLOCK_LOW clk = 1'b1;
    #CLOCK_HIGH clk = 1'b0;
  end

  // CASE DATA
  logic [15:0]  weight_words [9];
  logic [63:0]  embedding [128];
  logic [3:0]   written_flags [128];
  logic [383:0] density [256];
  logic [383:0] expected_density [256];
  logic [63:0]  expected_derivative [256];

  // DENSITY BANK MODEL
  // Reads return the row two cycles after the request and noise in every
  // other cycle; atoms not written read as zero.
  logic [383:0] bank [256];
  logic         read_stage_valid;
  logic [383:0] read_stage;
  int           bank_reads;
  int           bank_writes;

  always @(posedge clk) begin
    read_stage_valid <= au_req && !au_we;
    read_stage <= written_flags[au_addr[7:1]] != 4'd0 ? bank[au_addr] : '0;
    if (read_stage_valid) begin
      au_rdata <= read_stage;
    end else begin
      au_rdata <= {12{$urandom()}};
    end
    if (au_req && au_we) begin
      bank[au_addr] <= au_wdata;
    end
    if (au_req && !au_we) begin
      bank_reads <= bank_reads + 1;
    end
    if (au_req && au_we) begin
      bank_writes <= bank_writes + 1;
    end
  end

  int cycle;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", message);
    end
  endtask

  // HOST PORT
  // Stimulus changes just after a falling edge and outputs are sampled there,
  // so nothing races the rising edge.
  task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    int wait_cycles;
    host_req = 1'b1;
    host_write = write;
    host_addr = address;
    host_wdata = data;
    @(negedge clk);
    host_req = 1'b0;
    wait_cycles = 0;
    while (!host_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 20) begin
        $fatal(1, "no host_ack for address %h", address);
      end
    end
    result = host_rdata;
    @(negedge clk);
    if (host_ack) begin
      fail($sformatf("host_ack longer than one cycle at %h", address));
    end
  endtask

  task automatic load_embedding();
    logic [31:0] unused;
    int order [256];
    for (int i = 0; i < 256; i++) begin
      order[i] = i;
    end
    order.shuffle();

    // Fill with noise first, so the second pass shows the read-modify-write.
    for (int i = 0; i < 256; i++) begin
      host_access(1'b1, 16'h2000 + 16'(4 * order[i]), $urandom(), unused);
    end
    order.shuffle();
    for (int i = 0; i < 256; i++) begin
      host_access(1'b1, 16'h2000 + 16'(4 * order[i]), embedding[order[i] / 2][32 * (order[i] % 2) +: 32], unused);
    end
  endtask

  task automatic check_embedding();
    logic [31:0] result;
    for (int i = 0; i < 256; i++) begin
      host_access(1'b0, 16'h2000 + 16'(4 * i), 32'd0, result);
      if (result != embedding[i / 2][32 * (i % 2) +: 32]) begin
        fail($sformatf("embedding row %0d word %0d: %h, expected %h", i / 2, i % 2, result, embedding[i / 2][32 * (i % 2) +: 32]));
      end
    end
  endtask

  task automatic check_results();
    logic [31:0] result;
    for (int row = 0; row < 256; row++) begin
      if (bank[row] !== expected_density[row]) begin
        for (int j = 0; j < 12; j++) begin
          if (bank[row][32 * j +: 32] !== expected_density[row][32 * j +: 32]) begin
            fail($sformatf("atom %0d word %0d: %h, expected %h", row / 2, 8 * (j / 4) + 4 * (row % 2) + j % 4,
                           bank[row][32 * j +: 32], expected_density[row][32 * j +: 32]));
          end
        end
      end
    end
    for (int i = 0; i < 512; i++) begin
      host_access(1'b0, 16'h3000 + 16'(4 * i), 32'd0, result);
      if (result != expected_derivative[i / 2][32 * (i % 2) +: 32]) begin
        fail($sformatf("derivative address %0d word %0d: %h, expected %h", i / 2, i % 2, result,
                       expected_derivative[i / 2][32 * (i % 2) +: 32]));
      end
    end
  endtask

  task automatic run_phase();
    int start_cycle;
    bank_reads = 0;
    bank_writes = 0;
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    while (!done) begin
      @(negedge clk);
      if (cycle - start_cycle > ATOM_PHASE_CYCLES + 10) begin
        $fatal(1, "no done");
      end
    end
    if (cycle - start_cycle != ATOM_PHASE_CYCLES) begin
      fail($sformatf("done %0d cycles after start, expected %0d", cycle - start_cycle, ATOM_PHASE_CYCLES));
    end
    @(negedge clk);
    if (done) begin
      fail("done longer than one cycle");
    end
    if (bank_reads != 6 * 128 || bank_writes != 2 * 128) begin
      fail($sformatf("%0d bank reads and %0d writes, expected 768 and 256", bank_reads, bank_writes));
    end
  endtask

  // Core reset in the middle of the phase, then a full phase from a fresh density pass.
  task automatic reset_midway(input int delay);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (delay) @(negedge clk);
    rst = 1'b1;
    repeat (8) begin
      @(negedge clk);
      if (done) begin
        fail("done during reset");
      end
    end
    rst = 1'b0;
    repeat (200) begin
      @(negedge clk);
      if (au_req || done || dut.embedding_ce || dut.derivative_ce) begin
        fail("activity after reset without start");
      end
    end
  endtask

  // TEST
  initial begin
    string directory;
    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "no +case=directory");
    end
    $readmemh({directory, "/weights.hex"}, weight_words);
    $readmemh({directory, "/embedding.hex"}, embedding);
    $readmemh({directory, "/written.hex"}, written_flags);
    $readmemh({directory, "/density.hex"}, density);
    $readmemh({directory, "/expected_density.hex"}, expected_density);
    $readmemh({directory, "/expected_derivative.hex"}, expected_derivative);
    for (int w = 0; w < 9; w++) begin
      weights[16 * w +: 16] = weight_words[w];
    end
    bank = density;

    rst = 1'b1;
    start = 1'b0;
    host_req = 1'b0;
    host_write = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    load_embedding();
    check_embedding();
    run_phase();
    check_results();

    bank = density;
    reset_midway(1000 + int'($urandom_range(0, 9000)));
    bank = density;
    run_phase();
    check_results();
    check_embedding();

    if (errors != 0) begin
      $fatal(1, "atom_unit %s: %0d errors", directory, errors);
    end
    $display("PASS atom_unit %s", directory);
    $finish;
  end

endmodule
