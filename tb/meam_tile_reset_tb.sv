`timescale 1ns/1ps

module meam_tile_reset_tb;

  localparam real CORE_SKEW_NS = 0.15;
  localparam real FAB_SKEW_NS = 0.3;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_DROPPED = 2;
  localparam int RESP_HUNG = 3;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES = 4;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS_CLEAR = 16'h0008;
  localparam logic [15:0] ADDR_CMIN = 16'h0010;
  localparam logic [15:0] ADDR_RADIAL = 16'h1000;
  localparam logic [15:0] ADDR_EMBED = 16'h2000;
  localparam logic [15:0] ADDR_DERIV = 16'h3000;
  localparam logic [15:0] ADDR_DENSITY = 16'h4000;

  // Memory windows swept by a fabric reset
  localparam int WINDOW_RADIAL = 0;
  localparam int WINDOW_EMBED = 1;
  localparam int WINDOW_DERIV = 2;
  localparam int WINDOW_DENSITY = 3;
  localparam int WINDOWS = 4;
  localparam int WORDS_PER_WINDOW = 6;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = 4'd0;
  wire [3:0] scan_out;

  logic pair_valid = 1'b0;
  wire pair_ready;
  logic [127:0] pair_data = '0;
  logic trip_valid = 1'b0;
  wire trip_ready;
  logic [127:0] trip_data = '0;
  wire force_valid;
  logic force_ready = 1'b1;
  wire [127:0] force_data;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  meam_tile dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_data(pair_data),
    .trip_valid(trip_valid),
    .trip_ready(trip_ready),
    .trip_data(trip_data),
    .force_valid(force_valid),
    .force_ready(force_ready),
    .force_data(force_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // RUN SETTINGS
  string test_name = "windows";
  int seed = 1;
  real core_period_ns = 0.889;
  int core_high_ps = 444;
  int core_low_ps = 445;
  int fab_start_ps = 700;
  bit clocks_set = 1'b0;
  longint watchdog_cycles = 200000;

  // CYCLE COUNT AND WATCHDOG
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle >= watchdog_cycles) abort_run($sformatf("watchdog: run %s not finished after %0d clk_core cycles", test_name, watchdog_cycles));
  end

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // FAILURES AND END OF RUN
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) $display("FAIL core cycle %0d (%0.3f ns): %s", core_cycle, $realtime, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures in run %s", failures, test_name);
      $display("BENCH FAIL");
      $error("%0d failures in run %s", failures, test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_DROPPED: return "dropped";
      default: return "no response";
    endcase
  endfunction

  // RESET MONITORS
  // In scan test both resets come straight from their pins, so the two
  // synchronizer cycles drop out of the limits of functional mode.
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int fab_reset_edges = 0;
  bit check_ready_after_reset = 1'b0;

  function automatic int reset_edge_limit();
    return test_mode ? 3 : 5;
  endfunction

  // The dispatch takes its reset at the third edge, or at the first in scan
  // test, so no beat may move there.
  function automatic int ready_edge_limit();
    return test_mode ? 1 : 3;
  endfunction

  always @(posedge clk_core) begin : core_reset_monitor
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges >= ready_edge_limit() && (pair_ready || trip_ready))
        fail($sformatf("core reset, edge %0d: pair_ready %b trip_ready %b, expected both low", core_reset_edges, pair_ready, trip_ready));
      if (core_reset_edges >= reset_edge_limit() && force_valid)
        fail($sformatf("core reset, edge %0d: force_valid high", core_reset_edges));
    end else begin
      core_reset_edges = 0;
      if (core_release_edges <= 5) core_release_edges++;
      if (check_ready_after_reset && core_release_edges == reset_edge_limit() && !pair_ready)
        fail($sformatf("pair_ready low at clk_core edge %0d after the core reset", core_release_edges));
    end
  end

  bit ahb_error_first = 1'b0;

  always @(posedge clk_fab) begin : ahb_monitor
    if (!rst_fab_n) begin
      fab_reset_edges++;
      ahb_error_first = 1'b0;
      if (fab_reset_edges >= reset_edge_limit() && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("fabric reset, edge %0d: hreadyout %b hresp %b, expected 1 and 0", fab_reset_edges, ahb_hreadyout, ahb_hresp));
    end else begin
      fab_reset_edges = 0;
      if (ahb_hresp && ahb_hreadyout && !ahb_error_first) fail("ERROR response without its first cycle (hreadyout low)");
      if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) fail("ERROR response not completed in its second cycle");
      ahb_error_first = ahb_hresp && !ahb_hreadyout;
    end
  end

  // AHB MASTER
  // Every task below starts and ends FAB_SKEW_NS after a clk_fab edge. A
  // transfer is dropped at the first edge that finds rst_fab_n low, since the
  // master resets with the pin.
  typedef struct {
    int resp;
    logic [31:0] rdata;
    realtime taken_at;
  } ahb_result_t;

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output ahb_result_t result);
    int waits;
    result.resp = RESP_HUNG;
    result.rdata = '0;
    result.taken_at = -1.0;
    if (!rst_fab_n) begin
      result.resp = RESP_DROPPED;
      return;
    end

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    do begin
      @(posedge clk_fab);
      if (!rst_fab_n) begin
        #(FAB_SKEW_NS);
        bus_idle();
        result.resp = RESP_DROPPED;
        return;
      end
    end while (!ahb_hready);
    result.taken_at = $realtime;
    #(FAB_SKEW_NS);
    bus_idle();
    ahb_hwdata = wdata;

    // data phase
    waits = 0;
    do begin
      @(posedge clk_fab);
      if (!rst_fab_n) begin
        #(FAB_SKEW_NS);
        result.resp = RESP_DROPPED;
        return;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("AHB transfer to %h: hreadyout low for 100 clk_fab cycles", address));
        #(FAB_SKEW_NS);
        return;
      end
    end while (!ahb_hready);
    result.resp = ahb_hresp ? RESP_ERROR : RESP_OKAY;
    result.rdata = ahb_hrdata;
    #(FAB_SKEW_NS);
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(1'b1, address, data, result);
    if (result.resp != RESP_OKAY) fail($sformatf("write of %h to %h: %s", data, address, resp_name(result.resp)));
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(1'b0, address, '0, result);
    if (result.resp != RESP_OKAY) fail($sformatf("read of %h: %s", address, resp_name(result.resp)));
    data = result.rdata;
  endtask

  task automatic ahb_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data != expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic wait_held(string what);
    logic [31:0] status;
    for (int n = 0; n < 200; n++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[0]) return;
    end
    fail($sformatf("%s: STATUS.held not set, STATUS %h", what, status));
  endtask

  task automatic fab_align();
    @(posedge clk_fab);
    #(FAB_SKEW_NS);
  endtask

  // RESETS
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_SKEW_NS) rst_core_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        #(FAB_SKEW_NS) rst_fab_n = 1'b1;
      end
    join
    repeat (6) @(posedge clk_fab);
    #(FAB_SKEW_NS);
  endtask

  // A fabric reset of the minimum length after a delay, then a transfer whose
  // address phase is taken at the first clk_fab edge after the release.
  task automatic fab_reset_then_transfer(int delay, bit write, logic [15:0] address, logic [31:0] wdata, output ahb_result_t first, output realtime release_at);
    repeat (delay) @(posedge clk_fab);
    #(FAB_SKEW_NS);
    rst_fab_n = 1'b0;
    bus_idle();
    repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
    #(FAB_SKEW_NS);
    rst_fab_n = 1'b1;
    release_at = $realtime;
    ahb_transfer(write, address, wdata, first);
  endtask

  // KNOWN MEMORY WORDS
  logic [15:0] window_address[WINDOWS][WORDS_PER_WINDOW];
  logic [31:0] window_value[WINDOWS][WORDS_PER_WINDOW];

  function automatic logic [15:0] random_window_address(int window);
    case (window)
      WINDOW_RADIAL: return ADDR_RADIAL + 16'(32 * random_range(0, 63) + 4 * random_range(0, 7));
      WINDOW_EMBED: return ADDR_EMBED + 16'(8 * random_range(0, 127) + 4 * random_range(0, 1));
      WINDOW_DERIV: return ADDR_DERIV + 16'(8 * random_range(0, 255) + 4 * random_range(0, 1));
      default: return ADDR_DENSITY + 16'(16'h1000 * random_range(0, 2) + 16 * random_range(0, 255) + 4 * random_range(0, 3));
    endcase
  endfunction

  function automatic bit address_known(int window, logic [15:0] address, int count);
    for (int k = 0; k < count; k++) if (window_address[window][k] == address) return 1'b1;
    return 1'b0;
  endfunction

  // Tables are written with random words. The banks are read twice, so their
  // contents after power-on need not be known in advance.
  task automatic learn_windows();
    logic [15:0] address;
    logic [31:0] first;
    logic [31:0] second;
    for (int window = 0; window < WINDOWS; window++) begin
      for (int k = 0; k < WORDS_PER_WINDOW; k++) begin
        do address = random_window_address(window); while (address_known(window, address, k));
        window_address[window][k] = address;
        if (window == WINDOW_RADIAL || window == WINDOW_EMBED) begin
          window_value[window][k] = random_word();
          ahb_write(address, window_value[window][k]);
        end else begin
          ahb_read(address, first);
          ahb_read(address, second);
          if (first != second) fail($sformatf("bank word %h read %h, then %h", address, first, second));
          window_value[window][k] = second;
        end
      end
      for (int k = 0; k < WORDS_PER_WINDOW; k++) ahb_check(window_address[window][k], window_value[window][k], "known word");
    end
  endtask

  // Another known word of the window whose value differs from the swept one,
  // so that a late answer to the swept transfer shows as wrong data.
  function automatic int other_word(int window, int swept);
    int k;
    for (int n = 1; n < WORDS_PER_WINDOW; n++) begin
      k = (swept + n) % WORDS_PER_WINDOW;
      if (window_value[window][k] != window_value[window][swept]) return k;
    end
    return (swept + 1) % WORDS_PER_WINDOW;
  endfunction

  // One memory-window transfer with a fabric reset over each of its cycles.
  task automatic sweep_window(int window, bit write, int first_window, bit first_write);
    ahb_result_t swept;
    ahb_result_t first;
    realtime release_at;
    int index;
    int other;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] first_value;
    logic [31:0] data;
    string what;
    string kind;
    int completed;

    kind = "read";
    if (write) kind = "write";
    completed = 0;
    for (int delay = 0; delay < 15; delay++) begin
      index = random_range(0, WORDS_PER_WINDOW - 1);
      other = other_word(first_window, first_window == window ? index : random_range(0, WORDS_PER_WINDOW - 1));
      old_value = window_value[window][index];
      new_value = random_word();
      first_value = first_write ? random_word() : 32'd0;
      what = $sformatf("fabric reset %0d cycles into a %s of %h", delay, kind, window_address[window][index]);

      fork
        ahb_transfer(write, window_address[window][index], new_value, swept);
        fab_reset_then_transfer(delay, first_write, window_address[first_window][other], first_value, first, release_at);
      join

      // the swept transfer
      if (swept.resp == RESP_OKAY) completed++;
      if (swept.resp == RESP_ERROR || swept.resp == RESP_HUNG) begin
        fail($sformatf("%s: the transfer got %s", what, resp_name(swept.resp)));
      end else if (swept.resp == RESP_OKAY && !write && swept.rdata != old_value) begin
        fail($sformatf("%s: read %h, expected %h", what, swept.rdata, old_value));
      end

      // the transfer in the first cycle after the release
      if (first.resp != RESP_OKAY) begin
        fail($sformatf("%s: transfer after the release got %s", what, resp_name(first.resp)));
      end else if (first.taken_at - release_at > 2.0) begin
        fail($sformatf("%s: transfer after the release taken %0.3f ns after it, expected the first edge", what, first.taken_at - release_at));
      end else if (!first_write && first.rdata != window_value[first_window][other]) begin
        fail($sformatf("%s: read of %h after the release gave %h, expected %h", what, window_address[first_window][other], first.rdata, window_value[first_window][other]));
      end
      if (first_write) begin
        ahb_read(window_address[first_window][other], data);
        window_value[first_window][other] = data;
        if (data != first_value) fail($sformatf("%s: write of %h to %h after the release reads back %h", what, first_value, window_address[first_window][other], data));
      end

      // a write cut by the reset leaves the old word or the new one
      if (write) begin
        ahb_read(window_address[window][index], data);
        if (swept.resp == RESP_OKAY && data != new_value) fail($sformatf("%s: completed, then reads %h, expected %h", what, data, new_value));
        if (data != old_value && data != new_value) fail($sformatf("%s: reads %h, expected %h or %h", what, data, old_value, new_value));
        window_value[window][index] = data;
      end
      fab_align();
    end
    $display("window %0d %s swept: %0d of 15 completed before the reset", window, kind, completed);
  endtask

  // RUN: WINDOWS
  task automatic test_windows();
    power_on_reset();
    ahb_write(ADDR_CTRL, 32'd1);
    wait_held("hold after power-on");
    learn_windows();

    sweep_window(WINDOW_RADIAL, 1'b0, WINDOW_RADIAL, 1'b0);
    sweep_window(WINDOW_RADIAL, 1'b1, WINDOW_RADIAL, 1'b0);
    sweep_window(WINDOW_EMBED, 1'b0, WINDOW_EMBED, 1'b0);
    sweep_window(WINDOW_EMBED, 1'b1, WINDOW_DENSITY, 1'b0);
    sweep_window(WINDOW_DERIV, 1'b0, WINDOW_DERIV, 1'b0);
    sweep_window(WINDOW_DERIV, 1'b0, WINDOW_EMBED, 1'b1);
    sweep_window(WINDOW_DENSITY, 1'b0, WINDOW_DENSITY, 1'b0);
    sweep_window(WINDOW_DENSITY, 1'b0, WINDOW_RADIAL, 1'b1);

    ahb_check(ADDR_CTRL, 32'd1, "CTRL after the fabric resets");
    for (int window = 0; window < WINDOWS; window++)
      for (int k = 0; k < WORDS_PER_WINDOW; k++) ahb_check(window_address[window][k], window_value[window][k], "known word at the end");
  endtask

  // RUN: TEST MODE
  // Core resets of the minimum length over a CMIN read, judged by the clk_fab
  // edge that took the address phase, as in functional mode.
  task automatic core_reset_over_read(int delay, logic [31:0] value);
    ahb_result_t result;
    realtime fall_at;
    realtime rise_at;
    string what;
    what = $sformatf("test mode, core reset %0d clk_fab cycles into a CMIN read", delay);
    fork
      ahb_transfer(1'b0, ADDR_CMIN, '0, result);
      begin
        repeat (delay) @(posedge clk_fab);
        @(posedge clk_core);
        #(CORE_SKEW_NS);
        rst_core_n = 1'b0;
        fall_at = $realtime;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_SKEW_NS);
        rst_core_n = 1'b1;
        rise_at = $realtime;
      end
    join
    if (result.resp == RESP_DROPPED || result.resp == RESP_HUNG) begin
      fail($sformatf("%s: %s", what, resp_name(result.resp)));
    end else if (result.taken_at >= fall_at + 2 * core_period_ns && result.taken_at <= rise_at) begin
      if (result.resp != RESP_ERROR) fail($sformatf("%s: taken with the core in reset, got %s %h", what, resp_name(result.resp), result.rdata));
    end else if (result.taken_at < fall_at + 2 * core_period_ns) begin
      if (result.resp == RESP_OKAY && result.rdata != value) fail($sformatf("%s: taken before the reset, read %h OKAY, expected ERROR or %h", what, result.rdata, value));
    end else if (result.taken_at <= rise_at + 5 * 2.0) begin
      if (result.resp == RESP_OKAY && result.rdata != 32'd0) fail($sformatf("%s: taken just after the release, read %h OKAY, expected ERROR or 0", what, result.rdata));
    end else if (result.resp != RESP_OKAY || result.rdata != 32'd0) begin
      fail($sformatf("%s: taken after the release, got %s %h, expected OKAY 0", what, resp_name(result.resp), result.rdata));
    end
    while ($realtime < rise_at + 5 * 2.0 + 0.5) @(posedge clk_fab);
    #(FAB_SKEW_NS);
    ahb_check(ADDR_CMIN, 32'd0, {what, ", CMIN after the reset"});
    ahb_check(ADDR_CTRL, 32'd0, {what, ", CTRL after the reset"});
  endtask

  task automatic test_test_mode();
    ahb_result_t result;
    ahb_result_t first;
    realtime release_at;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] table_value;
    logic [15:0] address;

    test_mode = 1'b1;
    check_ready_after_reset = 1'b1;
    power_on_reset();

    // registers and tables work in test mode
    ahb_write(ADDR_CTRL, 32'd1);
    wait_held("test mode, hold after power-on");
    value = 32'(random_range(1, 4095));
    ahb_write(ADDR_CMIN, value);
    ahb_check(ADDR_CMIN, value, "test mode, CMIN");
    address = ADDR_RADIAL + 16'(32 * random_range(0, 63) + 4 * random_range(0, 7));
    table_value = random_word();
    ahb_write(address, table_value);
    ahb_check(address, table_value, "test mode, radial word");

    // a read during a core reset
    @(posedge clk_core);
    #(CORE_SKEW_NS);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_fab);
    #(FAB_SKEW_NS);
    ahb_transfer(1'b0, ADDR_CTRL, '0, result);
    if (result.resp != RESP_ERROR) fail($sformatf("test mode, CTRL read with the core in reset: %s %h, expected ERROR", resp_name(result.resp), result.rdata));
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(CORE_SKEW_NS);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_fab);
    #(FAB_SKEW_NS);
    ahb_read(ADDR_STATUS, status);
    if (status[4:0] != 5'b00010) fail($sformatf("test mode, STATUS after a core reset: %h, expected IDLE with abort", status));
    ahb_write(ADDR_STATUS_CLEAR, 32'd2);

    // core resets over every cycle of a read
    for (int delay = 0; delay < 8; delay++) begin
      ahb_write(ADDR_CTRL, 32'd1);
      wait_held("test mode, hold before a core reset");
      value = 32'(random_range(1, 4095));
      ahb_write(ADDR_CMIN, value);
      core_reset_over_read(delay, value);
    end
    ahb_write(ADDR_CTRL, 32'd1);
    wait_held("test mode, hold after the core resets");
    ahb_check(address, table_value, "test mode, radial word kept over core resets");

    // fabric resets over every cycle of a table read
    ahb_write(ADDR_CMIN, 32'h123);
    value = table_value;
    for (int delay = 0; delay < 8; delay++) begin
      fork
        ahb_transfer(1'b0, address, '0, result);
        fab_reset_then_transfer(delay, 1'b0, ADDR_CMIN, '0, first, release_at);
      join
      if (result.resp == RESP_OKAY && result.rdata != value) fail($sformatf("test mode, fabric reset %0d cycles into a read: read %h, expected %h", delay, result.rdata, value));
      if (result.resp == RESP_ERROR || result.resp == RESP_HUNG) fail($sformatf("test mode, fabric reset %0d cycles into a read: %s", delay, resp_name(result.resp)));
      if (first.resp != RESP_OKAY || first.rdata != 32'h123) fail($sformatf("test mode, read after a fabric reset %0d cycles into a read: %s %h, expected OKAY 00000123", delay, resp_name(first.resp), first.rdata));
      fab_align();
    end
  endtask

  // CLOCKS
  initial begin : clocks
    wait (clocks_set);
    fork
      forever begin
        #(core_low_ps / 1000.0) clk_core = 1'b1;
        #(core_high_ps / 1000.0) clk_core = 1'b0;
      end
      begin
        #(fab_start_ps / 1000.0);
        forever begin
          clk_fab = 1'b1;
          #1.0 clk_fab = 1'b0;
          #1.0;
        end
      end
    join
  end

  // MAIN
  initial begin : main
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    period_ps = int'(core_period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 64'd1;
    fab_start_ps = random_range(100, 1900);
    clocks_set = 1'b1;
    $display("run %s, seed %0d, clk_core %0d ps, clk_fab 2000 ps", test_name, seed, period_ps);

    case (test_name)
      "windows": test_windows();
      "test_mode": test_test_mode();
      default: abort_run($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
