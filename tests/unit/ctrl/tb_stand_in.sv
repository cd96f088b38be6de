// Control and memory units of meam_tile against stand-in lanes and screening.
`timescale 1ps / 1ps
module tb_stand_in;
  import stand_in_pkg::*;

  parameter int L = 2;
  parameter int MODE = 0;  // 0 random gaps, 1 full rate, 2 core reset in mid-step

  localparam int MAX_ERRORS = 20;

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
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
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
    .ahb_hsel     (1'b0),
    .ahb_haddr    (16'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp)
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

  // HOST PORT
  task automatic host(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                      output logic [31:0] rdata, output bit err);
    int wait_cycles;
    @(negedge clk_core);
    force dut.host_write = write;
    force dut.host_addr = addr;
    force dut.host_wdata = wdata;
    force dut.host_req = 1'b1;
    @(negedge clk_core);
    force dut.host_req = 1'b0;
    wait_cycles = 0;
    while (!dut.host_ack) begin
      @(negedge clk_core);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail($sformatf("no host acknowledge for address %h", addr));
        rdata = '0;
        err = 1'b1;
        return;
      end
    end
    rdata = dut.host_rdata;
    err = dut.host_err;
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] wdata, input bit expect_err);
    logic [31:0] rdata;
    bit err;
    host(1'b1, addr, wdata, rdata, err);
    if (err != expect_err) begin
      fail($sformatf("write %h: error %0d, expected %0d", addr, err, expect_err));
    end
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] rdata, input bit expect_err);
    bit err;
    host(1'b0, addr, 32'd0, rdata, err);
    if (err != expect_err) begin
      fail($sformatf("read %h: error %0d, expected %0d", addr, err, expect_err));
    end
  endtask

  task automatic wait_held(input bit value);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      host_read(16'h0004, status, 1'b0);
      tries++;
    end while (status[0] != value && tries < 2000);
    if (status[0] != value) begin
      fail($sformatf("STATUS.held stays %0d", status[0]));
    end
  endtask

  // STREAMS
  typedef struct {
    logic [127:0] beat;
    int           pair;   // pair number for live pairs, else -1
    bit           none;
    bit           discard;
  } pair_beat_t;

  typedef struct {
    logic [127:0] beat;
    int           pair;   // pair number when it matches, else -1
    bit           last;
  } trip_beat_t;

  typedef struct {
    logic [6:0]  home;
    logic [7:0]  nbr;
    logic [71:0] d;
    bit          pass;
    int          lane;
    int          pass_id;
    longint      t_last;
  } pair_info_t;

  pair_beat_t pair_beats[$];
  trip_beat_t trip_beats[$];
  pair_info_t pairs[$];
  logic [127:0] expected_forces[$];

  int expect_pairs = 0;
  int expect_triplets = 0;
  int expect_discards = 0;
  int expect_steps = 0;

  logic [255:0] radial [64];
  logic [31:0]  rho [128][24];
  bit           written [128];
  logic [119:0] force_sum [256];
  int           tag_next = 0;
  int           pass_count = 0;
  int           pass_pairs [int];
  int           pass_triplets [int];
  longint       pass_first [int];
  longint       pass_last [int];

  function automatic logic [127:0] command_beat(int op, int step);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = 2'd1;
    beat[3:0] = 4'(op);
    beat[11:8] = 4'(step);
    return beat;
  endfunction

  function automatic logic [127:0] make_pair(logic [71:0] d, logic [6:0] home, logic [7:0] nbr, bit pass,
                                             bit none, int tag, int step);
    logic [127:0] beat;
    beat = '0;
    beat[71:0] = d;
    beat[78:72] = home;
    beat[86:79] = nbr;
    beat[87] = pass;
    beat[88] = none;
    beat[96:89] = 8'(tag);
    beat[100:97] = 4'(step);
    return beat;
  endfunction

  function automatic logic [127:0] make_trip(logic [15:0] rik2, logic [15:0] rjk2, bit last, int tag, int step);
    logic [127:0] beat;
    beat = '0;
    beat[15:0] = rik2;
    beat[31:16] = rjk2;
    beat[32] = last;
    beat[40:33] = 8'(tag);
    beat[44:41] = 4'(step);
    return beat;
  endfunction

  function automatic void add_pair_beat(logic [127:0] beat, int pair, bit none, bit discard);
    pair_beat_t entry;
    entry.beat = beat;
    entry.pair = pair;
    entry.none = none;
    entry.discard = discard;
    pair_beats.push_back(entry);
  endfunction

  function automatic void add_trip_beat(logic [127:0] beat, int pair, bit last);
    trip_beat_t entry;
    entry.beat = beat;
    entry.pair = pair;
    entry.last = last;
    trip_beats.push_back(entry);
  endfunction

  // One pass of the given pairs. Triplet lists are replayed between passes.
  typedef struct {
    logic [6:0]  home;
    logic [7:0]  nbr;
    logic [71:0] d;
    logic [15:0] rik2 [$];
    logic [15:0] rjk2 [$];
  } plan_t;

  function automatic logic [23:0] plan_factor(plan_t plan);
    logic [23:0] sum;
    if (plan.rik2.size() == 0) begin
      return 24'h800000;
    end
    sum = '0;
    for (int t = 0; t < plan.rik2.size(); t++) begin
      sum = factor_step(sum, plan.rik2[t], plan.rjk2[t]);
    end
    return sum;
  endfunction

  function automatic void build_pass(plan_t plans[$], int step, bit pass, bit stale);
    int lane;
    int pass_id;
    lane = 0;
    pass_id = pass_count++;
    pass_pairs[pass_id] = plans.size();
    pass_triplets[pass_id] = 0;
    foreach (plans[p]) begin
      pair_info_t info;
      int id;
      int tag;
      bit none;
      logic [23:0] s;
      logic [31:0] h;
      tag = tag_next;
      tag_next = (tag_next + 1) % 256;
      none = plans[p].rik2.size() == 0;
      id = pairs.size();
      info.home = plans[p].home;
      info.nbr = plans[p].nbr;
      info.d = plans[p].d;
      info.pass = pass;
      info.lane = lane;
      info.pass_id = pass_id;
      info.t_last = -1;
      pairs.push_back(info);
      lane = (lane + 1) % L;

      if (stale && ($urandom % 8 == 0)) begin
        add_pair_beat(make_pair(plans[p].d, plans[p].home, plans[p].nbr, pass, 1'b0, tag, step + 1), -1, 1'b0, 1'b1);
        expect_discards++;
      end
      if (stale && ($urandom % 8 == 0)) begin
        add_pair_beat(make_pair(plans[p].d, plans[p].home, plans[p].nbr, !pass, none, tag, step), -1, 1'b0, 1'b1);
        expect_discards++;
      end
      if (stale && ($urandom % 10 == 0)) begin
        add_pair_beat(command_beat(9, step), -1, 1'b0, 1'b1);
        expect_discards++;
      end
      if (stale && ($urandom % 10 == 0)) begin
        logic [127:0] beat;
        beat = make_pair(plans[p].d, plans[p].home, plans[p].nbr, pass, 1'b0, tag, step);
        beat[127:126] = 2'd2 + 2'($urandom % 2);
        add_pair_beat(beat, -1, 1'b0, 1'b1);
        expect_discards++;
      end

      add_pair_beat(make_pair(plans[p].d, plans[p].home, plans[p].nbr, pass, none, tag, step), id, none, 1'b0);
      expect_pairs++;

      if (!none && stale && ($urandom % 6 == 0)) begin
        add_trip_beat(make_trip(16'h1234, 16'h4321, 1'b1, (tag + 1) % 256, step), -1, 1'b0);
        expect_discards++;
      end
      if (!none && stale && ($urandom % 8 == 0)) begin
        add_trip_beat(make_trip(16'h1234, 16'h4321, 1'b1, tag, (step + 3) % 16), -1, 1'b0);
        expect_discards++;
      end
      for (int t = 0; t < plans[p].rik2.size(); t++) begin
        bit last;
        last = t == plans[p].rik2.size() - 1;
        add_trip_beat(make_trip(plans[p].rik2[t], plans[p].rjk2[t], last, tag, step), id, last);
        expect_triplets++;
        pass_triplets[pass_id]++;
      end

      // Expected results
      s = plan_factor(plans[p]);
      h = radial[table_index(plans[p].d)][31:0];
      if (!pass) begin
        for (int k = 0; k < 24; k++) begin
          rho[plans[p].home][k] = rho[plans[p].home][k] + density_word(s, h, plans[p].nbr, plans[p].d, k);
        end
        written[plans[p].home] = 1;
      end else begin
        logic [71:0] coef;
        logic [119:0] f;
        for (int k = 0; k < 3; k++) begin
          coef[24*k +: 24] = written[plans[p].home] ? rho[plans[p].home][k][23:0] : 24'd0;
        end
        f = pair_force(s, h, plans[p].d, coef);
        if ($test$plusargs("trace")) begin
          $display("model force home %0d nbr %0d s %h h %h coef %h", plans[p].home, plans[p].nbr, s, h, coef);
        end
        for (int c = 0; c < 3; c++) begin
          force_sum[plans[p].nbr][40*c +: 40] = force_sum[plans[p].nbr][40*c +: 40] + f[40*c +: 40];
          force_sum[plans[p].home][40*c +: 40] = force_sum[plans[p].home][40*c +: 40] - f[40*c +: 40];
        end
      end
    end
  endfunction

  function automatic void build_step(int step, int atoms, int max_pairs, int max_triplets, bit stale);
    plan_t plans[$];
    int home;
    if (stale) begin
      add_pair_beat(make_pair(72'd5, 7'd3, 8'd4, 1'b0, 1'b1, 0, step), -1, 1'b0, 1'b1);
      expect_discards++;
      add_pair_beat({2'd2, 126'd7}, -1, 1'b0, 1'b1);
      expect_discards++;
    end
    add_pair_beat(command_beat(1, step), -1, 1'b0, 1'b0);
    expect_steps++;
    for (int a = 0; a < 128; a++) begin
      written[a] = 0;
      for (int k = 0; k < 24; k++) begin
        rho[a][k] = '0;
      end
    end
    for (int a = 0; a < 256; a++) begin
      force_sum[a] = '0;
    end

    home = $urandom % 4;
    for (int a = 0; a < atoms && home < 128; a++) begin
      int count;
      count = 1 + ($urandom % max_pairs);
      for (int p = 0; p < count; p++) begin
        plan_t plan;
        int triplets;
        plan.home = 7'(home);
        plan.nbr = ($urandom % 3 == 0) ? 8'(home + 1) : 8'($urandom % 256);
        plan.d = {$urandom, $urandom, $urandom};
        triplets = $urandom % (max_triplets + 1);
        for (int t = 0; t < triplets; t++) begin
          plan.rik2.push_back(16'($urandom));
          plan.rjk2.push_back(16'($urandom));
        end
        plans.push_back(plan);
      end
      home = home + 1 + (($urandom % 3 == 0) ? ($urandom % 3) : 0);
    end

    build_pass(plans, step, 1'b0, stale);
    add_pair_beat(command_beat(2, step), -1, 1'b0, 1'b0);
    for (int a = 0; a < 128; a++) begin
      for (int k = 0; k < 24; k++) begin
        rho[a][k] = written[a] ? 32'(signed'(rho[a][k][23:0])) : 32'd0;
      end
    end
    build_pass(plans, step, 1'b1, stale);
    add_pair_beat(command_beat(3, step), -1, 1'b0, 1'b0);
    for (int a = 0; a < 256; a++) begin
      expected_forces.push_back({force_sum[a], 8'(a)});
    end
  endfunction

  // SOURCES
  int  pair_index = 0;
  int  trip_index = 0;
  int  gap_percent = 30;
  bit  sources_on = 1'b0;
  int  force_percent = 70;

  always @(posedge clk_core) begin
    int pass_id;
    if (pair_valid && pair_ready) begin
      if (pair_beats[pair_index].pair >= 0) begin
        pass_id = pairs[pair_beats[pair_index].pair].pass_id;
        if (!pass_first.exists(pass_id)) begin
          pass_first[pass_id] = cycle;
        end
        pass_last[pass_id] = cycle;
        lane_waiting.push_back(pair_beats[pair_index].pair);
        if (pair_beats[pair_index].none) begin
          complete_pair(pair_beats[pair_index].pair);
        end
      end
      pair_index++;
    end
    if (sources_on && pair_index < pair_beats.size() && (!pair_valid || pair_ready || MODE == 1)) begin
      if ((pair_valid && !pair_ready) || $urandom % 100 >= gap_percent) begin
        pair_valid <= 1'b1;
        pair_data <= pair_beats[pair_index].beat;
      end else begin
        pair_valid <= 1'b0;
      end
    end else if (pair_index >= pair_beats.size()) begin
      pair_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    int pass_id;
    if (trip_valid && trip_ready) begin
      if (trip_beats[trip_index].pair >= 0) begin
        pass_id = pairs[trip_beats[trip_index].pair].pass_id;
        if (!pass_first.exists(pass_id)) begin
          pass_first[pass_id] = cycle;
        end
        pass_last[pass_id] = cycle;
        if (trip_beats[trip_index].last) begin
          complete_pair(trip_beats[trip_index].pair);
        end
      end
      trip_index++;
    end
    if (sources_on && trip_index < trip_beats.size() && (!trip_valid || trip_ready || MODE == 1)) begin
      if ((trip_valid && !trip_ready) || $urandom % 100 >= gap_percent) begin
        trip_valid <= 1'b1;
        trip_data <= trip_beats[trip_index].beat;
      end else begin
        trip_valid <= 1'b0;
      end
    end else if (trip_index >= trip_beats.size()) begin
      trip_valid <= 1'b0;
    end
  end

  // LATENCY MONITORS
  // A lane starts its pairs in the order they are taken, and may start a pair
  // before its last triplet. The back end applies them in commit order.
  int     lane_waiting [$];
  int     lane_running [$];
  int     worst_density = 0;
  int     worst_force = 0;
  int     worst_start = 0;

  function automatic void complete_pair(int id);
    pairs[id].t_last = cycle;
    if ($test$plusargs("trace")) $display("cycle %0d complete pair %0d lane %0d", cycle, id, pairs[id].lane);
    lane_running.push_back(id);
  endfunction

  // Oldest pair of a lane in a list, removed from it; -1 when there is none.
  function automatic int take_lane(ref int list[$], input int lane);
    foreach (list[i]) begin
      if (pairs[list[i]].lane == lane) begin
        int id;
        id = list[i];
        list.delete(i);
        return id;
      end
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int n = 0; n < L; n++) begin
        if (dut.prep_start[n]) begin
          int id;
          id = take_lane(lane_waiting, n);
          if (id < 0) begin
            fail($sformatf("lane %0d started with no pair waiting", n));
          end else if (pairs[id].t_last >= 0) begin
            // a pair committed before its start starts in its lane's next slot
            int wait_cycles;
            wait_cycles = int'(cycle - pairs[id].t_last);
            if (wait_cycles < 1 || wait_cycles > 4) begin
              fail($sformatf("pair %0d started %0d cycles after its commit", id, wait_cycles));
            end
            if (wait_cycles > worst_start) worst_start = wait_cycles;
          end
          if (id >= 0) begin
            if (dut.prep_home[7*n +: 7] != pairs[id].home || dut.prep_nbr[8*n +: 8] != pairs[id].nbr) begin
              fail($sformatf("lane %0d started the wrong pair for %0d", n, id));
            end
          end
        end
        if (dut.acc_done[n]) begin
          int id;
          int latency;
          id = take_lane(lane_running, n);
          latency = int'(cycle - pairs[id].t_last);
          if (latency > worst_density) worst_density = latency;
          if (latency > 24) begin
            fail($sformatf("density latency %0d for pair %0d", latency, id));
          end
        end
      end
      if (dut.pair_wr) begin
        int id;
        int latency;
        id = take_lane(lane_running, int'(dut.pair_wr_lane));
        latency = int'(cycle - pairs[id].t_last);
        if (latency > worst_force) worst_force = latency;
        if (latency > 28) begin
          fail($sformatf("force latency %0d for pair %0d", latency, id));
        end
      end
    end
  end

  // TRACE, with +trace
  always @(posedge clk_core) begin
    if ($test$plusargs("trace")) begin
      if (dut.u_bank.s2_valid) $display("cycle %0d bank write atom %0d sum %h", cycle, dut.u_bank.s2_atom, dut.u_bank.s2_sum);
      if (dut.u_bank.s0_valid) $display("cycle %0d bank read atom %0d add %h grant %b held %b", cycle, dut.u_bank.s0_atom, dut.u_bank.s0_data, dut.u_bank.grant, dut.u_bank.held_valid);
      if (dut.flush) $display("cycle %0d flush", cycle);
      if (|dut.prep_start) $display("cycle %0d start %b frame %0d", cycle, dut.prep_start, dut.frame);
      if (dut.drain_start) $display("cycle %0d drain start", cycle);
      for (int n = 0; n < L; n++) begin
        if (dut.prep_start[n] && dut.phase == 3'd3) $display("cycle %0d start lane %0d home %0d sel %0d", cycle, n,
                                                             dut.prep_home[7*n +: 7], dut.prep_coef_sel[n]);
      end
    end
  end

  // FORCE SINK
  int force_index = 0;

  always @(posedge clk_core) begin
    if (force_valid && force_ready) begin
      if (force_index >= expected_forces.size()) begin
        fail("unexpected force beat");
      end else if (force_data !== expected_forces[force_index]) begin
        fail($sformatf("force beat %0d: %h, expected %h", force_index, force_data, expected_forces[force_index]));
      end
      force_index++;
    end
    force_ready <= (MODE == 1) || ($urandom % 100 < force_percent);
  end

  // CHECKS
  task automatic check_banks();
    logic [31:0] value;
    for (int b = 0; b < 3; b++) begin
      for (int n = 0; n < 256; n++) begin
        for (int w = 0; w < 4; w++) begin
          int k;
          k = 8 * b + 4 * (n % 2) + w;
          host_read(16'(16'h4000 + 16'h1000 * b + 16 * n + 4 * w), value, 1'b0);
          if (value !== rho[n / 2][k]) begin
            fail($sformatf("bank %0d address %0d word %0d: %h, expected %h", b, n, w, value, rho[n / 2][k]));
          end
        end
      end
    end
  endtask

  task automatic check_counters(bit exact);
    logic [31:0] value;
    int expected [5];
    string names [5];
    expected = '{expect_pairs, expect_triplets, expect_discards, expect_steps, expected_forces.size()};
    names = '{"COUNT_PAIRS", "COUNT_TRIPLETS", "COUNT_DISCARD", "COUNT_STEPS", "COUNT_FORCES"};
    for (int c = 0; c < 5; c++) begin
      host_read(16'(16'h0080 + 4 * c), value, 1'b0);
      $display("%s %0d (expected %0d)", names[c], value, expected[c]);
      if (exact && value != 32'(expected[c])) begin
        fail($sformatf("%s is %0d, expected %0d", names[c], value, expected[c]));
      end
    end
  endtask

  task automatic host_checks();
    logic [31:0] value;
    // Errors while not held
    host_write(16'h0010, 32'h123, 1'b1);
    host_read(16'h1000, value, 1'b1);
    host_write(16'h1000, 32'h1, 1'b1);
    host_read(16'h4000, value, 1'b1);
    // Errors at any time
    host_write(16'h0004, 32'h0, 1'b1);
    host_read(16'h0002, value, 1'b1);
    host_read(16'h0100, value, 1'b1);
    host_read(16'h7000, value, 1'b1);
    host_write(16'h0080, 32'h0, 1'b1);
    // Status after reset
    host_read(16'h0004, value, 1'b0);
    if (value[1] != 1'b1 || value[4:2] != 3'd0) begin
      fail($sformatf("STATUS after reset %h", value));
    end
    host_write(16'h0008, 32'h2, 1'b0);
    host_read(16'h0004, value, 1'b0);
    if (value[1] != 1'b0) begin
      fail("STATUS.abort did not clear");
    end
  endtask

  task automatic load_tables();
    logic [31:0] value;
    host_write(16'h0000, 32'h1, 1'b0);
    wait_held(1'b1);
    host_write(16'h0010, 32'h0ab, 1'b0);
    host_write(16'h0014, 32'h0cd, 1'b0);
    for (int w = 0; w < 9; w++) begin
      host_write(16'(16'h0020 + 4 * w), 32'(16'h1000 + w), 1'b0);
    end
    host_read(16'h0040, value, 1'b0);
    if (value != 32'h1008) fail($sformatf("WEIGHT8 reads %h", value));
    host_read(16'h0010, value, 1'b0);
    if (value != 32'h0ab) fail($sformatf("CMIN reads %h", value));
    if (dut.cmin != 12'h0ab || dut.crange != 12'h0cd || dut.weights[16*3 +: 16] != 16'h1003) begin
      fail("configuration outputs differ");
    end
    for (int n = 0; n < 64; n++) begin
      for (int w = 0; w < 8; w++) begin
        radial[n][32*w +: 32] = $urandom;
        host_write(16'(16'h1000 + 32 * n + 4 * w), radial[n][32*w +: 32], 1'b0);
      end
    end
    for (int n = 0; n < 64; n += 7) begin
      for (int w = 0; w < 8; w++) begin
        host_read(16'(16'h1000 + 32 * n + 4 * w), value, 1'b0);
        if (value != radial[n][32*w +: 32]) fail($sformatf("radial row %0d word %0d reads %h", n, w, value));
      end
    end
    host_write(16'h2008, 32'hcafe0001, 1'b0);
    host_read(16'h2008, value, 1'b0);
    if (value != 32'hcafe0001) fail($sformatf("embedding word reads %h", value));
    host_write(16'h3000, 32'h0, 1'b1);
    host_write(16'h4000, 32'h0, 1'b1);
    host_write(16'h0000, 32'h0, 1'b0);
    wait_held(1'b0);
  endtask

  task automatic run_streams(int limit, bit expect_end);
    longint start;
    start = cycle;
    sources_on = 1'b1;
    while ((force_index < expected_forces.size() || pair_index < pair_beats.size()) && cycle - start < limit) begin
      @(negedge clk_core);
    end
    if (expect_end && force_index < expected_forces.size()) begin
      fail($sformatf("stream stalled: pair beat %0d of %0d, triplet %0d of %0d, force beat %0d of %0d, phase %0d",
                     pair_index, pair_beats.size(), trip_index, trip_beats.size(), force_index,
                     expected_forces.size(), dut.phase));
    end
  endtask

  task automatic core_reset(int length);
    rst_core_n <= 1'b0;
    repeat (length) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic report_rates();
    foreach (pass_first[p]) begin
      real rate;
      real work;
      work = 4.0 * pass_pairs[p] / L;
      if (pass_triplets[p] > work) work = pass_triplets[p];
      rate = 100.0 * work / real'(pass_last[p] - pass_first[p] + 1);
      $display("pass %0d: P %0d T %0d cycles %0d rate %0.1f%%", p, pass_pairs[p], pass_triplets[p],
               pass_last[p] - pass_first[p] + 1, rate);
    end
  endtask

  // SEQUENCE
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    force dut.host_req = 1'b0;
    force dut.host_write = 1'b0;
    force dut.host_addr = 16'd0;
    force dut.host_wdata = 32'd0;
    repeat (3) @(posedge clk_core);
    rst_fab_n <= 1'b1;
    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk_core);
    if (!pair_ready) fail("pair_ready low four cycles after the reset");

    host_checks();
    load_tables();

    if (MODE == 0) begin
      build_step(3, 40, 4, 3, 1'b0);
      build_step(4, 30, 3, 2, 1'b1);
      build_step(5, 128, 2, 1, 1'b0);
      run_streams(400000, 1'b1);
      check_counters(1'b1);
    end else if (MODE == 1) begin
      gap_percent = 0;
      build_step(1, 60, 12, 2, 1'b0);
      build_step(2, 120, 1, 1, 1'b0);
      build_step(3, 20, 40, 0, 1'b0);
      run_streams(400000, 1'b1);
      report_rates();
      check_counters(1'b1);
    end else begin
      int drop_pairs;
      int drop_trips;
      build_step(3, 30, 3, 3, 1'b0);
      run_streams(200000, 1'b1);
      build_step(4, 30, 3, 3, 1'b0);
      drop_pairs = pair_beats.size();
      drop_trips = trip_beats.size();
      expected_forces = expected_forces[0:255];
      run_streams(4000 + $urandom % 3000, 1'b0);
      core_reset(8);
      for (int i = pair_index; i < pair_beats.size(); i++) begin
        pair_beats[i].pair = -1;
      end
      for (int i = trip_index; i < trip_beats.size(); i++) begin
        trip_beats[i].pair = -1;
      end
      lane_waiting.delete();
      lane_running.delete();
      repeat (4) @(posedge clk_core);
      if (!pair_ready) fail("pair_ready low four cycles after the reset");
      build_step(6, 40, 3, 3, 1'b0);
      run_streams(200000, 1'b1);
    end

    host_write(16'h0000, 32'h1, 1'b0);
    wait_held(1'b1);
    check_banks();
    $display("worst start wait %0d, density latency %0d, force latency %0d", worst_start, worst_density, worst_force);
    if (errors == 0) begin
      $display("PASS tb_stand_in L=%0d MODE=%0d seed %0d", L, MODE, seed);
    end else begin
      $display("FAIL tb_stand_in L=%0d MODE=%0d seed %0d: %0d errors", L, MODE, seed, errors);
    end
    $finish;
  end

endmodule
