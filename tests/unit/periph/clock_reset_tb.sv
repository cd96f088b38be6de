// Clock gate, reset synchronizer and two-flop synchronizer.
`timescale 1ps / 1ps

module clock_reset_tb;

  logic       clk = 1'b0;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  logic       rst_n_pin = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst;
  logic [3:0] d = '0;
  logic [3:0] q;
  int         errors = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .test_mode (test_mode),
    .rst       (rst)
  );

  sync_2ff #(.WIDTH(4)) u_sync (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  always begin
    #500 clk = 1'b1;
    #500 clk = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // CLOCK GATE
  // The enable seen just before the rising edge lets that high phase through;
  // a change while clk is high must not reach gated_clk.
  int gated_edges = 0;
  int expected_edges = 0;
  logic glitch = 1'b0;
  time last_rise = 0;

  always @(posedge clk) begin
    last_rise = $time;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
    if ($time != last_rise) begin
      glitch = 1'b1;
    end
  end

  always @(negedge gated_clk) begin
    if (clk) begin
      glitch = 1'b1;
    end
  end

  task automatic gate_cycles(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      enable = $urandom_range(0, 1);
      test_enable = $urandom_range(0, 5) == 0;
      #200;
      enable = $urandom_range(0, 1);
      if (enable || test_enable) begin
        expected_edges++;
      end
      @(posedge clk);
      #100;
      enable = !enable;
      test_enable = 1'b0;
    end
  endtask

  // RESET SYNCHRONIZER
  task automatic reset_edges();
    int cycles;
    rst_n_pin = 1'b0;
    repeat (4) @(posedge clk);
    #300;
    rst_n_pin = 1'b1;
    cycles = 0;
    while (rst) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (cycles != 2) begin
      fail($sformatf("reset released %0d edges after the pin, expected 2", cycles));
    end
    #300;
    rst_n_pin = 1'b0;
    cycles = 0;
    while (!rst) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (cycles != 2) begin
      fail($sformatf("reset asserted %0d edges after the pin, expected 2", cycles));
    end
    rst_n_pin = 1'b1;
    repeat (3) @(posedge clk);

    // Scan test takes the reset straight from the pin.
    test_mode = 1'b1;
    #100;
    rst_n_pin = 1'b0;
    #1;
    if (!rst) begin
      fail("test_mode: reset does not follow the pin");
    end
    rst_n_pin = 1'b1;
    #1;
    if (rst) begin
      fail("test_mode: reset does not release with the pin");
    end
    test_mode = 1'b0;
  endtask

  // SYNCHRONIZER
  task automatic sync_latency();
    logic [3:0] history [3];
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      if (i > 2 && q !== history[1]) begin
        fail($sformatf("sync_2ff q %h, expected %h", q, history[1]));
      end
      history[2] = history[1];
      history[1] = history[0];
      d = 4'($urandom());
      history[0] = d;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    gate_cycles(2000);
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    if (gated_edges != expected_edges) begin
      fail($sformatf("clock gate passed %0d edges, expected %0d", gated_edges, expected_edges));
    end
    if (glitch) begin
      fail("gated clock changed away from a clk edge");
    end
    reset_edges();
    sync_latency();
    if (errors != 0) begin
      $fatal(1, "clock_reset: %0d errors", errors);
    end
    $display("PASS clock_reset, %0d gated edges", gated_edges);
    $finish;
  end

endmodule
