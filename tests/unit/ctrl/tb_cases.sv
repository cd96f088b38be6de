// Whole-tile integration run of one generated case, loaded through the AHB port.
`timescale 1ps / 1ps
module tb_cases;

  parameter int L = 2;

  localparam int MAX_ERRORS = 20;
  localparam int MAX_BEATS = 40000;

  // CLOCKS AND DUT
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  always #444 clk_core = ~clk_core;
  always #1000 clk_fab = ~clk_fab;

  logic         pair_valid = 1'b0;
  logic         pair_ready;
  logic [127:0] pair_data = '0;
  logic         trip_valid = 1'b0;
  logic         trip_ready;
  logic [127:0] trip_data = '0;
  logic         force_valid;
  logic         force_ready = 1'b0;
  logic [127:0] force_data;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [3:0]   scan_out;

  meam_tile #(
    .L(L)
  ) dut (
    .clk_core     (clk_core),
    .clk_fab      (clk_fab),
    .rst_core_n   (rst_core_n),
    .rst_fab_n    (rst_fab_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_data    (pair_data),
    .trip_valid   (trip_valid),
    .trip_ready   (trip_ready),
    .trip_data    (trip_data),
    .force_valid  (force_valid),
    .force_ready  (force_ready),
    .force_data   (force_data),
    .ahb_hsel     (hsel),
    .ahb_haddr    (haddr),
    .ahb_htrans   (htrans),
    .ahb_hwrite   (hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hwdata   (hwdata),
    .ahb_hready   (hreadyout),
    .ahb_hrdata   (hrdata),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp    (hresp)
  );

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // CASE FILES
  string        folder;
  logic [127:0] pairs [MAX_BEATS];
  logic [127:0] trips [MAX_BEATS];
  logic [255:0] radial [64];
  logic [63:0]  embed [128];
  logic [31:0]  config_words [11];
  logic [127:0] forces [MAX_BEATS];
  logic [63:0]  deriv [256];
  logic [127:0] banks [768];
  logic [31:0]  counts [6];

  // AHB MASTER
  task automatic ahb(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit err);
    int wait_cycles;
    @(negedge clk_fab);
    hsel <= 1'b1;
    htrans <= 2'd2;
    haddr <= addr;
    hwrite <= write;
    @(negedge clk_fab);
    hsel <= 1'b0;
    htrans <= 2'd0;
    hwdata <= wdata;
    wait_cycles = 0;
    while (!hreadyout) begin
      @(negedge clk_fab);
      wait_cycles++;
      if (wait_cycles > 100) begin
        fail($sformatf("AHB transfer to %h never completes", addr));
        break;
      end
    end
    rdata = hrdata;
    err = hresp;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit err;
    ahb(1'b1, addr, wdata, rdata, err);
    if (err) fail($sformatf("AHB write %h gets ERROR", addr));
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit err;
    ahb(1'b0, addr, 32'd0, rdata, err);
    if (err) fail($sformatf("AHB read %h gets ERROR", addr));
  endtask

  task automatic hold(input bit value);
    logic [31:0] status;
    int tries;
    ahb_write(16'h0000, {31'd0, value});
    tries = 0;
    do begin
      ahb_read(16'h0004, status);
      tries++;
    end while (status[0] != value && tries < 100000);
    if (status[0] != value) fail("STATUS.held does not follow CTRL.hold");
  endtask

  // STREAMS
  int  pair_count;
  int  trip_count;
  int  force_count;
  int  pair_index = 0;
  int  trip_index = 0;
  int  force_index = 0;
  int  gap_percent = 0;
  int  ready_percent = 100;
  bit  streaming = 1'b0;

  always @(posedge clk_core) begin
    if (pair_valid && pair_ready) begin
      pair_index++;
    end
    if (streaming && pair_index < pair_count) begin
      if ((pair_valid && !pair_ready) || $urandom % 100 >= gap_percent) begin
        pair_valid <= 1'b1;
        pair_data <= pairs[pair_index];
      end else begin
        pair_valid <= 1'b0;
      end
    end else begin
      pair_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (trip_valid && trip_ready) begin
      trip_index++;
    end
    if (streaming && trip_index < trip_count) begin
      if ((trip_valid && !trip_ready) || $urandom % 100 >= gap_percent) begin
        trip_valid <= 1'b1;
        trip_data <= trips[trip_index];
      end else begin
        trip_valid <= 1'b0;
      end
    end else begin
      trip_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (force_valid && force_ready) begin
      if (force_index >= force_count) begin
        fail("force beat beyond the case");
      end else if (force_data !== forces[force_index]) begin
        fail($sformatf("force beat %0d: %h, expected %h", force_index, force_data, forces[force_index]));
      end
      force_index++;
    end
    force_ready <= $urandom % 100 < ready_percent;
  end

  // LATENCY PROBES
  // The last triplet, or the pair beat of a pair without third atoms, is taken
  // at the west port in the cycle the dispatch hands it to screening.
  typedef struct {
    longint t_last;
    int     lane;
  } pair_time_t;

  pair_time_t waiting [$];
  pair_time_t running [$];
  int worst_start = 0;
  int worst_density = 0;
  int worst_force = 0;
  int start_limit = 6;
  int density_limit = 24;
  int force_limit = 28;

  function automatic int take_lane(ref pair_time_t list[$], input int lane, output longint t_last);
    foreach (list[i]) begin
      if (list[i].lane == lane) begin
        t_last = list[i].t_last;
        list.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk_core) begin
    pair_time_t entry;
    longint t_last;
    if (rst_core_n) begin
      if (dut.u_dispatch.scr_trip_valid && dut.u_dispatch.scr_trip_last) begin
        entry.t_last = cycle;
        entry.lane = int'(dut.u_dispatch.screen_lane);
        waiting.push_back(entry);
      end
      if (dut.u_dispatch.scr_pair_load && dut.u_dispatch.scr_pair_none) begin
        entry.t_last = cycle;
        entry.lane = int'(dut.u_dispatch.scr_pair_lane);
        waiting.push_back(entry);
      end
      for (int n = 0; n < L; n++) begin
        if (dut.prep_start[n]) begin
          if (!take_lane(waiting, n, t_last)) begin
            fail($sformatf("lane %0d starts with no pair waiting", n));
          end else begin
            if (cycle - t_last < 1 || cycle - t_last > start_limit) fail($sformatf("lane %0d starts %0d cycles after t_last", n, cycle - t_last));
            if (int'(cycle - t_last) > worst_start) worst_start = int'(cycle - t_last);
            entry.t_last = t_last;
            entry.lane = n;
            running.push_back(entry);
          end
        end
        if (dut.acc_done[n]) begin
          if (take_lane(running, n, t_last)) begin
            if (int'(cycle - t_last) > worst_density) worst_density = int'(cycle - t_last);
            if (int'(cycle - t_last) > density_limit) fail($sformatf("density latency %0d", cycle - t_last));
          end
        end
      end
      if (dut.pair_wr) begin
        if (take_lane(running, int'(dut.pair_wr_lane), t_last)) begin
          if (int'(cycle - t_last) > worst_force) worst_force = int'(cycle - t_last);
          if (int'(cycle - t_last) > force_limit) fail($sformatf("force latency %0d", cycle - t_last));
        end
      end
    end
  end

  // CLOSED SETS
  // A lane has one closed set, so a set closed while the previous one still
  // waits for the commit replaces it and shows as a new atom under acc_valid.
  logic [L-1:0] set_waiting = '0;
  logic [6:0]   set_home [L];

  for (genvar n = 0; n < L; n++) begin : g_set_check
    always @(posedge clk_core) begin
      if (rst_core_n && set_waiting[n] && dut.acc_valid[n] && dut.acc_home[7*n +: 7] != set_home[n]) begin
        fail($sformatf("lane %0d closed the set of atom %0d over that of atom %0d", n, dut.acc_home[7*n +: 7], set_home[n]));
      end
      set_waiting[n] <= dut.acc_valid[n] && !dut.acc_ready[n];
      set_home[n] <= dut.acc_home[7*n +: 7];
    end
  end

  // ATOM PHASE LENGTH
  // From the cycle the atom-phase command is taken to the first cycle with
  // pair_ready high in FORCE.
  longint atom_taken = -1;
  int     atom_cycles = 0;

  always @(posedge clk_core) begin
    if (pair_valid && pair_ready && pair_data[127:126] == 2'd1 && pair_data[3:0] == 4'd2 && dut.phase == 3'd1) begin
      atom_taken = cycle;
    end
    if (atom_taken >= 0 && dut.phase == 3'd3 && pair_ready) begin
      atom_cycles = int'(cycle - atom_taken);
      atom_taken = -1;
    end
  end

  // PASS RATE
  // Cycles from the first to the last beat taken in each pass, with both
  // sources offering a beat in every cycle.
  longint pass_first [2];
  longint pass_last [2];
  int     pass_pairs [2];
  int     pass_trips [2];
  real    worst_rate = 1000.0;
  logic [2:0] last_phase = 3'd0;

  task automatic close_pass(int pass);
    real work;
    real rate;
    if (pass_pairs[pass] == 0) return;
    work = 4.0 * pass_pairs[pass] / L;
    if (pass_trips[pass] > work) work = pass_trips[pass];
    rate = 100.0 * work / real'(pass_last[pass] - pass_first[pass] + 1);
    $display("%s pass: P %0d T %0d cycles %0d rate %0.1f%%", pass ? "force" : "density", pass_pairs[pass],
             pass_trips[pass], pass_last[pass] - pass_first[pass] + 1, rate);
    if (rate < worst_rate) worst_rate = rate;
    pass_pairs[pass] = 0;
    pass_trips[pass] = 0;
  endtask

  always @(posedge clk_core) begin
    int pass;
    pass = (dut.phase == 3'd3) ? 1 : 0;
    if (dut.count_pair || dut.count_triplet) begin
      if (pass_pairs[pass] == 0 && pass_trips[pass] == 0) pass_first[pass] = cycle;
      pass_last[pass] = cycle;
      if (dut.count_pair) pass_pairs[pass]++;
      if (dut.count_triplet) pass_trips[pass]++;
    end
    if (last_phase == 3'd1 && dut.phase != 3'd1) close_pass(0);
    if (last_phase == 3'd3 && dut.phase != 3'd3) close_pass(1);
    last_phase <= dut.phase;
  end

  // SEQUENCE
  initial begin
    int mode;
    logic [31:0] value;
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("start_limit=%d", start_limit));
    void'($value$plusargs("density_limit=%d", density_limit));
    void'($value$plusargs("force_limit=%d", force_limit));
    if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/workload";
    $readmemh({folder, "/counts.hex"}, counts);
    pair_count = int'(counts[0]);
    trip_count = int'(counts[1]);
    force_count = int'(counts[2]);
    if (pair_count > MAX_BEATS || trip_count > MAX_BEATS || force_count > MAX_BEATS) begin
      fail("case larger than the bench");
      $finish;
    end
    $readmemh({folder, "/pairs.hex"}, pairs, 0, pair_count - 1);
    $readmemh({folder, "/trips.hex"}, trips, 0, trip_count - 1);
    $readmemh({folder, "/radial.hex"}, radial);
    $readmemh({folder, "/embed.hex"}, embed);
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/forces.hex"}, forces, 0, force_count - 1);
    $readmemh({folder, "/deriv.hex"}, deriv);
    $readmemh({folder, "/banks.hex"}, banks);

    repeat (4) @(posedge clk_fab);
    rst_fab_n <= 1'b1;
    repeat (10) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (10) @(posedge clk_fab);

    // Tables and registers while held
    hold(1'b1);
    ahb_write(16'h0010, config_words[0]);
    ahb_write(16'h0014, config_words[1]);
    for (int w = 0; w < 9; w++) begin
      ahb_write(16'(16'h0020 + 4 * w), config_words[2 + w]);
    end
    for (int n = 0; n < 64; n++) begin
      for (int w = 0; w < 8; w++) begin
        ahb_write(16'(16'h1000 + 32 * n + 4 * w), radial[n][32*w +: 32]);
      end
    end
    for (int n = 0; n < 128; n++) begin
      ahb_write(16'(16'h2000 + 8 * n), embed[n][31:0]);
      ahb_write(16'(16'h2000 + 8 * n + 4), embed[n][63:32]);
    end
    ahb_read(16'h1000 + 16'd32 * 16'd63 + 16'd28, value);
    if (value != radial[63][255:224]) fail($sformatf("radial row 63 word 7 reads %h", value));
    ahb_write(16'h0008, 32'h2);
    hold(1'b0);

    // Streams
    streaming = 1'b1;
    while ((force_index < force_count || pair_index < pair_count) && cycle < 64'd2000000) begin
      @(negedge clk_core);
    end
    streaming = 1'b0;
    if (force_index < force_count) begin
      fail($sformatf("stalled: pair %0d of %0d, triplet %0d of %0d, force %0d of %0d, phase %0d",
                     pair_index, pair_count, trip_index, trip_count, force_index, force_count, dut.phase));
    end

    // Memories and counters
    hold(1'b1);
    for (int n = 0; n < 256; n++) begin
      for (int w = 0; w < 2; w++) begin
        ahb_read(16'(16'h3000 + 8 * n + 4 * w), value);
        if (value !== deriv[n][32*w +: 32]) fail($sformatf("derivative %0d word %0d: %h, expected %h", n, w, value, deriv[n][32*w +: 32]));
      end
    end
    for (int b = 0; b < 3; b++) begin
      for (int n = 0; n < 256; n++) begin
        for (int w = 0; w < 4; w++) begin
          ahb_read(16'(16'h4000 + 16'h1000 * b + 16 * n + 4 * w), value);
          if (value !== banks[256 * b + n][32*w +: 32]) begin
            fail($sformatf("bank %0d address %0d word %0d: %h, expected %h", b, n, w, value, banks[256 * b + n][32*w +: 32]));
          end
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      logic [15:0] address [4];
      int line [4];
      address = '{16'h0090, 16'h008c, 16'h0080, 16'h0088};
      line = '{2, 3, 4, 5};
      ahb_read(address[c], value);
      if (value != counts[line[c]]) fail($sformatf("counter %h: %0d, expected %0d", address[c], value, counts[line[c]]));
    end
    ahb_read(16'h0084, value);
    $display("COUNT_TRIPLETS %0d", value);

    $display("worst start wait %0d, density latency %0d, force latency %0d, atom phase %0d cycles",
             worst_start, worst_density, worst_force, atom_cycles);
    if (gap_percent == 0 && ready_percent == 100) begin
      $display("lowest pass rate %0.1f%%", worst_rate);
    end
    if (errors == 0) begin
      $display("PASS tb_cases %s L=%0d gap %0d ready %0d", folder, L, gap_percent, ready_percent);
    end else begin
      $display("FAIL tb_cases %s L=%0d: %0d errors", folder, L, errors);
    end
    $finish;
  end

endmodule
