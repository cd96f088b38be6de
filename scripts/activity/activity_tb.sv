`timescale 1ns/1ps
// Drives the workload case and then an idle window into the tile, and dumps its activity up to one mark.
module activity_tb;

  // PHASES, COMMANDS AND REGISTERS
  localparam int PHASE_DENSITY = 1;
  localparam int PHASE_FORCE = 3;
  localparam int PHASE_DONE = 5;

  localparam int OP_STEP_START = 1;
  localparam int OP_ATOM_PHASE = 2;
  localparam int OP_DRAIN = 3;

  localparam int ATOM_COMMAND_DELAY = 24;
  localparam int DRAIN_COMMAND_DELAY = 28;
  localparam real CORE_SKEW_NS = 0.15;
  localparam real FAB_SKEW_NS = 0.3;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CMIN = 16'h0010;
  localparam logic [15:0] ADDR_CRANGE = 16'h0014;
  localparam logic [15:0] ADDR_WEIGHT = 16'h0020;
  localparam logic [15:0] ADDR_RADIAL = 16'h1000;
  localparam logic [15:0] ADDR_EMBED = 16'h2000;

  localparam int MAX_PAIRS = 16384;
  localparam int MAX_TRIPS = 65536;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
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
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  meam_tile dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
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
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // CLOCKS
  initial begin
    #0.7;
    forever begin
      clk_fab = 1'b1;
      #1.0 clk_fab = 1'b0;
      #1.0;
    end
  end

  always begin
    #0.445 clk_core = 1'b1;
    #0.444 clk_core = 1'b0;
  end

  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // CASE FILES
  string folder = "tests/cases/workload/";
  logic [127:0] pairs [MAX_PAIRS];
  logic [127:0] trips [MAX_TRIPS];
  logic [255:0] radial [64];
  logic [63:0] embed [128];
  logic [31:0] config_words [11];
  logic [31:0] counts [6];
  int pair_count;
  int trip_count;
  int force_count;

  // STREAM PLAN
  // Each pair beat takes the triplets up to its last flag. The triplet mark of a
  // command is the number of triplets ahead of it, and its gate is the phase
  // that STATUS must show before the beats behind it are offered.
  int trip_mark [MAX_PAIRS];
  int gate_phase [MAX_PAIRS];
  int gate_step [MAX_PAIRS];

  function automatic bit is_command(logic [127:0] beat, int op);
    return beat[127:126] == 2'd1 && beat[3:0] == 4'(op);
  endfunction

  task automatic plan_stream();
    int trip = 0;
    int step = 0;
    for (int p = 0; p < pair_count; p++) begin
      trip_mark[p] = trip;
      gate_phase[p] = -1;
      gate_step[p] = 0;
      if (is_command(pairs[p], OP_STEP_START)) begin
        step = int'(pairs[p][11:8]);
        gate_phase[p] = PHASE_DENSITY;
        gate_step[p] = step;
      end else if (is_command(pairs[p], OP_ATOM_PHASE)) begin
        gate_phase[p] = PHASE_FORCE;
        gate_step[p] = step;
      end else if (is_command(pairs[p], OP_DRAIN)) begin
        gate_phase[p] = -1;
      end else if (pairs[p][127:126] != 2'd0) begin
        $fatal(1, "activity: pair beat %0d of %s is neither a pair nor a step command", p, folder);
      end else if (!pairs[p][88]) begin
        while (trip < trip_count && !trips[trip][32]) trip++;
        if (trip >= trip_count) $fatal(1, "activity: pair beat %0d waits for triplets that never come", p);
        trip++;
      end
    end
    if (trip != trip_count) $fatal(1, "activity: %0d triplet beats are left over", trip_count - trip);
  endtask

  // STREAM SOURCES
  // Beats up to pair_open and trip_open may be offered. Inputs change a little
  // after the clock edge, as in the testbench.
  int pair_open = 0;
  int trip_open = 0;
  int pair_next = 0;
  int trip_next = 0;
  longint pair_last_accept = 0;
  longint trip_last_accept = 0;
  longint progress_cycle = 0;

  function automatic bit pair_due(int p);
    int delay;
    longint base;
    if (is_command(pairs[p], OP_ATOM_PHASE)) delay = ATOM_COMMAND_DELAY;
    else if (is_command(pairs[p], OP_DRAIN)) delay = DRAIN_COMMAND_DELAY;
    else return 1'b1;
    if (trip_next < trip_mark[p]) return 1'b0;
    base = pair_last_accept > trip_last_accept ? pair_last_accept : trip_last_accept;
    return core_cycle + 1 >= base + delay;
  endfunction

  // Handshakes are sampled at the falling edge. At the rising edge the netlist's
  // flops on gated clocks may already have moved when the bench looks.
  bit pair_taking = 1'b0;
  bit trip_taking = 1'b0;
  bit force_taking = 1'b0;

  always @(negedge clk_core) begin
    pair_taking = pair_valid && pair_ready;
    trip_taking = trip_valid && trip_ready;
    force_taking = force_valid && force_ready;
  end

  always @(posedge clk_core) begin : pair_source
    bit accepted;
    accepted = pair_taking;
    pair_taking = 1'b0;
    if (accepted) begin
      pair_next++;
      pair_last_accept = core_cycle;
      progress_cycle = core_cycle;
    end
    #(CORE_SKEW_NS);
    if (!pair_valid || accepted) begin
      pair_valid = pair_next < pair_open && pair_due(pair_next);
      if (pair_valid) pair_data = pairs[pair_next];
    end
  end

  always @(posedge clk_core) begin : trip_source
    bit accepted;
    accepted = trip_taking;
    trip_taking = 1'b0;
    if (accepted) begin
      trip_next++;
      trip_last_accept = core_cycle;
      progress_cycle = core_cycle;
    end
    #(CORE_SKEW_NS);
    if (!trip_valid || accepted) begin
      trip_valid = trip_next < trip_open;
      if (trip_valid) trip_data = trips[trip_next];
    end
  end

  // FORCE SINK
  // Beats are only counted. The testbench compares their contents.
  int forces_taken = 0;
  longint force_last_accept = 0;

  always @(posedge clk_core) begin : force_sink
    if (force_taking) begin
      force_taking = 1'b0;
      forces_taken++;
      force_last_accept = core_cycle;
      progress_cycle = core_cycle;
    end
  end

  // AHB MASTER
  // One transfer at a time, with the address phase driven after a clk_fab edge.
  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waits = 0;
    @(posedge clk_fab);
    #(FAB_SKEW_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge clk_fab); while (!ahb_hreadyout);

    #(FAB_SKEW_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = wdata;
    do begin
      @(posedge clk_fab);
      waits++;
      if (waits > 200) $fatal(1, "activity: AHB transfer to %h not answered in 200 clk_fab cycles", address);
    end while (!ahb_hreadyout);
    if (ahb_hresp) $fatal(1, "activity: AHB %s of %h answered ERROR", write ? "write" : "read", address);
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  // STATUS polling
  task automatic wait_status(int phase, int step, int held, string what);
    logic [31:0] status;
    longint start = core_cycle;
    forever begin
      ahb_transfer(1'b0, ADDR_STATUS, '0, status);
      if ((phase < 0 || int'(status[4:2]) == phase) && (step < 0 || int'(status[11:8]) == step) && (held < 0 || int'(status[0]) == held)) return;
      if (core_cycle - start > 60000) $fatal(1, "activity: %s, STATUS still %h after 60000 clk_core cycles", what, status);
    end
  endtask

  // Opens the beats after command p, once STATUS shows the phase that it opens.
  task automatic open_after(int p);
    int next;
    next = p + 1;
    while (next < pair_count && pairs[next][127:126] == 2'd0) next++;
    if (next < pair_count) begin
      pair_open = next + 1;
      trip_open = trip_mark[next];
    end else begin
      pair_open = pair_count;
      trip_open = trip_count;
    end
  endtask

  // ACTIVITY MARKS
  // The dump always starts at time zero and the run ends at the mark named by +stop.
  // A window is the difference of two runs, because Verilator's SAIF counts from time
  // zero and has no $dumpoff.
  string stop = "";
  string dump_file = "";
  int idle_cycles = 4000;
  int idle_settle_cycles = 64;

  task automatic mark(string name);
    $display("MARK %s ns %0.3f core_cycle %0d", name, $realtime, core_cycle);
    if (stop == name) begin
      $dumpflush;
      $finish;
    end
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("stop=%s", stop));
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if (!(stop inside {"workload_start", "workload_end", "idle_start", "idle_end"})) $fatal(1, "activity: no mark named %s", stop);
    if (dump_file == "") $fatal(1, "activity: +dump=FILE names the activity file");
    $dumpfile(dump_file);
    $dumpvars(0, dut);

    $readmemh({folder, "counts.hex"}, counts);
    pair_count = int'(counts[0]);
    trip_count = int'(counts[1]);
    force_count = int'(counts[2]);
    if (pair_count == 0 || pair_count > MAX_PAIRS || trip_count > MAX_TRIPS || force_count == 0)
      $fatal(1, "activity: counts of %s out of range (%0d pairs, %0d triplets, %0d forces)", folder, pair_count, trip_count, force_count);
    if (counts[5] != 0) $fatal(1, "activity: %s discards beats, which this harness does not follow", folder);
    $readmemh({folder, "pairs.hex"}, pairs, 0, pair_count - 1);
    $readmemh({folder, "trips.hex"}, trips, 0, trip_count - 1);
    $readmemh({folder, "radial.hex"}, radial);
    $readmemh({folder, "embed.hex"}, embed);
    $readmemh({folder, "config.hex"}, config_words);
    if (!is_command(pairs[0], OP_STEP_START)) $fatal(1, "activity: %s does not open with a step start", folder);
    plan_stream();

    // power-on and loading
    repeat (16) @(posedge clk_core);
    #(CORE_SKEW_NS);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_fab);
    #(FAB_SKEW_NS);
    rst_fab_n = 1'b1;
    repeat (6) @(posedge clk_fab);

    ahb_write(ADDR_CTRL, 32'd1);
    pair_open = 1;
    wait_status(-1, -1, 1, "hold before the first step start");
    ahb_write(ADDR_CMIN, config_words[0]);
    ahb_write(ADDR_CRANGE, config_words[1]);
    for (int w = 0; w < 9; w++) ahb_write(ADDR_WEIGHT + 16'(4 * w), config_words[2 + w]);
    for (int n = 0; n < 64; n++) for (int w = 0; w < 8; w++) ahb_write(ADDR_RADIAL + 16'(32 * n + 4 * w), radial[n][32 * w +: 32]);
    for (int n = 0; n < 128; n++) for (int w = 0; w < 2; w++) ahb_write(ADDR_EMBED + 16'(8 * n + 4 * w), embed[n][32 * w +: 32]);

    // workload
    // A command that opens a pass gates the beats behind it, as in the testbench.
    // The beats after a drain queue at once.
    mark("workload_start");
    ahb_write(ADDR_CTRL, 32'd0);
    for (int p = 0; p < pair_count; p++) begin
      if (pairs[p][127:126] == 2'd0) continue;
      if (gate_phase[p] >= 0) begin
        wait (pair_next > p || core_cycle - progress_cycle > 60000);
        if (pair_next <= p) $fatal(1, "activity: command beat %0d not taken in 60000 clk_core cycles", p);
        wait_status(gate_phase[p], gate_step[p], -1, $sformatf("phase opened by beat %0d", p));
      end
      open_after(p);
    end
    pair_open = pair_count;
    trip_open = trip_count;
    wait ((pair_next == pair_count && trip_next == trip_count && forces_taken >= force_count) || core_cycle - progress_cycle > 60000);
    if (pair_next < pair_count || trip_next < trip_count || forces_taken < force_count)
      $fatal(1, "activity: the tile did not finish its steps: %0d of %0d pair beats, %0d of %0d triplets and %0d of %0d force beats taken",
             pair_next, pair_count, trip_next, trip_count, forces_taken, force_count);
    mark("workload_end");

    // idle
    wait_status(PHASE_DONE, -1, 0, "end of the workload");
    repeat (idle_settle_cycles) @(posedge clk_core);
    mark("idle_start");
    repeat (idle_cycles) @(posedge clk_core);
    mark("idle_end");
  end

endmodule
