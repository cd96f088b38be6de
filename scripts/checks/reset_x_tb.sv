`timescale 1ns/1ps
module reset_x_tb;

  localparam int CORE_CYCLES = 400;

  logic clk_core = 0;
  logic clk_fab = 0;
  logic rst_core_n = 0;
  logic rst_fab_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [3:0] scan_in = 0;
  logic [3:0] scan_out;
  logic pair_valid = 0;
  logic pair_ready;
  logic [127:0] pair_data = 0;
  logic trip_valid = 0;
  logic trip_ready;
  logic [127:0] trip_data = 0;
  logic force_valid;
  logic force_ready = 1;
  logic [127:0] force_data;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 2;
  logic [31:0] ahb_hwdata = 0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  meam_tile dut (.*);

  // The tile is the only slave on the bus.
  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  always #0.4445 clk_core = !clk_core;

  initial begin
    #0.3;
    forever #1.0 clk_fab = !clk_fab;
  end

  // RESETS AT THEIR MINIMUM LENGTHS
  logic checking = 0;

  initial begin
    repeat (8) @(posedge clk_core);
    #0.2 rst_core_n = 1;
  end

  initial begin
    repeat (4) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1;
  end

  initial begin
    wait (rst_core_n && rst_fab_n);
    checking = 1;
  end

  // UNKNOWN COUNTS
  int samples [8];
  int unknown [8];
  real first [8];
  string names [8] = '{"pair_ready", "trip_ready", "force_valid", "force_data", "scan_out",
                       "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"};

  task automatic sample(input int index, input logic known);
    samples[index] = samples[index] + 1;
    if (!known) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index] = unknown[index] + 1;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample(0, (^pair_ready) !== 1'bx);
      sample(1, (^trip_ready) !== 1'bx);
      sample(2, (^force_valid) !== 1'bx);
      if (force_valid === 1'b1) begin
        sample(3, (^force_data) !== 1'bx);
      end
      sample(4, (^scan_out) !== 1'bx);
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      sample(5, (^ahb_hreadyout) !== 1'bx);
      sample(6, (^ahb_hresp) !== 1'bx);
    end
  end

  // AHB READS
  // HRDATA is judged where it counts, in the last cycle of an OKAY read.
  task automatic ahb_read(input logic [15:0] address);
    int wait_cycles;
    @(negedge clk_fab);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge clk_fab);
    @(negedge clk_fab);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    wait_cycles = 0;
    while (ahb_hreadyout !== 1'b1 && wait_cycles < 100) begin
      @(negedge clk_fab);
      wait_cycles = wait_cycles + 1;
    end
    if (ahb_hreadyout !== 1'b1) begin
      sample(7, 1'b0);
    end else if (ahb_hresp === 1'b0) begin
      sample(7, (^ahb_hrdata) !== 1'bx);
    end
  endtask

  initial begin
    wait (checking);
    repeat (20) @(posedge clk_fab);
    ahb_read(16'h0004);
    ahb_read(16'h0000);
    ahb_read(16'h0080);
    ahb_read(16'h0090);
  end

  // TABLE
  initial begin
    int total;
    wait (checking);
    repeat (CORE_CYCLES) @(posedge clk_core);
    $display("%-14s %8s %8s %14s", "output", "samples", "unknown", "first_ns");
    total = 0;
    for (int index = 0; index < 8; index++) begin
      if (unknown[index] > 0) begin
        $display("%-14s %8d %8d %14.3f", names[index], samples[index], unknown[index], first[index]);
      end else begin
        $display("%-14s %8d %8d %14s", names[index], samples[index], unknown[index], "-");
      end
      total = total + unknown[index];
    end
    if (samples[7] == 0) begin
      $display("reset_x: no AHB read completed with OKAY (MISS)");
    end else if (total > 0) begin
      $display("reset_x: %0d unknown samples after both resets (MISS)", total);
    end else begin
      $display("reset_x: no unknown control output in %0d clk_core cycles after both resets (ok)", CORE_CYCLES);
    end
    $finish;
  end

endmodule
