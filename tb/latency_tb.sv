`timescale 1ns/1ps

module latency_tb;

  parameter int LANES = 2;

  // CONSTANTS
  localparam int PHASE_DENSITY = 1;
  localparam int PHASE_FORCE = 3;
  localparam int PHASE_DONE = 5;
  localparam int OP_STEP_START = 1;
  localparam int OP_ATOM_PHASE = 2;
  localparam int OP_DRAIN = 3;
  localparam real CORE_SKEW_NS = 0.15;
  localparam real FAB_SKEW_NS = 0.3;
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CMIN = 16'h0010;
  localparam logic [15:0] ADDR_CRANGE = 16'h0014;
  localparam logic [15:0] ADDR_WEIGHT = 16'h0020;
  localparam logic [15:0] ADDR_RADIAL = 16'h1000;
  localparam logic [15:0] ADDR_EMBED = 16'h2000;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  wire [3:0] scan_out;
  logic pair_valid = 1'b0;
  wire pair_ready;
  logic [127:0] pair_data = '0;
  logic trip_valid = 1'b0;
  wire trip_ready;
  logic [127:0] trip_data = '0;
  wire force_valid;
  wire [127:0] force_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  meam_tile #(.L(LANES)) dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_data(pair_data),
    .trip_valid(trip_valid),
    .trip_ready(trip_ready),
    .trip_data(trip_data),
    .force_valid(force_valid),
    .force_ready(1'b1),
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
  always begin
    #0.445 clk_core = 1'b1;
    #0.444 clk_core = 1'b0;
  end

  initial begin
    #0.7;
    forever begin
      clk_fab = 1'b1;
      #1.0 clk_fab = 1'b0;
      #1.0;
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // FAILURES
  int failures = 0;
  int density_limit = 24;
  int force_limit = 28;

  // Offer to take of a lone pair without triplets, from the specification.
  localparam int LONE_DENSITY = 1;
  localparam int LONE_FORCE = 5;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("FAIL core cycle %0d: %s", core_cycle, message);
  endfunction

  always @(posedge clk_core) begin
    if (core_cycle > 600000) begin
      $display("FAIL watchdog: latency test not finished after 600000 clk_core cycles");
      $display("LATENCY FAIL");
      $fatal(1, "watchdog");
    end
  end

  // CASE DATA
  logic [255:0] hex_lines[int];
  logic [127:0] work_pairs[$];
  logic [127:0] work_trips[$];
  logic [255:0] radial[$];
  logic [63:0] embed[$];
  logic [31:0] config_words[$];

  task automatic read_hex(string path, int expected_lines);
    hex_lines.delete();
    $readmemh(path, hex_lines);
    if (hex_lines.num() == 0 || (expected_lines > 0 && hex_lines.num() != expected_lines)) begin
      $display("FAIL %s: %0d values", path, hex_lines.num());
      $display("LATENCY FAIL");
      $fatal(1, "case file");
    end
  endtask

  // RECORDS
  // One record per pair of a pass, in stream order; pair k runs in lane k mod L.
  // A lane's probes come in the order its pairs are committed, and a pair
  // without triplets committed in the cycle of a last triplet follows it.
  typedef struct {
    string group;
    bit none;
    longint t_last;
    longint done;
  } record_t;

  record_t density_records[$];
  record_t force_records[$];
  int density_pulses[LANES];
  int force_pulses[LANES];
  int density_max = -1;
  int force_max = -1;
  int group_max[string];

  function automatic void note_latency(bit force_pass, int lane, ref record_t records[$], ref int pulses[LANES]);
    int k = -1;
    int latency;
    string key;
    pulses[lane]++;
    for (int j = lane; j < records.size(); j += LANES) begin
      if (records[j].t_last >= 0 && records[j].done < 0) begin
        if (k < 0 || records[j].t_last < records[k].t_last || (records[j].t_last == records[k].t_last && records[k].none && !records[j].none)) begin
          k = j;
        end
      end
    end
    if (k < 0) begin
      fail($sformatf("%s probe of lane %0d with no committed pair waiting", force_pass ? "force" : "density", lane));
      return;
    end
    records[k].done = core_cycle;
    latency = int'(core_cycle - records[k].t_last);
    key = {force_pass ? "force " : "density ", records[k].group};
    if (!group_max.exists(key) || latency > group_max[key]) group_max[key] = latency;
    if (force_pass && latency > force_max) force_max = latency;
    if (!force_pass && latency > density_max) density_max = latency;
  endfunction

  // PROBES
  for (genvar n = 0; n < LANES; n++) begin : g_probe
    always @(posedge clk_core) begin
      if (rst_core_n && dut.g_lane[n].u_lane.acc_done) note_latency(1'b0, n, density_records, density_pulses);
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_bank.pair_wr) note_latency(1'b1, int'(dut.u_bank.pair_wr_lane), force_records, force_pulses);
  end

  // SOURCES
  typedef struct {
    logic [127:0] data;
    bit force_pass;
    int record;  // -1 for a command or a pair with triplets
    bit lone;    // a pair without triplets offered with the lane idle
  } pair_item_t;

  typedef struct {
    logic [127:0] data;
    bit force_pass;
    int record;  // -1 unless the triplet is its pair's last
  } trip_item_t;

  pair_item_t pair_queue[$];
  trip_item_t trip_queue[$];
  int force_beats = 0;

  // Cycles from the first cycle a lone pair without triplets is at the port
  // to the cycle it is taken, the most in each pass.
  longint offered_at = 0;
  int lone_wait[2] = '{-1, -1};

  always @(posedge clk_core) begin : pair_source
    bit accepted;
    accepted = pair_valid && pair_ready;
    if (accepted && pair_queue[0].lone) begin
      if (int'(core_cycle - offered_at) > lone_wait[pair_queue[0].force_pass]) begin
        lone_wait[pair_queue[0].force_pass] = int'(core_cycle - offered_at);
      end
    end
    if (accepted) begin
      if (pair_queue[0].record >= 0) begin
        if (pair_queue[0].force_pass) force_records[pair_queue[0].record].t_last = core_cycle;
        else density_records[pair_queue[0].record].t_last = core_cycle;
      end
      void'(pair_queue.pop_front());
    end
    #(CORE_SKEW_NS);
    if (!pair_valid || accepted) begin
      pair_valid = pair_queue.size() > 0;
      if (pair_queue.size() > 0) pair_data = pair_queue[0].data;
      offered_at = core_cycle;
    end
  end

  always @(posedge clk_core) begin : trip_source
    bit accepted;
    accepted = trip_valid && trip_ready;
    if (accepted) begin
      if (trip_queue[0].record >= 0) begin
        if (trip_queue[0].force_pass) force_records[trip_queue[0].record].t_last = core_cycle;
        else density_records[trip_queue[0].record].t_last = core_cycle;
      end
      void'(trip_queue.pop_front());
    end
    #(CORE_SKEW_NS);
    if (!trip_valid || accepted) begin
      trip_valid = trip_queue.size() > 0;
      if (trip_queue.size() > 0) trip_data = trip_queue[0].data;
    end
  end

  always @(posedge clk_core) begin : force_sink
    if (force_valid) begin
      if (force_data[7:0] != 8'(force_beats % 256)) fail($sformatf("force beat %0d carries atom %0d", force_beats, force_data[7:0]));
      force_beats++;
    end
  end

  // STREAMS
  int current_step = 0;
  int tag = 0;
  int workload_trip_index = 0;

  function automatic logic [127:0] command_beat(int op, int step);
    logic [127:0] beat = '0;
    beat[127:126] = 2'd1;
    beat[3:0] = 4'(op);
    beat[11:8] = 4'(step);
    return beat;
  endfunction

  // A pair beat of the current step, taking displacement and neighbor from a
  // workload pair, followed by its triplets from the workload's triplets.
  function automatic void push_pair(logic [127:0] model, int home, int triplets, bit force_pass, string group);
    pair_item_t item;
    trip_item_t triplet;
    record_t record;
    logic [127:0] beat = model;
    beat[127:126] = 2'd0;
    beat[78:72] = 7'(home);
    beat[87] = force_pass;
    beat[88] = triplets == 0;
    beat[96:89] = 8'(tag);
    beat[100:97] = 4'(current_step);
    record.group = group;
    record.none = triplets == 0;
    record.t_last = -1;
    record.done = -1;
    if (force_pass) force_records.push_back(record);
    else density_records.push_back(record);
    item.data = beat;
    item.force_pass = force_pass;
    item.record = triplets == 0 ? (force_pass ? force_records.size() : density_records.size()) - 1 : -1;
    item.lone = group == "lone, no triplet";
    pair_queue.push_back(item);
    for (int t = 0; t < triplets; t++) begin
      triplet.data = work_trips[(7 * tag + t) % work_trips.size()];
      triplet.data[32] = t == triplets - 1;
      triplet.data[40:33] = 8'(tag);
      triplet.data[44:41] = 4'(current_step);
      triplet.force_pass = force_pass;
      triplet.record = t == triplets - 1 ? (force_pass ? force_records.size() : density_records.size()) - 1 : -1;
      trip_queue.push_back(triplet);
    end
    tag = (tag + 1) % 256;
  endfunction

  function automatic void push_command(int op);
    pair_item_t item;
    item.data = command_beat(op, current_step);
    item.force_pass = 1'b0;
    item.record = -1;
    item.lone = 1'b0;
    pair_queue.push_back(item);
  endfunction

  task automatic wait_quiet(int cycles);
    while (pair_queue.size() > 0 || trip_queue.size() > 0 || pair_valid || trip_valid) @(posedge clk_core);
    repeat (cycles) @(posedge clk_core);
  endtask

  // HOST
  task automatic host_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waits = 0;
    @(posedge clk_fab);
    #(FAB_SKEW_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge clk_fab);
    #(FAB_SKEW_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = wdata;
    do begin
      @(posedge clk_fab);
      waits++;
    end while (!ahb_hreadyout && waits < 100);
    rdata = ahb_hrdata;
    if (ahb_hresp || waits >= 100) fail($sformatf("AHB %s of %h failed", write ? "write" : "read", address));
  endtask

  task automatic wait_phase(int phase);
    logic [31:0] status;
    longint start = core_cycle;
    do begin
      host_transfer(1'b0, ADDR_STATUS, '0, status);
      if (core_cycle - start > 50000) begin
        $display("FAIL phase %0d not reached, STATUS %h", phase, status);
        $display("LATENCY FAIL");
        $fatal(1, "phase");
      end
    end while (int'(status[4:2]) != phase || int'(status[11:8]) != current_step);
  endtask

  // PASSES
  // The same groups run in both passes of the directed step: lone pairs on
  // idle lanes, bursts of one-triplet and of zero-triplet pairs, a mix, and
  // many pairs of one home atom.
  task automatic directed_pass(bit force_pass);
    int home = 0;
    int model = 0;

    for (int n = 0; n < 6; n++) begin
      push_pair(work_pairs[1 + model++], home++, 1, force_pass, "lone, one triplet");
      wait_quiet(60);
    end
    // Every other atom, so that no buffer holds it ahead (the fetch guesses
    // the atom after the newest), and a gap that moves the offer through the
    // frame, so that the most is the specified figure.
    for (int n = 0; n < 6; n++) begin
      push_pair(work_pairs[1 + model++], home, 0, force_pass, "lone, no triplet");
      home += 2;
      wait_quiet(60 + n);
    end
    for (int n = 0; n < 6; n++) begin
      push_pair(work_pairs[1 + model++], home++, 3, force_pass, "lone, three triplets");
      wait_quiet(60);
    end

    for (int n = 0; n < 24; n++) push_pair(work_pairs[1 + model++], home++, 1, force_pass, "burst, one triplet");
    wait_quiet(60);
    for (int n = 0; n < 24; n++) push_pair(work_pairs[1 + model++], home++, 0, force_pass, "burst, no triplet");
    wait_quiet(60);
    for (int n = 0; n < 24; n++) push_pair(work_pairs[1 + model++], home + n / 2, n % 3, force_pass, "burst, zero to two triplets");
    home += 12;
    wait_quiet(60);
    for (int n = 0; n < 24; n++) push_pair(work_pairs[1 + model++], home, n % 2, force_pass, "one home atom");
    wait_quiet(60);
  endtask

  task automatic run_step_directed();
    current_step = (current_step + 1) % 16;
    push_command(OP_STEP_START);
    wait_phase(PHASE_DENSITY);
    directed_pass(1'b0);
    repeat (24) @(posedge clk_core);
    push_command(OP_ATOM_PHASE);
    wait_phase(PHASE_FORCE);
    directed_pass(1'b1);
    repeat (28) @(posedge clk_core);
    push_command(OP_DRAIN);
    wait_phase(PHASE_DONE);
    close_step("directed step");
  endtask

  // The workload's steps as they are, except for the step number.
  task automatic run_step_workload(int first, output int next);
    int p = first;
    int t;
    int pass_phase = 0;
    logic [127:0] beat;
    pair_item_t item;
    trip_item_t triplet;
    record_t record;

    current_step = (current_step + 1) % 16;
    push_command(OP_STEP_START);
    wait_phase(PHASE_DENSITY);
    p++;
    t = workload_trip_index;
    while (p < work_pairs.size() && !(work_pairs[p][127:126] == 2'd1 && work_pairs[p][3:0] == 4'(OP_STEP_START))) begin
      beat = work_pairs[p];
      if (beat[127:126] == 2'd1) begin
        wait_quiet(pass_phase == 0 ? 24 : 28);
        push_command(int'(beat[3:0]));
        if (pass_phase == 0) wait_phase(PHASE_FORCE);
        else wait_phase(PHASE_DONE);
        pass_phase++;
      end else begin
        beat[100:97] = 4'(current_step);
        record.group = "workload";
        record.none = beat[88];
        record.t_last = -1;
        record.done = -1;
        if (beat[87]) force_records.push_back(record);
        else density_records.push_back(record);
        item.data = beat;
        item.force_pass = beat[87];
        item.record = beat[88] ? (beat[87] ? force_records.size() : density_records.size()) - 1 : -1;
        item.lone = 1'b0;
        pair_queue.push_back(item);
        if (!beat[88]) begin
          do begin
            triplet.data = work_trips[t];
            triplet.data[44:41] = 4'(current_step);
            triplet.force_pass = beat[87];
            triplet.record = work_trips[t][32] ? (beat[87] ? force_records.size() : density_records.size()) - 1 : -1;
            trip_queue.push_back(triplet);
            t++;
          end while (!work_trips[t - 1][32]);
        end
      end
      p++;
    end
    workload_trip_index = t;
    next = p;
    close_step("workload step");
  endtask

  task automatic close_step(string what);
    while (force_beats % 256 != 0 || force_beats == 0) @(posedge clk_core);
    repeat (40) @(posedge clk_core);
    foreach (density_records[k]) if (density_records[k].done < 0) fail($sformatf("%s: density pair %0d (%s) never reached its accumulator", what, k, density_records[k].group));
    foreach (force_records[k]) if (force_records[k].done < 0) fail($sformatf("%s: force pair %0d (%s) never reached the force bank", what, k, force_records[k].group));
    for (int n = 0; n < LANES; n++) begin
      if (density_pulses[n] != (density_records.size() + LANES - 1 - n) / LANES) fail($sformatf("%s: lane %0d gave %0d density probes", what, n, density_pulses[n]));
      if (force_pulses[n] != (force_records.size() + LANES - 1 - n) / LANES) fail($sformatf("%s: lane %0d gave %0d force probes", what, n, force_pulses[n]));
      density_pulses[n] = 0;
      force_pulses[n] = 0;
    end
    $display("%s: %0d density pairs, %0d force pairs", what, density_records.size(), force_records.size());
    density_records.delete();
    force_records.delete();
  endtask

  // MAIN
  initial begin : main
    logic [31:0] data;
    int next;
    void'($value$plusargs("density_limit=%d", density_limit));
    void'($value$plusargs("force_limit=%d", force_limit));

    read_hex("tests/cases/workload/pairs.hex", 0);
    for (int i = 0; i < hex_lines.num(); i++) work_pairs.push_back(hex_lines[i][127:0]);
    read_hex("tests/cases/workload/trips.hex", 0);
    for (int i = 0; i < hex_lines.num(); i++) work_trips.push_back(hex_lines[i][127:0]);
    read_hex("tests/cases/workload/radial.hex", 64);
    for (int i = 0; i < 64; i++) radial.push_back(hex_lines[i]);
    read_hex("tests/cases/workload/embed.hex", 128);
    for (int i = 0; i < 128; i++) embed.push_back(hex_lines[i][63:0]);
    read_hex("tests/cases/workload/config.hex", 11);
    for (int i = 0; i < 11; i++) config_words.push_back(hex_lines[i][31:0]);

    // reset
    repeat (16) @(posedge clk_core);
    #0.2 rst_core_n = 1'b1;
    @(posedge clk_fab);
    #(FAB_SKEW_NS) rst_fab_n = 1'b1;
    repeat (8) @(posedge clk_fab);

    // tables under hold at the first step start
    host_transfer(1'b1, ADDR_CTRL, 32'd1, data);
    current_step = 1;
    push_command(OP_STEP_START);
    do host_transfer(1'b0, ADDR_STATUS, '0, data); while (!data[0]);
    host_transfer(1'b1, ADDR_CMIN, config_words[0], data);
    host_transfer(1'b1, ADDR_CRANGE, config_words[1], data);
    for (int w = 0; w < 9; w++) host_transfer(1'b1, ADDR_WEIGHT + 16'(4 * w), config_words[2 + w], data);
    for (int n = 0; n < 64; n++) for (int w = 0; w < 8; w++) host_transfer(1'b1, ADDR_RADIAL + 16'(32 * n + 4 * w), radial[n][32 * w +: 32], data);
    for (int n = 0; n < 128; n++) for (int w = 0; w < 2; w++) host_transfer(1'b1, ADDR_EMBED + 16'(8 * n + 4 * w), embed[n][32 * w +: 32], data);
    host_transfer(1'b1, ADDR_CTRL, 32'd0, data);

    // a first step without pairs, then the directed step and the workload
    wait_phase(PHASE_DENSITY);
    repeat (24) @(posedge clk_core);
    push_command(OP_ATOM_PHASE);
    wait_phase(PHASE_FORCE);
    push_command(OP_DRAIN);
    wait_phase(PHASE_DONE);
    close_step("step without pairs");

    run_step_directed();
    next = 0;
    while (next < work_pairs.size()) run_step_workload(next, next);

    foreach (group_max[key]) $display("latency %s max %0d", key, group_max[key]);
    $display("latency density max %0d", density_max);
    $display("latency force max %0d", force_max);
    if (density_max > density_limit) fail($sformatf("density latency %0d above %0d", density_max, density_limit));
    if (force_max > force_limit) fail($sformatf("force latency %0d above %0d", force_max, force_limit));
    if (density_max < 0 || force_max < 0) fail("no latency measured");
    $display("lone pair without triplets taken after density %0d, force %0d cycles", lone_wait[0], lone_wait[1]);
    if (lone_wait[0] != LONE_DENSITY || lone_wait[1] != LONE_FORCE) begin
      fail($sformatf("lone pair without triplets taken after %0d and %0d cycles, specified %0d and %0d",
                     lone_wait[0], lone_wait[1], LONE_DENSITY, LONE_FORCE));
    end
    if (failures == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL");
      $fatal(1, "%0d failures", failures);
    end
  end

endmodule
