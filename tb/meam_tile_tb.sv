`timescale 1ns/1ps

module meam_tile_tb;

  // PHASES, COMMANDS AND RESPONSES
  localparam int PHASE_IDLE = 0;
  // The schedule model's 1,395 cycles for a pass of the burst case, at its
  // worst frame phase, and one frame for the start of the force pass, whose
  // coefficient fetch the model plays in a simpler form.
  localparam int BURST_PASS_CYCLES = 1399;
  localparam int PHASE_DENSITY = 1;
  localparam int PHASE_ATOM = 2;
  localparam int PHASE_FORCE = 3;
  localparam int PHASE_DRAIN = 4;
  localparam int PHASE_DONE = 5;

  localparam int OP_STEP_START = 1;
  localparam int OP_ATOM_PHASE = 2;
  localparam int OP_DRAIN = 3;

  localparam int ATOM_COMMAND_DELAY = 24;
  localparam int DRAIN_COMMAND_DELAY = 28;

  // Codes of offers.hex, and the idle cycles before a group, enough for the
  // prefetch to walk from atom 3 up to atom 127 at five cycles a fetch.
  localparam int FETCH_PROBE = 1;        // a lone pair without triplets
  localparam int FETCH_GROUP = 2;        // a group start at slot offset 0 to 3
  localparam int FETCH_AFTER = 16;       // offered code - 16 cycles after the beat before it is taken
  localparam int FETCH_GAP = 800;
  localparam real CORE_SKEW_NS = 0.15;
  localparam real FAB_SKEW_NS = 0.3;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_DROPPED = 2;
  localparam int RESP_HUNG = 3;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ = 2'd3;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS_CLEAR = 16'h0008;
  localparam logic [15:0] ADDR_CMIN = 16'h0010;
  localparam logic [15:0] ADDR_CRANGE = 16'h0014;
  localparam logic [15:0] ADDR_WEIGHT = 16'h0020;
  localparam logic [15:0] ADDR_COUNT_PAIRS = 16'h0080;
  localparam logic [15:0] ADDR_COUNT_TRIPLETS = 16'h0084;
  localparam logic [15:0] ADDR_COUNT_DISCARD = 16'h0088;
  localparam logic [15:0] ADDR_COUNT_STEPS = 16'h008C;
  localparam logic [15:0] ADDR_COUNT_FORCES = 16'h0090;
  localparam logic [15:0] ADDR_RADIAL = 16'h1000;
  localparam logic [15:0] ADDR_EMBED = 16'h2000;
  localparam logic [15:0] ADDR_DERIV = 16'h3000;
  localparam logic [15:0] ADDR_DENSITY = 16'h4000;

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
  logic force_ready = 1'b0;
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
  logic other_slave_wait = 1'b0;  // another slave holds HREADY low

  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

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
  string test_name = "workload";
  string case_override = "";
  int seed = 1;
  int lanes = 2;
  real core_period_ns = 0.889;
  int core_high_ps = 444;
  int core_low_ps = 445;
  int fab_start_ps = 700;
  longint watchdog_cycles = 1500000;
  longint stall_cycles = 40000;

  // CYCLE COUNTS
  longint core_cycle = 0;
  longint progress_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int bound);
    if (bound <= 1) return 0;
    return int'(random_word() % bound);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // FAILURES AND END OF RUN
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) $display("FAIL core cycle %0d (%0.3f ns): %s", core_cycle, $realtime, message);
    if (failures == 61) $display("FAIL further failures are counted but not printed");
  endfunction

  // Checkers bound into the bench judge what they gathered when run_end rises,
  // and get one nanosecond for it before the verdict. A second caller waits
  // for the first one's verdict.
  bit run_end = 1'b0;

  task automatic finish_run();
    if (run_end) wait (!run_end);
    run_end = 1'b1;
    #1.0;
    report_waits();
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

  // WATCHDOG
  always @(posedge clk_core) begin
    if (core_cycle >= watchdog_cycles) abort_run($sformatf("watchdog: run %s not finished after %0d clk_core cycles", test_name, watchdog_cycles));
    if (core_cycle - progress_cycle >= stall_cycles) abort_run($sformatf("watchdog: no beat and no AHB transfer moved for %0d clk_core cycles", stall_cycles));
  end

  // CASE FILES
  logic [127:0] case_pairs[$];
  logic [127:0] case_trips[$];
  logic [255:0] case_radial[$];
  logic [63:0] case_embed[$];
  logic [31:0] case_config[$];
  logic [127:0] case_forces[$];
  logic [63:0] case_deriv[$];
  logic [127:0] case_banks[$];
  logic [31:0] case_counts[$];
  logic [255:0] hex_lines[int];
  string case_name = "";

  // BEATS
  function automatic logic [127:0] command_beat(int op, int step);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = 2'd1;
    beat[3:0] = 4'(op);
    beat[11:8] = 4'(step);
    return beat;
  endfunction

  function automatic logic [127:0] zero_force_beat(int atom);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = 8'(atom);
    return beat;
  endfunction

  function automatic bit is_command(logic [127:0] beat, int op);
    return beat[127:126] == 2'd1 && beat[3:0] == 4'(op);
  endfunction

  // STREAM PLAN
  // The plan follows the pair stream through the phases, as the tile will, so
  // that the bench knows which triplets each pass takes and what is discarded.
  logic [127:0] stream_pairs[$];
  logic [127:0] stream_trips[$];
  logic [127:0] stream_forces[$];
  int plan_pair_mark[$];
  int plan_pair_phase[$];
  int plan_trip_owner[$];
  int plan_segment_pair_end[$];
  int plan_segment_trip_end[$];
  int plan_segment_gate[$];  // phase awaited after the segment, -1 for none
  int plan_segment_step[$];
  int plan_segment_pass[$];  // 0 density, 1 force, -1 no pass pairs
  int plan_segment_pairs[$];
  int plan_segment_trips[$];
  int plan_pairs;
  int plan_trips;
  int plan_discards;
  int plan_steps;
  int plan_drains;
  int plan_last_step;
  string plan_error;

  // STREAM SOURCES
  typedef struct {
    logic [127:0] data;
    int segment;       // -1 for command beats
    longint mark;      // triplets to be accepted before the beat, -1 for none
    int delay;         // cycles after the last of those triplets and the last pair beat
    int pace;          // offers.hex code of a paced force-pass beat, 0 for none
    int record;        // index whose port cycles are kept, -1 for none
    longint pushed_at;  // cycle in which it was queued
  } pair_item_t;

  typedef struct {
    logic [127:0] data;
    int segment;
    longint index;
  } trip_item_t;

  pair_item_t pair_queue[$];
  trip_item_t trip_queue[$];
  int pair_idle_pct = 0;
  bit withdraw_request = 1'b0;  // drop queued command beats
  bit flush_request = 1'b0;     // drop every queued beat
  int trip_idle_pct = 0;
  longint pair_accepts = 0;
  longint trip_accepts = 0;
  longint pair_last_accept = 0;
  longint pair_offered_at = 0;
  longint trip_total = 0;
  longint trip_accept_at[longint];
  longint trip_offer_at[longint];        // cycle before the first cycle at the port
  logic   trip_last_flag[longint];
  longint pair_wait_least = -1;          // fewest cycles a pass pair beat waited at the port before its take
  longint pair_wait_count = 0;
  longint pair_first_edge[int];          // by record index, clk_core edges
  longint pair_take_edge[int];
  bit     slot_known = 1'b0;             // the lane's slot cycles, from the first lone pair
  longint slot_edge = 0;
  longint segment_first[int];
  longint segment_last[int];
  longint segment_accepts[int];
  int segment_total = 0;

  function automatic void note_segment(int segment);
    if (segment < 0) return;
    if (!segment_first.exists(segment)) begin
      segment_first[segment] = core_cycle;
      segment_accepts[segment] = 0;
    end
    segment_last[segment] = core_cycle;
    segment_accepts[segment]++;
  endfunction

  // A paced beat also waits its delay after it was queued, and a group start
  // is offered only at its offset from the lane's slot.
  function automatic bit pair_item_due(pair_item_t item);
    longint base;
    if (item.mark < 0) return 1;
    base = pair_last_accept;
    if (item.pace > 0 && item.pushed_at > base) base = item.pushed_at;
    if (item.mark > 0) begin
      if (!trip_accept_at.exists(item.mark - 1)) return 0;
      if (trip_accept_at[item.mark - 1] > base) base = trip_accept_at[item.mark - 1];
    end
    if (core_cycle + 1 < base + item.delay) return 0;
    if (item.pace >= FETCH_GROUP && item.pace < FETCH_GROUP + 4 && slot_known) return (core_cycle + 1 - slot_edge) % 4 == item.pace - FETCH_GROUP;
    return 1;
  endfunction

  function automatic void push_pair(logic [127:0] data, int segment, longint mark, int delay);
    pair_item_t item;
    item.data = data;
    item.segment = segment;
    item.mark = mark;
    item.delay = delay;
    item.pace = 0;
    item.record = -1;
    item.pushed_at = core_cycle;
    pair_queue.push_back(item);
  endfunction

  function automatic void push_trip(logic [127:0] data, int segment);
    trip_item_t item;
    item.data = data;
    item.segment = segment;
    item.index = trip_total;
    trip_total++;
    trip_queue.push_back(item);
  endfunction

  // Sources and sinks sample at the clock edge and drive a little after it, so
  // that the design never sees a bench input change at its own edge.
  always @(posedge clk_core) begin : pair_source
    bit accepted;
    pair_item_t kept[$];
    longint base;
    accepted = pair_valid && pair_ready;
    if (accepted) begin
      if (pair_queue.size() == 0) begin
        fail("pair source: a beat moved with nothing queued");
      end else begin
        if (pair_queue[0].mark >= 0 && pair_queue[0].pace == 0) begin
          base = pair_last_accept;
          if (pair_queue[0].mark > 0 && trip_accept_at[pair_queue[0].mark - 1] > base) base = trip_accept_at[pair_queue[0].mark - 1];
          $display("command %0d offered %0d cycles after the last beat of its pass, taken %0d cycles later",
                   pair_queue[0].data[3:0], pair_offered_at - base, core_cycle - pair_offered_at);
        end
        if (pair_queue[0].data[127:126] == 2'd0 && (pair_wait_least < 0 || core_cycle - pair_offered_at + 1 < pair_wait_least)) begin
          pair_wait_least = core_cycle - pair_offered_at + 1;
        end
        if (pair_queue[0].data[127:126] == 2'd0) pair_wait_count++;
        if (pair_queue[0].record >= 0) begin
          pair_first_edge[pair_queue[0].record] = pair_offered_at;
          pair_take_edge[pair_queue[0].record] = core_cycle + 1;
        end
        if (pair_queue[0].pace == FETCH_PROBE && !slot_known) begin
          slot_known = 1'b1;
          slot_edge = core_cycle + 1;
        end
        note_segment(pair_queue[0].segment);
        void'(pair_queue.pop_front());
      end
      pair_accepts++;
      pair_last_accept = core_cycle;
      progress_cycle = core_cycle;
    end

    #(CORE_SKEW_NS);
    if (flush_request) begin
      pair_queue.delete();
      trip_queue.delete();
      pair_valid = 1'b0;
      trip_valid = 1'b0;
      flush_request = 1'b0;
    end
    if (withdraw_request) begin
      foreach (pair_queue[i]) if (pair_queue[i].segment >= 0) kept.push_back(pair_queue[i]);
      pair_queue = kept;
      pair_valid = 1'b0;
      withdraw_request = 1'b0;
    end
    if (!pair_valid || accepted) begin
      if (pair_queue.size() > 0 && pair_item_due(pair_queue[0]) && random_below(100) >= pair_idle_pct) begin
        pair_valid = 1'b1;
        pair_data = pair_queue[0].data;
        pair_offered_at = core_cycle + 1;
      end else begin
        pair_valid = 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin : trip_source
    bit accepted;
    accepted = trip_valid && trip_ready;
    if (accepted) begin
      if (trip_queue.size() == 0) begin
        fail("triplet source: a beat moved with nothing queued");
      end else begin
        trip_accept_at[trip_queue[0].index] = core_cycle;
        trip_last_flag[trip_queue[0].index] = trip_queue[0].data[32];
        note_segment(trip_queue[0].segment);
        void'(trip_queue.pop_front());
      end
      trip_accepts++;
      progress_cycle = core_cycle;
    end

    #(CORE_SKEW_NS);
    if (!trip_valid || accepted) begin
      if (trip_queue.size() > 0 && random_below(100) >= trip_idle_pct) begin
        trip_valid = 1'b1;
        trip_data = trip_queue[0].data;
        trip_offer_at[trip_queue[0].index] = core_cycle;
      end else begin
        trip_valid = 1'b0;
      end
    end
  end

  // FORCE SINK
  logic [127:0] force_expected[$];
  int force_ready_pct = 100;
  bit force_blocked = 1'b0;
  bit force_ignore = 1'b0;  // beats of an aborted step
  longint force_accepts = 0;
  longint force_last_accept = 0;
  bit force_waiting = 1'b0;
  logic [127:0] force_waiting_data = '0;

  always @(posedge clk_core) begin : force_sink
    if (force_valid && force_ready) begin
      force_accepts++;
      force_last_accept = core_cycle;
      progress_cycle = core_cycle;
      if (!force_ignore && rst_core_n) begin
        if (force_expected.size() == 0) begin
          fail($sformatf("unexpected force beat %h", force_data));
        end else begin
          if (force_data != force_expected[0]) begin
            fail($sformatf("force beat of atom %0d: got x %h y %h z %h (atom %0d), expected x %h y %h z %h (atom %0d)",
                           force_expected[0][7:0], force_data[47:8], force_data[87:48], force_data[127:88], force_data[7:0],
                           force_expected[0][47:8], force_expected[0][87:48], force_expected[0][127:88], force_expected[0][7:0]));
          end
          void'(force_expected.pop_front());
        end
      end
    end

    // beat held until taken
    if (force_waiting && rst_core_n && (!force_valid || force_data != force_waiting_data)) fail("force beat withdrawn or changed before it was accepted");
    force_waiting = rst_core_n && force_valid && !force_ready;
    force_waiting_data = force_data;

    #(CORE_SKEW_NS);
    force_ready = !force_blocked && random_below(100) < force_ready_pct;
  end

  // RESET MONITORS
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int fab_reset_edges = 0;
  realtime core_reset_fall_at = -1.0;
  realtime core_reset_rise_at = -1.0;
  realtime fab_reset_rise_at = -1.0;
  longint pair_accepts_at_release = 0;
  longint trip_accepts_at_release = 0;
  bit check_ready_after_reset = 1'b0;

  always @(posedge clk_core) begin : core_reset_monitor
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      // The dispatch takes its reset at the third edge, so no beat may move there.
      if (core_reset_edges >= 3 && (pair_ready || trip_ready))
        fail($sformatf("core reset, edge %0d: pair_ready %b trip_ready %b, expected both low", core_reset_edges, pair_ready, trip_ready));
      if (core_reset_edges >= 5 && force_valid)
        fail($sformatf("core reset, edge %0d: force_valid high", core_reset_edges));
    end else begin
      core_reset_edges = 0;
      if (core_release_edges <= 5) core_release_edges++;
      if (check_ready_after_reset && core_release_edges == 5 && !pair_ready)
        fail("pair_ready not high four clk_core cycles after the core reset");
    end
  end

  // DRAIN MONITOR
  // The phase is followed from the commands taken. A drain command is taken
  // only when the tile enters DRAIN, and nothing else may move at the west
  // port until its 256th force beat has been accepted.
  int monitor_phase = PHASE_IDLE;
  int drain_beats = 0;

  always @(posedge clk_core) begin : drain_monitor
    if (!rst_core_n) begin
      monitor_phase = PHASE_IDLE;
      drain_beats = 0;
    end else begin
      if (monitor_phase == PHASE_DRAIN) begin
        if (pair_valid && pair_ready) fail($sformatf("pair beat %h taken in DRAIN after %0d force beats", pair_data, drain_beats));
        if (trip_valid && trip_ready) fail($sformatf("triplet beat %h taken in DRAIN after %0d force beats", trip_data, drain_beats));
        if (force_valid && force_ready) drain_beats++;
        if (drain_beats == 256) monitor_phase = PHASE_DONE;
      end

      if (pair_valid && pair_ready && is_command(pair_data, OP_STEP_START) && (monitor_phase == PHASE_IDLE || monitor_phase == PHASE_DONE)) monitor_phase = PHASE_DENSITY;
      if (pair_valid && pair_ready && is_command(pair_data, OP_ATOM_PHASE) && monitor_phase == PHASE_DENSITY) monitor_phase = PHASE_FORCE;
      if (pair_valid && pair_ready && is_command(pair_data, OP_DRAIN) && monitor_phase == PHASE_FORCE) begin
        monitor_phase = PHASE_DRAIN;
        drain_beats = 0;
      end
    end
  end

  // AHB MONITOR
  bit ahb_error_first = 1'b0;

  always @(posedge clk_fab) begin : ahb_monitor
    if (!rst_fab_n) begin
      fab_reset_edges++;
      ahb_error_first = 1'b0;
      if (fab_reset_edges >= 5 && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("fabric reset, edge %0d: hreadyout %b hresp %b, expected 1 and 0", fab_reset_edges, ahb_hreadyout, ahb_hresp));
    end else begin
      fab_reset_edges = 0;
      if (ahb_hresp && ahb_hreadyout && !ahb_error_first) fail("ERROR response without its first cycle (hreadyout low)");
      if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) fail("ERROR response not completed in its second cycle");
      ahb_error_first = ahb_hresp && !ahb_hreadyout;
    end
  end

  // AHB WAIT STATES
  // Each transfer taken is timed from its address phase to the end of its data
  // phase, in clk_fab cycles with ahb_hreadyout low, by window, direction and
  // response, and held to the window's maximum. Transfers that meet a reset of
  // either domain, or follow one within RESET_CLEAR cycles, are left to the
  // reset runs.
  localparam int WINDOW_REGISTER = 0;
  localparam int WINDOW_RADIAL = 1;
  localparam int WINDOW_EMBED = 2;
  localparam int WINDOW_DERIV = 3;
  localparam int WINDOW_DENSITY = 4;
  localparam int WINDOW_UNMAPPED = 5;
  localparam int WAIT_LIMIT[6] = '{8, 13, 10, 10, 10, 1};  // interface, AHB-Lite slave
  localparam int RESET_CLEAR = 8;

  int wait_window = -1;   // window of the transfer in its data phase, -1 for none
  bit wait_write = 1'b0;
  bit wait_reset = 1'b0;
  int wait_cycles = 0;
  int reset_clear_cycles = 0;
  int wait_count[6][2][2] = '{default: '{default: '{default: 0}}};  // window, write, ERROR
  int wait_min[6][2][2] = '{default: '{default: '{default: 0}}};
  int wait_max[6][2][2] = '{default: '{default: '{default: 0}}};

  function automatic int window_of(logic [15:0] address);
    case (address[15:12])
      4'h0: return WINDOW_REGISTER;
      4'h1: return address[11] ? WINDOW_UNMAPPED : WINDOW_RADIAL;
      4'h2: return address[11:10] != 2'b00 ? WINDOW_UNMAPPED : WINDOW_EMBED;
      4'h3: return address[11] ? WINDOW_UNMAPPED : WINDOW_DERIV;
      4'h4, 4'h5, 4'h6: return WINDOW_DENSITY;
      default: return WINDOW_UNMAPPED;
    endcase
  endfunction

  function automatic string window_name(int window);
    case (window)
      WINDOW_REGISTER: return "registers";
      WINDOW_RADIAL: return "radial table";
      WINDOW_EMBED: return "embedding table";
      WINDOW_DERIV: return "derivative bank";
      WINDOW_DENSITY: return "density banks";
      default: return "unmapped";
    endcase
  endfunction

  function automatic string direction_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  always @(posedge clk_fab) begin : ahb_wait_monitor
    int resp;
    if (!rst_fab_n || !rst_core_n) begin
      reset_clear_cycles = 0;
      wait_reset = 1'b1;
    end else if (reset_clear_cycles < RESET_CLEAR) begin
      reset_clear_cycles++;
    end

    // end of a data phase
    if (wait_window >= 0 && !rst_fab_n) wait_window = -1;
    if (wait_window >= 0) begin
      if (!ahb_hreadyout) wait_cycles++;
      if (ahb_hready) begin
        resp = ahb_hresp ? 1 : 0;
        if (!wait_reset) begin
          if (wait_count[wait_window][wait_write][resp] == 0 || wait_cycles < wait_min[wait_window][wait_write][resp])
            wait_min[wait_window][wait_write][resp] = wait_cycles;
          if (wait_count[wait_window][wait_write][resp] == 0 || wait_cycles > wait_max[wait_window][wait_write][resp])
            wait_max[wait_window][wait_write][resp] = wait_cycles;
          wait_count[wait_window][wait_write][resp]++;
          if (wait_cycles > WAIT_LIMIT[wait_window])
            fail($sformatf("%s %s, %s: hreadyout low for %0d clk_fab cycles, more than %0d",
                           window_name(wait_window), direction_name(wait_write), resp_name(resp), wait_cycles, WAIT_LIMIT[wait_window]));
        end
        wait_window = -1;
      end
    end

    // address phase taken
    if (rst_fab_n && ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      wait_window = window_of(ahb_haddr);
      wait_write = ahb_hwrite;
      wait_reset = !rst_core_n || reset_clear_cycles < RESET_CLEAR;
      wait_cycles = 0;
    end
  end

  function automatic void report_waits();
    for (int window = 0; window < 6; window++) begin
      for (int write = 0; write < 2; write++) begin
        for (int resp = 0; resp < 2; resp++) begin
          if (wait_count[window][write][resp] > 0)
            $display("AHB waits, %s %s %s: %0d to %0d clk_fab cycles over %0d transfers", window_name(window), direction_name(write),
                     resp_name(resp), wait_min[window][write][resp], wait_max[window][write][resp], wait_count[window][write][resp]);
        end
      end
    end
  endfunction

  // AHB MASTER
  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int resp;
    int waits;
    realtime taken_at;   // address phase accepted
  } ahb_op_t;

  int ahb_turn_next = 0;  // callers take turns in order of arrival
  int ahb_turn_now = 0;
  int ahb_wait_limit = 100;

  function automatic ahb_op_t ahb_op(bit write, logic [15:0] address, logic [31:0] wdata);
    ahb_op_t op;
    op.select = 1'b1;
    op.trans = TRANS_NONSEQ;
    op.write = write;
    op.address = address;
    op.size = 3'd2;
    op.wdata = wdata;
    op.rdata = '0;
    op.resp = RESP_HUNG;
    op.waits = 0;
    op.taken_at = -1.0;
    return op;
  endfunction

  // One process drives the bus, and callers post their transfers to it.
  ahb_op_t ahb_posted[$];
  ahb_op_t ahb_answered[$];
  bit ahb_posted_aligned = 1'b0;
  int ahb_posted_count = 0;
  int ahb_answered_count = 0;

  initial begin : ahb_master
    ahb_op_t ops[$];
    int next;
    int address_index;
    int data_index;
    int waits;
    forever begin
      wait (ahb_posted_count != ahb_answered_count);
      ops = ahb_posted;
      next = 0;
      address_index = -1;
      data_index = -1;
      if (!ahb_posted_aligned) begin
        @(posedge clk_fab);
        #(FAB_SKEW_NS);
      end

      forever begin
        // address phase
        if (next < ops.size()) begin
          ahb_hsel = ops[next].select;
          ahb_htrans = ops[next].trans;
          ahb_hwrite = ops[next].write;
          ahb_haddr = ops[next].address;
          ahb_hsize = ops[next].size;
          address_index = next;
          next++;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = TRANS_IDLE;
          address_index = -1;
        end
        if (data_index >= 0) ahb_hwdata = ops[data_index].wdata;

        // wait states
        waits = 0;
        do begin
          @(posedge clk_fab);
          if (!rst_fab_n) break;
          if (!ahb_hready) begin
            waits++;
            if (waits > ahb_wait_limit) break;
          end
        end while (!ahb_hready);
        if (!rst_fab_n) begin
          foreach (ops[i]) if (ops[i].resp == RESP_HUNG) ops[i].resp = RESP_DROPPED;
          break;
        end
        if (waits > ahb_wait_limit) begin
          fail($sformatf("AHB transfer to %h: hreadyout low for %0d clk_fab cycles", ops[data_index >= 0 ? data_index : 0].address, waits));
          break;
        end

        // end of a data phase
        if (data_index >= 0) begin
          ops[data_index].rdata = ahb_hrdata;
          ops[data_index].resp = ahb_hresp ? RESP_ERROR : RESP_OKAY;
          ops[data_index].waits = waits;
          progress_cycle = core_cycle;
        end
        if (address_index >= 0) ops[address_index].taken_at = $realtime;
        data_index = address_index;
        #(FAB_SKEW_NS);
        if (data_index < 0 && next >= ops.size()) break;
      end

      if (!rst_fab_n || waits > ahb_wait_limit) #(FAB_SKEW_NS);
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_answered = ops;
      ahb_answered_count++;
    end
  end

  // HOST SEQUENCES
  logic [31:0] last_status = '0;

  // EXPECTED COUNTERS
  longint expect_pairs = 0;
  longint expect_trips = 0;
  longint expect_discards = 0;
  longint expect_steps = 0;
  longint expect_forces = 0;
  bit expect_abort = 1'b1;
  longint pending_trip_discards = 0;
  int tile_step = -1;

  // CASE SEQUENCE
  int case_segment_base = 0;
  int case_next_segment = 0;
  longint case_trip_base = 0;
  bit case_scheduler_timing = 1'b0;
  bit case_gate_passes = 1'b1;
  bit case_holding = 1'b0;
  longint case_timeout = 60000;
  int case_offers[$];                    // offers.hex of the case, empty for none

  // PIN DRIVERS
  // The sequence class writes these copies, and module processes pass them on to
  // the pins. Verilator does not re-evaluate continuous logic on a signal that is
  // written only from class code, so the design would see a reset release late.
  logic rst_fab_drive = 1'b0;
  logic rst_core_drive = 1'b0;
  logic other_slave_drive = 1'b0;

  initial forever begin
    @(rst_fab_drive);
    rst_fab_n = rst_fab_drive;
  end

  initial forever begin
    @(rst_core_drive);
    rst_core_n = rst_core_drive;
  end

  initial forever begin
    @(other_slave_drive);
    other_slave_wait = other_slave_drive;
  end

  // Tasks live in a class because class methods are compiled once, while
  // module tasks are inlined at every call and made the bench too large.
  localparam int RESET_PORT_ROUNDS = 12;   // core resets of the reset_ports run

  class tile_sequences;

    // CASE FILES
    static task automatic read_hex(string path, int expected_lines);
      int file;
      hex_lines.delete();
      file = $fopen(path, "r");
      if (file == 0) abort_run($sformatf("cannot open %s", path));
      $fclose(file);
      $readmemh(path, hex_lines);
      if (hex_lines.num() == 0) abort_run($sformatf("%s holds no values", path));
      if (expected_lines > 0 && hex_lines.num() != expected_lines) abort_run($sformatf("%s holds %0d values, expected %0d", path, hex_lines.num(), expected_lines));
      for (int i = 0; i < hex_lines.num(); i++) begin
        if (!hex_lines.exists(i)) abort_run($sformatf("%s has no value at line %0d", path, i));
      end
    endtask

    static task automatic load_case(string name);
      string folder;
      if (case_override != "") name = case_override;
      case_name = name;
      folder = {"tests/cases/", name, "/"};
      case_pairs.delete();
      case_trips.delete();
      case_radial.delete();
      case_embed.delete();
      case_config.delete();
      case_forces.delete();
      case_deriv.delete();
      case_banks.delete();
      case_counts.delete();
      case_offers.delete();

      read_hex({folder, "pairs.hex"}, 0);
      for (int i = 0; i < hex_lines.num(); i++) case_pairs.push_back(hex_lines[i][127:0]);
      read_hex({folder, "trips.hex"}, 0);
      for (int i = 0; i < hex_lines.num(); i++) case_trips.push_back(hex_lines[i][127:0]);
      read_hex({folder, "radial.hex"}, 64);
      for (int i = 0; i < 64; i++) case_radial.push_back(hex_lines[i]);
      read_hex({folder, "embed.hex"}, 128);
      for (int i = 0; i < 128; i++) case_embed.push_back(hex_lines[i][63:0]);
      read_hex({folder, "config.hex"}, 11);
      for (int i = 0; i < 11; i++) case_config.push_back(hex_lines[i][31:0]);
      read_hex({folder, "forces.hex"}, 0);
      for (int i = 0; i < hex_lines.num(); i++) case_forces.push_back(hex_lines[i][127:0]);
      read_hex({folder, "deriv.hex"}, 256);
      for (int i = 0; i < 256; i++) case_deriv.push_back(hex_lines[i][63:0]);
      read_hex({folder, "banks.hex"}, 768);
      for (int i = 0; i < 768; i++) case_banks.push_back(hex_lines[i][127:0]);
      read_hex({folder, "counts.hex"}, 6);
      for (int i = 0; i < 6; i++) case_counts.push_back(hex_lines[i][31:0]);

      if (case_counts[0] != case_pairs.size()) abort_run($sformatf("case %s: counts.hex gives %0d pair beats, pairs.hex holds %0d", name, case_counts[0], case_pairs.size()));
      if (case_counts[1] != case_trips.size()) abort_run($sformatf("case %s: counts.hex gives %0d triplet beats, trips.hex holds %0d", name, case_counts[1], case_trips.size()));
      if (case_counts[2] != case_forces.size()) abort_run($sformatf("case %s: counts.hex gives %0d force beats, forces.hex holds %0d", name, case_counts[2], case_forces.size()));
      use_case_streams();
      $display("case %s: %0d pair beats, %0d triplet beats, %0d force beats", name, case_pairs.size(), case_trips.size(), case_forces.size());
    endtask

    // STREAM PLAN
    static function automatic void use_case_streams();
      stream_pairs = case_pairs;
      stream_trips = case_trips;
      stream_forces = case_forces;
    endfunction

    static function automatic void plan_open_segment(int pair_end, int trip_end, int gate, int step);
      plan_segment_pair_end.push_back(pair_end);
      plan_segment_trip_end.push_back(trip_end);
      plan_segment_gate.push_back(gate);
      plan_segment_step.push_back(step);
      plan_segment_pass.push_back(-1);
      plan_segment_pairs.push_back(0);
      plan_segment_trips.push_back(0);
    endfunction

    static function automatic void plan_stream(int start_phase);
      int phase = start_phase;
      int step = -1;
      int trip = 0;
      int segment = 0;
      logic [127:0] beat;
      logic [127:0] triplet;
      bit closed;

      plan_pair_mark.delete();
      plan_pair_phase.delete();
      plan_trip_owner.delete();
      plan_segment_pair_end.delete();
      plan_segment_trip_end.delete();
      plan_segment_gate.delete();
      plan_segment_step.delete();
      plan_segment_pass.delete();
      plan_segment_pairs.delete();
      plan_segment_trips.delete();
      plan_pairs = 0;
      plan_trips = 0;
      plan_discards = 0;
      plan_steps = 0;
      plan_drains = 0;
      plan_last_step = -1;
      plan_error = "";
      foreach (stream_trips[i]) plan_trip_owner.push_back(-1);

      // open segment 0
      plan_open_segment(0, 0, -1, -1);

      for (int p = 0; p < stream_pairs.size() && plan_error == ""; p++) begin
        beat = stream_pairs[p];
        plan_pair_mark.push_back(trip);
        plan_pair_phase.push_back(phase);

        if (beat[127:126] == 2'd1 && beat[3:0] >= 4'd1 && beat[3:0] <= 4'd3) begin
          case (int'(beat[3:0]))
            OP_STEP_START: begin
              if (phase != PHASE_IDLE && phase != PHASE_DONE) plan_error = $sformatf("step start at beat %0d waits for ever", p);
              plan_segment_pair_end[segment] = p + 1;
              plan_segment_trip_end[segment] = trip;
              plan_segment_gate[segment] = PHASE_DENSITY;
              plan_segment_step[segment] = int'(beat[11:8]);
              step = int'(beat[11:8]);
              plan_last_step = step;
              plan_steps++;
              phase = PHASE_DENSITY;
            end
            OP_ATOM_PHASE: begin
              if (phase != PHASE_DENSITY) plan_error = $sformatf("atom-phase command at beat %0d waits for ever", p);
              plan_segment_pair_end[segment] = p + 1;
              plan_segment_trip_end[segment] = trip;
              plan_segment_gate[segment] = PHASE_FORCE;
              plan_segment_step[segment] = step;
              phase = PHASE_FORCE;
            end
            default: begin
              if (phase != PHASE_FORCE) plan_error = $sformatf("drain command at beat %0d waits for ever", p);
              plan_segment_pair_end[segment] = p + 1;
              plan_segment_trip_end[segment] = trip;
              plan_drains++;
              phase = PHASE_DONE;
            end
          endcase
          segment++;
          plan_open_segment(p + 1, trip, -1, -1);
        end else if (beat[127:126] != 2'd0) begin
          plan_discards++;
        end else if (phase != PHASE_DENSITY && phase != PHASE_FORCE) begin
          plan_discards++;
        end else if (int'(beat[100:97]) != step || beat[87] != (phase == PHASE_FORCE)) begin
          plan_discards++;
        end else begin
          plan_pairs++;
          plan_segment_pass[segment] = phase == PHASE_FORCE;
          plan_segment_pairs[segment]++;
          closed = beat[88];
          while (!closed) begin
            if (trip >= stream_trips.size()) begin
              plan_error = $sformatf("pair beat %0d waits for triplets that never come", p);
              break;
            end
            triplet = stream_trips[trip];
            plan_trip_owner[trip] = p;
            trip++;
            if (int'(triplet[44:41]) != step || triplet[40:33] != beat[96:89]) begin
              plan_discards++;
            end else begin
              plan_trips++;
              plan_segment_trips[segment]++;
              closed = triplet[32];
            end
          end
        end
        plan_segment_pair_end[segment] = p + 1;
        plan_segment_trip_end[segment] = trip;
      end

      if (plan_error == "" && trip != stream_trips.size()) plan_error = $sformatf("%0d triplet beats are left with no pair to take them", stream_trips.size() - trip);
      if (segment > 0 && plan_segment_pair_end[segment] == plan_segment_pair_end[segment - 1]) begin
        void'(plan_segment_pair_end.pop_back());
        void'(plan_segment_trip_end.pop_back());
        void'(plan_segment_gate.pop_back());
        void'(plan_segment_step.pop_back());
        void'(plan_segment_pass.pop_back());
        void'(plan_segment_pairs.pop_back());
        void'(plan_segment_trips.pop_back());
      end
    endfunction

    static task automatic check_plan_against_counts();
      plan_stream(PHASE_IDLE);
      if (plan_error != "") abort_run({"case ", case_name, ": ", plan_error});
      if (plan_drains * 256 != case_counts[2]) fail($sformatf("case %s: the stream holds %0d drains, counts.hex gives %0d force beats", case_name, plan_drains, case_counts[2]));
      if (plan_steps != case_counts[3]) fail($sformatf("case %s: the stream holds %0d step starts, counts.hex gives %0d", case_name, plan_steps, case_counts[3]));
      if (plan_pairs != case_counts[4]) fail($sformatf("case %s: the bench reads %0d pairs taken, counts.hex gives %0d", case_name, plan_pairs, case_counts[4]));
      if (plan_discards != case_counts[5]) fail($sformatf("case %s: the bench reads %0d beats discarded, counts.hex gives %0d", case_name, plan_discards, case_counts[5]));
    endtask

    // Add the same offset to every step number, so that a replay after a core
    // reset never carries the aborted step's number.
    static function automatic void shift_steps(int offset);
      foreach (stream_pairs[i]) begin
        if (stream_pairs[i][127:126] == 2'd0) stream_pairs[i][100:97] = stream_pairs[i][100:97] + 4'(offset);
        if (is_command(stream_pairs[i], OP_STEP_START)) stream_pairs[i][11:8] = stream_pairs[i][11:8] + 4'(offset);
      end
      foreach (stream_trips[i]) stream_trips[i][44:41] = stream_trips[i][44:41] + 4'(offset);
    endfunction

    // stale beats put in by the bench
    static function automatic void insert_stale_beats(int pair_count, int trip_count);
      logic [127:0] pairs[$];
      logic [127:0] trips[$];
      logic [127:0] beat;
      int pair_at[int];
      int trip_at[int];
      int place;
      int owner;
      int tries;

      plan_stream(PHASE_IDLE);
      for (int n = 0; n < pair_count; n++) begin
        tries = 0;
        do begin
          place = random_below(stream_pairs.size());
          tries++;
        end while (tries < 1000 && plan_pair_phase[place] != PHASE_DENSITY && plan_pair_phase[place] != PHASE_FORCE);
        if (tries < 1000) pair_at[place] = pair_at.exists(place) ? pair_at[place] + 1 : 1;
      end
      for (int n = 0; n < trip_count; n++) begin
        tries = 0;
        do begin
          place = random_below(stream_trips.size());
          tries++;
        end while (tries < 1000 && plan_trip_owner[place] < 0);
        if (tries < 1000) trip_at[place] = trip_at.exists(place) ? trip_at[place] + 1 : 1;
      end

      foreach (stream_pairs[p]) begin
        if (pair_at.exists(p)) begin
          for (int n = 0; n < pair_at[p]; n++) begin
            beat = {random_word(), random_word(), random_word(), random_word()};
            case (random_below(4))
              0: beat[127:126] = 2'd2 + 2'(random_below(2));
              1: begin
                beat[127:126] = 2'd1;
                beat[3:0] = random_below(2) ? 4'd0 : 4'(random_range(4, 15));
              end
              2: begin
                beat[127:126] = 2'd0;
                beat[88] = 1'b1;
                beat[100:97] = 4'(step_before(p) + random_range(1, 15));
              end
              default: begin
                beat[127:126] = 2'd0;
                beat[88] = 1'b1;
                beat[100:97] = 4'(step_before(p));
                beat[87] = plan_pair_phase[p] == PHASE_DENSITY;
              end
            endcase
            pairs.push_back(beat);
          end
        end
        pairs.push_back(stream_pairs[p]);
      end

      foreach (stream_trips[t]) begin
        if (trip_at.exists(t)) begin
          owner = plan_trip_owner[t];
          for (int n = 0; n < trip_at[t]; n++) begin
            beat = stream_trips[t];
            beat[31:0] = random_word();
            beat[32] = random_below(2);
            if (random_below(2)) beat[44:41] = beat[44:41] + 4'(random_range(1, 15));
            else beat[40:33] = stream_pairs[owner][96:89] + 8'(random_range(1, 255));
            trips.push_back(beat);
          end
        end
        trips.push_back(stream_trips[t]);
      end

      stream_pairs = pairs;
      stream_trips = trips;
    endfunction

    static function automatic int step_before(int pair_index);
      int step = -1;
      for (int p = 0; p < pair_index; p++) begin
        if (is_command(stream_pairs[p], OP_STEP_START)) step = int'(stream_pairs[p][11:8]);
      end
      return step;
    endfunction

    // AHB TRANSFERS
    // Transfers run back to back. With aligned set, the caller is just past a
    // clk_fab edge and the first address phase starts at once.
    static task automatic ahb_run(input ahb_op_t ops_in[$], output ahb_op_t ops[$], input bit aligned);
      int turn;
      int ticket;
      turn = ahb_turn_next;
      ahb_turn_next++;
      while (ahb_turn_now != turn) begin
        @(posedge clk_fab);
        #(FAB_SKEW_NS);
      end
      ahb_posted = ops_in;
      ahb_posted_aligned = aligned;
      ahb_posted_count++;
      ticket = ahb_posted_count;
      wait (ahb_answered_count == ticket);
      ops = ahb_answered;
      ahb_turn_now++;
    endtask

    static task automatic ahb_single(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans, output ahb_op_t result);
      ahb_op_t ops_in[$];
      ahb_op_t ops[$];
      ahb_op_t op;
      op = ahb_op(write, address, wdata);
      op.size = size;
      op.trans = trans;
      ops_in.push_back(op);
      ahb_run(ops_in, ops, 1'b0);
      result = ops[0];
    endtask

    static task automatic ahb_write(logic [15:0] address, logic [31:0] data);
      ahb_op_t result;
      ahb_single(1'b1, address, data, 3'd2, TRANS_NONSEQ, result);
      if (result.resp != RESP_OKAY) fail($sformatf("write %h to %h: %s, expected OKAY", data, address, resp_name(result.resp)));
    endtask

    static task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
      ahb_op_t result;
      ahb_single(1'b0, address, '0, 3'd2, TRANS_NONSEQ, result);
      if (result.resp != RESP_OKAY) fail($sformatf("read of %h: %s, expected OKAY", address, resp_name(result.resp)));
      data = result.rdata;
    endtask

    static task automatic ahb_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      ahb_read(address, data);
      if ((data & mask) != (expected & mask)) fail($sformatf("%s (%h): read %h, expected %h under mask %h", what, address, data, expected, mask));
    endtask

    static task automatic ahb_expect_error(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size, string what);
      ahb_op_t result;
      ahb_single(write, address, wdata, size, TRANS_NONSEQ, result);
      if (result.resp != RESP_ERROR) fail($sformatf("%s: %s to %h size %0d got %s, expected ERROR", what, write ? "write" : "read", address, size, resp_name(result.resp)));
    endtask

    static task automatic ahb_write_block(logic [15:0] addresses[$], logic [31:0] values[$]);
      ahb_op_t ops_in[$];
      ahb_op_t ops[$];
      for (int first = 0; first < addresses.size(); first += 32) begin
        ops_in.delete();
        for (int i = first; i < first + 32 && i < addresses.size(); i++) begin
          ops_in.push_back(ahb_op(1'b1, addresses[i], values[i]));
          if (i > first && addresses[i] == addresses[i - 1] + 16'd4) ops_in[$].trans = TRANS_SEQ;
        end
        ahb_run(ops_in, ops, 1'b0);
        foreach (ops[i]) if (ops[i].resp != RESP_OKAY) fail($sformatf("write %h to %h: %s, expected OKAY", ops[i].wdata, ops[i].address, resp_name(ops[i].resp)));
      end
    endtask

    static task automatic ahb_read_block(logic [15:0] addresses[$], output logic [31:0] values[$]);
      ahb_op_t ops_in[$];
      ahb_op_t ops[$];
      values.delete();
      for (int first = 0; first < addresses.size(); first += 32) begin
        ops_in.delete();
        for (int i = first; i < first + 32 && i < addresses.size(); i++) begin
          ops_in.push_back(ahb_op(1'b0, addresses[i], '0));
          if (i > first && addresses[i] == addresses[i - 1] + 16'd4) ops_in[$].trans = TRANS_SEQ;
        end
        ahb_run(ops_in, ops, 1'b0);
        foreach (ops[i]) begin
          if (ops[i].resp != RESP_OKAY) fail($sformatf("read of %h: %s, expected OKAY", ops[i].address, resp_name(ops[i].resp)));
          values.push_back(ops[i].rdata);
        end
      end
    endtask

    // HOST SEQUENCES
    static task automatic read_status(output logic [31:0] status);
      ahb_read(ADDR_STATUS, status);
      last_status = status;
    endtask

    // STATUS polling, -1 matches anything
    static task automatic wait_status(int phase, int step, int held, longint timeout, string what);
      ahb_op_t result;
      longint start = core_cycle;
      forever begin
        ahb_single(1'b0, ADDR_STATUS, '0, 3'd2, TRANS_NONSEQ, result);
        if (result.resp == RESP_OKAY) begin
          last_status = result.rdata;
          if ((phase < 0 || int'(result.rdata[4:2]) == phase) && (step < 0 || int'(result.rdata[11:8]) == step) && (held < 0 || int'(result.rdata[0]) == held)) return;
        end else if (result.resp == RESP_ERROR) begin
          fail($sformatf("%s: STATUS read got ERROR", what));
        end
        if (core_cycle - start > timeout) abort_run($sformatf("%s: STATUS %h (phase %0d step %0d held %0d) after %0d clk_core cycles", what, last_status, last_status[4:2], last_status[11:8], last_status[0], timeout));
      end
    endtask

    static task automatic write_config();
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      addresses.push_back(ADDR_CMIN);
      addresses.push_back(ADDR_CRANGE);
      for (int w = 0; w < 9; w++) addresses.push_back(ADDR_WEIGHT + 16'(4 * w));
      values = case_config;
      ahb_write_block(addresses, values);
      check_config("configuration after loading");
    endtask

    static task automatic check_config(string what);
      ahb_check(ADDR_CMIN, case_config[0], 32'h0000_0FFF, {what, ", CMIN"});
      ahb_check(ADDR_CRANGE, case_config[1], 32'h0000_0FFF, {what, ", CRANGE"});
      for (int w = 0; w < 9; w++) ahb_check(ADDR_WEIGHT + 16'(4 * w), case_config[2 + w], 32'h0000_FFFF, $sformatf("%s, WEIGHT%0d", what, w));
    endtask

    static task automatic write_tables();
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      for (int n = 0; n < 64; n++) begin
        for (int w = 0; w < 8; w++) begin
          addresses.push_back(ADDR_RADIAL + 16'(32 * n + 4 * w));
          values.push_back(case_radial[n][32 * w +: 32]);
        end
      end
      for (int n = 0; n < 128; n++) begin
        for (int w = 0; w < 2; w++) begin
          addresses.push_back(ADDR_EMBED + 16'(8 * n + 4 * w));
          values.push_back(case_embed[n][32 * w +: 32]);
        end
      end
      ahb_write_block(addresses, values);
    endtask

    static task automatic check_tables(string what);
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      int mismatches = 0;
      for (int n = 0; n < 64; n++) for (int w = 0; w < 8; w++) addresses.push_back(ADDR_RADIAL + 16'(32 * n + 4 * w));
      for (int n = 0; n < 128; n++) for (int w = 0; w < 2; w++) addresses.push_back(ADDR_EMBED + 16'(8 * n + 4 * w));
      ahb_read_block(addresses, values);
      for (int n = 0; n < 64; n++) begin
        for (int w = 0; w < 8; w++) begin
          if (values[8 * n + w] != case_radial[n][32 * w +: 32]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s: radial row %0d word %0d reads %h, expected %h", what, n, w, values[8 * n + w], case_radial[n][32 * w +: 32]));
          end
        end
      end
      for (int n = 0; n < 128; n++) begin
        for (int w = 0; w < 2; w++) begin
          if (values[512 + 2 * n + w] != case_embed[n][32 * w +: 32]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s: embedding row %0d word %0d reads %h, expected %h", what, n, w, values[512 + 2 * n + w], case_embed[n][32 * w +: 32]));
          end
        end
      end
    endtask

    // bank readback
    static task automatic check_banks(int density_rows, bit empty_step, string what);
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      logic [63:0] expected_deriv;
      logic [127:0] expected_row;
      logic [127:0] row;
      int rows[$];
      int mismatches = 0;

      for (int n = 0; n < 256; n++) for (int w = 0; w < 2; w++) addresses.push_back(ADDR_DERIV + 16'(8 * n + 4 * w));
      ahb_read_block(addresses, values);
      for (int n = 0; n < 256; n++) begin
        // A step without pairs gives rb2 = 0, so {Fs, E} is embedding row 0.
        expected_deriv = empty_step ? (n % 2 == 0 ? case_embed[0] : 64'd0) : case_deriv[n];
        if ({values[2 * n + 1], values[2 * n]} != expected_deriv) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: derivative bank address %0d reads %h, expected %h", what, n, {values[2 * n + 1], values[2 * n]}, expected_deriv));
        end
      end

      if (density_rows >= 768) begin
        for (int r = 0; r < 768; r++) rows.push_back(r);
      end else begin
        for (int r = 0; r < density_rows; r++) rows.push_back(random_below(768));
      end
      addresses.delete();
      foreach (rows[i]) for (int w = 0; w < 4; w++) addresses.push_back(ADDR_DENSITY + 16'(4096 * (rows[i] / 256) + 16 * (rows[i] % 256) + 4 * w));
      ahb_read_block(addresses, values);
      foreach (rows[i]) begin
        row = {values[4 * i + 3], values[4 * i + 2], values[4 * i + 1], values[4 * i]};
        expected_row = empty_step ? 128'd0 : case_banks[rows[i]];
        if (row != expected_row) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: density bank %0d address %0d reads %h, expected %h", what, rows[i] / 256, rows[i] % 256, row, expected_row));
        end
      end
      if (mismatches > 8) fail($sformatf("%s: %0d bank words differ in all", what, mismatches));
    endtask

    // EXPECTED COUNTERS
    static function automatic void clear_expectations();
      expect_pairs = 0;
      expect_trips = 0;
      expect_discards = 0;
      expect_steps = 0;
      expect_forces = 0;
      expect_abort = 1'b1;
    endfunction

    static task automatic check_counters(string what);
      ahb_check(ADDR_COUNT_PAIRS, 32'(expect_pairs), '1, {what, ", COUNT_PAIRS"});
      ahb_check(ADDR_COUNT_TRIPLETS, 32'(expect_trips), '1, {what, ", COUNT_TRIPLETS"});
      ahb_check(ADDR_COUNT_DISCARD, 32'(expect_discards), '1, {what, ", COUNT_DISCARD"});
      ahb_check(ADDR_COUNT_STEPS, 32'(expect_steps), '1, {what, ", COUNT_STEPS"});
      ahb_check(ADDR_COUNT_FORCES, 32'(expect_forces), '1, {what, ", COUNT_FORCES"});
    endtask

    static task automatic check_status(int phase, int step, int held, int abort, string what);
      logic [31:0] status;
      read_status(status);
      if (phase >= 0 && int'(status[4:2]) != phase) fail($sformatf("%s: STATUS.phase %0d, expected %0d", what, status[4:2], phase));
      if (step >= 0 && int'(status[11:8]) != step) fail($sformatf("%s: STATUS.step %0d, expected %0d", what, status[11:8], step));
      if (held >= 0 && int'(status[0]) != held) fail($sformatf("%s: STATUS.held %0d, expected %0d", what, status[0], held));
      if (abort >= 0 && int'(status[1]) != abort) fail($sformatf("%s: STATUS.abort %0d, expected %0d", what, status[1], abort));
    endtask

    // CASE SEQUENCE
    static function automatic void push_segment(int segment);
      int pair_first = segment == 0 ? 0 : plan_segment_pair_end[segment - 1];
      int trip_first = segment == 0 ? 0 : plan_segment_trip_end[segment - 1];
      int global_segment = case_segment_base + segment;
      logic [127:0] beat;
      for (int t = trip_first; t < plan_segment_trip_end[segment]; t++) push_trip(stream_trips[t], global_segment);
      for (int p = pair_first; p < plan_segment_pair_end[segment]; p++) begin
        beat = stream_pairs[p];
        if (beat[127:126] != 2'd1 && p < case_offers.size() && case_offers[p] >= FETCH_AFTER) begin
          push_pair(beat, global_segment, 0, case_offers[p] - FETCH_AFTER + 1);
          pair_queue[pair_queue.size() - 1].pace = case_offers[p];
          pair_queue[pair_queue.size() - 1].record = p;
        end else if (beat[127:126] != 2'd1 && p < case_offers.size() && case_offers[p] != 0) begin
          push_pair(beat, global_segment, case_trip_base + plan_pair_mark[p], FETCH_GAP);
          pair_queue[pair_queue.size() - 1].pace = case_offers[p];
          pair_queue[pair_queue.size() - 1].record = p;
        end else if (beat[127:126] != 2'd1) begin
          push_pair(beat, global_segment, -1, 0);
          if (case_offers.size() > 0) pair_queue[pair_queue.size() - 1].record = p;
        end else if (case_scheduler_timing && is_command(beat, OP_ATOM_PHASE)) begin
          push_pair(beat, -1, case_trip_base + plan_pair_mark[p], ATOM_COMMAND_DELAY);
        end else if (case_scheduler_timing && is_command(beat, OP_DRAIN)) begin
          push_pair(beat, -1, case_trip_base + plan_pair_mark[p], DRAIN_COMMAND_DELAY);
        end else begin
          push_pair(beat, -1, -1, 0);
        end
      end
    endfunction

    // The hold set here for loading stays until case_release.
    static task automatic case_start(bit load_tables, bit load_config, int start_phase, bit scheduler_timing, bit gate_passes);
      plan_stream(start_phase);
      if (plan_error != "") abort_run({"stream plan of case ", case_name, ": ", plan_error});
      if (stream_forces.size() != 256 * plan_drains) abort_run($sformatf("case %s: %0d drains but %0d expected force beats", case_name, plan_drains, stream_forces.size()));
      foreach (stream_forces[i]) force_expected.push_back(stream_forces[i]);
      expect_pairs += plan_pairs;
      expect_trips += plan_trips;
      expect_discards += plan_discards + pending_trip_discards;
      pending_trip_discards = 0;
      expect_steps += plan_steps;
      expect_forces += 256 * plan_drains;
      if (plan_last_step >= 0) tile_step = plan_last_step;

      case_segment_base = segment_total;
      segment_total += plan_segment_gate.size();
      case_trip_base = trip_total;
      case_scheduler_timing = scheduler_timing;
      case_gate_passes = gate_passes;
      case_next_segment = 1;
      case_holding = load_tables || load_config;

      if (case_holding) ahb_write(ADDR_CTRL, 32'd1);
      push_segment(0);
      if (case_holding) begin
        wait_status(-1, -1, 1, case_timeout, "hold before the first step start");
        if (load_config) write_config();
        if (load_tables) write_tables();
      end
    endtask

    static task automatic case_release();
      if (case_holding) ahb_write(ADDR_CTRL, 32'd0);
      case_holding = 1'b0;
    endtask

    // Segments up to last_segment, all for -1. With pass gating, a segment
    // waits until STATUS shows the phase that the command before it opens.
    static task automatic case_continue(int last_segment);
      int previous;
      if (last_segment < 0 || last_segment >= plan_segment_gate.size()) last_segment = plan_segment_gate.size() - 1;
      while (case_next_segment <= last_segment) begin
        previous = case_next_segment - 1;
        if (plan_segment_gate[previous] >= 0 && case_gate_passes)
          wait_status(plan_segment_gate[previous], plan_segment_step[previous], -1, case_timeout, $sformatf("case %s, segment %0d", case_name, case_next_segment));
        push_segment(case_next_segment);
        case_next_segment++;
      end
    endtask

    static task automatic run_case(bit load_tables, bit load_config, int start_phase, bit scheduler_timing, bit gate_passes);
      case_start(load_tables, load_config, start_phase, scheduler_timing, gate_passes);
      case_release();
      case_continue(-1);
    endtask

    static function automatic int case_pass_segment(int pass, int which);
      int seen = 0;
      foreach (plan_segment_pass[s]) begin
        if (plan_segment_pass[s] == pass) begin
          if (seen == which) return s;
          seen++;
        end
      end
      return -1;
    endfunction

    static task automatic wait_drained(longint timeout, string what);
      longint start = core_cycle;
      while (pair_queue.size() > 0 || pair_valid || trip_queue.size() > 0 || trip_valid || force_expected.size() > 0) begin
        @(posedge clk_core);
        if (core_cycle - start > timeout)
          abort_run($sformatf("%s: streams not drained after %0d cycles: %0d pair beats and %0d triplet beats queued, %0d force beats missing",
                              what, timeout, pair_queue.size(), trip_queue.size(), force_expected.size()));
      end
    endtask

    // closing check at the next step start
    static task automatic finish_case(int density_rows, bit check_deriv_and_banks, string what);
      int step;
      wait_drained(case_timeout, what);
      step = (tile_step + 1) % 16;
      ahb_write(ADDR_CTRL, 32'd1);
      push_pair(command_beat(OP_STEP_START, step), -1, -1, 0);
      push_pair(command_beat(OP_ATOM_PHASE, step), -1, -1, 0);
      push_pair(command_beat(OP_DRAIN, step), -1, -1, 0);
      wait_status(PHASE_DONE, -1, 1, case_timeout, {what, ", hold at the closing step start"});
      check_status(PHASE_DONE, tile_step, 1, expect_abort, {what, ", held"});
      if (check_deriv_and_banks) check_banks(density_rows, 1'b0, what);
      check_counters({what, ", held"});

      ahb_write(ADDR_CTRL, 32'd0);
      for (int a = 0; a < 256; a++) force_expected.push_back(zero_force_beat(a));
      expect_steps++;
      expect_forces += 256;
      tile_step = step;
      wait_drained(case_timeout, {what, ", step without pairs"});
      wait_status(PHASE_DONE, step, 0, case_timeout, {what, ", end of the step without pairs"});
      repeat (32) @(posedge clk_core);
      check_counters({what, ", after the step without pairs"});
      if (pair_valid || trip_valid || force_valid) fail($sformatf("%s: streams not idle at the end (pair_valid %b trip_valid %b force_valid %b)", what, pair_valid, trip_valid, force_valid));
    endtask

    // RESETS
    static task automatic power_on_reset(int core_cycles, int fab_cycles);
      rst_core_drive = 1'b0;
      rst_fab_drive = 1'b0;
      fork
        begin
          repeat (core_cycles) @(posedge clk_core);
          #(random_range(60, core_high_ps - 60) / 1000.0);
          rst_core_drive = 1'b1;
          core_reset_rise_at = $realtime;
        end
        begin
          repeat (fab_cycles) @(posedge clk_fab);
          #(FAB_SKEW_NS) rst_fab_drive = 1'b1;
          fab_reset_rise_at = $realtime;
        end
      join
      clear_expectations();
      repeat (6) @(posedge clk_fab);
    endtask

    // core reset between clock edges
    static task automatic core_reset_assert();
      @(posedge clk_core);
      #(random_range(60, core_high_ps - 60) / 1000.0);
      force_ignore = 1'b1;
      rst_core_drive = 1'b0;
      core_reset_fall_at = $realtime;
    endtask

    static task automatic core_reset_release_after(int cycles);
      repeat (cycles) @(posedge clk_core);
      #(random_range(60, core_high_ps - 60) / 1000.0);
      rst_core_drive = 1'b1;
      core_reset_rise_at = $realtime;
      pair_accepts_at_release = pair_accepts;
      trip_accepts_at_release = trip_accepts;
    endtask

    // fabric reset, then a transfer in its first cycle
    static task automatic fab_reset_then_access(int delay, int length, bit write, logic [15:0] address, logic [31:0] wdata, output ahb_op_t first);
      ahb_op_t ops_in[$];
      ahb_op_t ops[$];
      @(posedge clk_fab);
      repeat (delay) @(posedge clk_fab);
      #(FAB_SKEW_NS) rst_fab_drive = 1'b0;
      repeat (length) @(posedge clk_fab);
      #(FAB_SKEW_NS) rst_fab_drive = 1'b1;
      fab_reset_rise_at = $realtime;
      ops_in.push_back(ahb_op(write, address, wdata));
      ahb_run(ops_in, ops, 1'b1);
      first = ops[0];
    endtask

    // Command beats are withdrawn from the sources while the core is in reset,
    // because the phase that would take them is gone.
    static task automatic withdraw_commands();
      withdraw_request = 1'b1;
      while (withdraw_request) @(posedge clk_core);
    endtask

    // A core reset of the given length, with the command beats withdrawn while it lasts.
    static task automatic core_reset_pulse(int cycles);
      core_reset_assert();
      fork
        begin
          repeat (5) @(posedge clk_core);
          withdraw_commands();
        end
        core_reset_release_after(cycles);
      join
    endtask

    // state after a core reset
    static task automatic check_after_core_reset(string what);
      longint leftover;
      while ($realtime < core_reset_rise_at + 5 * 2.0 + 0.5) @(posedge clk_fab);
      force_expected.delete();
      force_ignore = 1'b0;
      clear_expectations();
      for (int n = 0; n < 4000 && (pair_queue.size() > 0 || pair_valid); n++) @(posedge clk_core);
      if (pair_queue.size() > 0 || pair_valid) begin
        fail($sformatf("%s: %0d pair beats not discarded in IDLE after 4000 cycles (pair_ready %b)", what, pair_queue.size(), pair_ready));
        flush_request = 1'b1;
        while (flush_request) @(posedge clk_core);
      end
      repeat (16) @(posedge clk_core);
      leftover = pair_accepts - pair_accepts_at_release;
      expect_discards = leftover;

      // Leftover triplets wait in IDLE, and the first pair of the next step
      // discards them by their step number.
      pending_trip_discards = (trip_accepts - trip_accepts_at_release) + trip_queue.size();
      check_status(PHASE_IDLE, -1, 0, 1, {what, ", after the reset"});
      check_counters($sformatf("%s, %0d leftover beats discarded", what, leftover));
      ahb_check(ADDR_CTRL, 32'd0, 32'h1, {what, ", CTRL.hold after the reset"});
      ahb_check(ADDR_CMIN, 32'd0, '1, {what, ", CMIN after the reset"});
      ahb_check(ADDR_CRANGE, 32'd0, '1, {what, ", CRANGE after the reset"});
      for (int w = 0; w < 9; w++) ahb_check(ADDR_WEIGHT + 16'(4 * w), 32'd0, '1, $sformatf("%s, WEIGHT%0d after the reset", what, w));
    endtask

    // AHB outcome around a core reset. A transfer taken while the core is in
    // reset gets ERROR; one cut by the reset gets ERROR or completed before it;
    // one taken within five clk_fab cycles after the release may get ERROR.
    static function automatic void judge_core_reset_transfer(ahb_op_t op, logic [31:0] old_value, logic [31:0] new_value, logic [31:0] mask, string what);
      realtime settle = core_reset_rise_at + 5 * 2.0;
      if (op.resp == RESP_DROPPED || op.resp == RESP_HUNG) begin
        fail($sformatf("%s: transfer got %s", what, resp_name(op.resp)));
      end else if (op.taken_at >= core_reset_fall_at + 2 * core_period_ns && op.taken_at <= core_reset_rise_at) begin
        if (op.resp != RESP_ERROR) fail($sformatf("%s: taken at %0.3f ns with the core in reset (%0.3f to %0.3f ns), got %s %h, expected ERROR", what, op.taken_at, core_reset_fall_at, core_reset_rise_at, resp_name(op.resp), op.rdata));
      end else if (op.taken_at < core_reset_fall_at + 2 * core_period_ns) begin
        if (op.resp == RESP_OKAY && !op.write && (op.rdata & mask) != (old_value & mask))
          fail($sformatf("%s: taken before the reset, read %h OKAY, expected ERROR or %h", what, op.rdata, old_value));
      end else if (op.taken_at <= settle) begin
        if (op.resp == RESP_OKAY && !op.write && (op.rdata & mask) != (new_value & mask))
          fail($sformatf("%s: taken %0.3f ns after the release, read %h OKAY, expected ERROR or %h", what, op.taken_at - core_reset_rise_at, op.rdata, new_value));
      end else begin
        if (op.resp != RESP_OKAY) fail($sformatf("%s: taken %0.3f ns after the release, got %s, expected OKAY", what, op.taken_at - core_reset_rise_at, resp_name(op.resp)));
        else if (!op.write && (op.rdata & mask) != (new_value & mask)) fail($sformatf("%s: read %h, expected %h", what, op.rdata, new_value));
      end
    endfunction

    // RUN: WORKLOAD
    static task automatic test_workload();
      int pass_segment;
      longint first_cycle;
      longint cycles;
      real rate;
      real lowest = 1000.0;
      real beat_cycles;
      realtime start_ns;

      load_case("workload");
      check_plan_against_counts();
      power_on_reset(16, 8);
      case_start(1'b1, 1'b1, PHASE_IDLE, 1'b1, 1'b1);
      case_release();
      start_ns = $realtime;
      case_continue(-1);
      wait_drained(case_timeout, "workload");

      // pass rates
      first_cycle = -1;
      foreach (plan_segment_pass[s]) begin
        if (plan_segment_pass[s] < 0) continue;
        pass_segment = case_segment_base + s;
        if (!segment_first.exists(pass_segment)) begin
          fail($sformatf("workload segment %0d: no beat accepted", s));
          continue;
        end
        if (first_cycle < 0) first_cycle = segment_first[pass_segment];
        cycles = segment_last[pass_segment] - segment_first[pass_segment] + 1;
        beat_cycles = 4.0 * plan_segment_pairs[s] / lanes;
        if (plan_segment_trips[s] > beat_cycles) beat_cycles = plan_segment_trips[s];
        rate = 100.0 * beat_cycles / cycles;
        $display("workload %s pass: P %0d T %0d C %0d, rate %0.2f %%", plan_segment_pass[s] ? "force" : "density", plan_segment_pairs[s], plan_segment_trips[s], cycles, rate);
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE pass_rate_pct %0.2f", lowest);
      $display("FIGURE cycles %0d", force_last_accept - first_cycle + 1);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);

      finish_case(768, 1'b1, "workload");
    endtask

    // RUN: BURST
    // Pairs of 8 triplets ahead of and behind runs of pairs with 0 and 1
    // triplets. The acceptance rule of the specification bounds the waits at
    // the ports: a pair beat of a pass waits at least a cycle, and a triplet
    // whose pair is in screening (every triplet after its pair's first) waits
    // at most one cycle without the last flag and three with it. A beat taken
    // in its first cycle at the port has waited no cycle. Each pass must also
    // keep within the cycles that the schedule model gives it.
    static task automatic test_burst();
      longint first_trip;
      longint wait_other = 0;
      longint wait_last = 0;
      longint checked = 0;
      longint cycles;
      int pass_segment;

      load_case("burst");
      check_plan_against_counts();
      power_on_reset(16, 8);
      pair_wait_least = -1;
      pair_wait_count = 0;
      first_trip = trip_total;
      run_case(1'b1, 1'b1, PHASE_IDLE, 1'b1, 1'b1);
      wait_drained(case_timeout, "burst");

      for (longint i = first_trip + 1; i < trip_total; i++) begin
        if (!trip_accept_at.exists(i) || !trip_offer_at.exists(i) || !trip_last_flag.exists(i - 1)) begin
          fail($sformatf("burst: triplet %0d not seen at the port", i - first_trip));
          continue;
        end
        if (trip_last_flag[i - 1]) continue;
        checked++;
        if (trip_last_flag[i] && trip_accept_at[i] - trip_offer_at[i] > wait_last) wait_last = trip_accept_at[i] - trip_offer_at[i];
        if (!trip_last_flag[i] && trip_accept_at[i] - trip_offer_at[i] > wait_other) wait_other = trip_accept_at[i] - trip_offer_at[i];
      end
      $display("burst: %0d triplets of pairs in screening, most cycles waited %0d without and %0d with the last flag; %0d pair beats, fewest cycles waited %0d",
               checked, wait_other, wait_last, pair_wait_count, pair_wait_least);
      if (checked == 0 || wait_other > 1 || wait_last > 3) fail("burst: a triplet waited longer than the acceptance rule allows");
      if (pair_wait_count == 0 || pair_wait_least < 1) fail("burst: a pair beat was taken without waiting a cycle");

      foreach (plan_segment_pass[s]) begin
        if (plan_segment_pass[s] < 0) continue;
        pass_segment = case_segment_base + s;
        if (!segment_first.exists(pass_segment)) begin
          fail($sformatf("burst segment %0d: no beat accepted", s));
          continue;
        end
        cycles = segment_last[pass_segment] - segment_first[pass_segment] + 1;
        $display("burst %s pass: P %0d T %0d C %0d (limit %0d)", plan_segment_pass[s] ? "force" : "density",
                 plan_segment_pairs[s], plan_segment_trips[s], cycles, BURST_PASS_CYCLES);
        if (cycles > BURST_PASS_CYCLES) fail($sformatf("burst: pass of %0d cycles", cycles));
      end
      finish_case(768, 1'b1, "burst");

      // force-pass groups with coefficient rows in flight
      load_case("fetch");
      check_plan_against_counts();
      read_hex({"tests/cases/", case_name, "/offers.hex"}, case_pairs.size());
      for (int i = 0; i < case_pairs.size(); i++) case_offers.push_back(int'(hex_lines[i][7:0]));
      pair_first_edge.delete();
      pair_take_edge.delete();
      slot_known = 1'b0;
      run_case(1'b0, 1'b0, PHASE_DONE, 1'b1, 1'b1);
      wait_drained(case_timeout, "fetch");
      check_fetch_timing("fetch");
      finish_case(0, 1'b0, "fetch");
    endtask

    // Largest slot cycle of the lane at or before an edge.
    static function automatic longint last_slot(longint cycle);
      return cycle - ((cycle - slot_edge) % 4 + 4) % 4;
    endfunction

    // A pair whose atom no buffer holds gets a fetch that starts in the beat's
    // second cycle at the port (o + 1, with o its first cycle there), and its
    // rows are in place at the earliest in the fifth cycle of the fetch,
    // o + 5. A pair that has not started is committed only when it can start
    // in the lane's first slot after that cycle, so it is committed at the
    // earliest in the last slot cycle at or before o + 4. A lone pair without
    // triplets on an idle lane is taken in the first cycle in which it could
    // be committed, which is a slot cycle, at most five cycles after o, so the
    // first of them fixes the slot cycles. A group starts after an idle gap
    // that lets the prefetch walk up to atom 127, and its atoms are two or
    // more apart, so the first pair of each of them gets a fetch of its own.
    //
    // A pair enters screening only once it has started or a buffer holds or
    // fetches its atom. The first two atoms of a group take the two free
    // buffers, and a buffer is refetched only 8 cycles after the last start
    // that used it. The first pair of the group starts at the earliest in the
    // first slot cycle after o + 4, so no triplet of a third atom's first
    // pair is taken before 12 cycles after the last slot cycle at or before
    // that o + 4.
    static task automatic check_fetch_timing(string what);
      int force_segment = case_pass_segment(1, 0);
      int in_group[int];
      int home;
      bit fresh;                         // the first pair of its atom, which no buffer holds ahead
      int probes = 0;
      int checked = 0;
      int at_bound = 0;
      int group_fresh = 0;               // first pairs of their atoms in the group so far
      longint group_edge = 0;            // first cycle at the port of the group's first of them
      int waited = 0;
      longint least_ahead = -1;
      longint first_trip;
      longint first_edge;
      longint bound;
      longint taken;
      longint last_trip;

      if (force_segment < 0) abort_run({what, ": no force pass in the case"});
      if (!slot_known) begin
        fail({what, ": no lone pair was taken, so the slot cycles are not known"});
        return;
      end
      for (int p = (force_segment > 0 ? plan_segment_pair_end[force_segment - 1] : 0); p < plan_segment_pair_end[force_segment]; p++) begin
        if (stream_pairs[p][127:126] != 2'd0) continue;
        if (!pair_first_edge.exists(p)) begin
          fail($sformatf("%s: pair beat %0d not seen at the port", what, p));
          continue;
        end
        if (case_offers[p] != 0 && case_offers[p] < FETCH_AFTER) begin
          in_group.delete();
          group_fresh = 0;
        end
        home = int'(stream_pairs[p][78:72]);
        first_edge = pair_first_edge[p];
        taken = -1;
        fresh = !in_group.exists(home) && !in_group.exists(home - 1) && home < 126;
        if (fresh) begin
          if (group_fresh == 0) group_edge = first_edge;
          group_fresh++;
        end
        if (fresh && !stream_pairs[p][88] && group_fresh >= 3) begin
          first_trip = case_trip_base + plan_pair_mark[p];
          if (!trip_accept_at.exists(first_trip)) begin
            fail($sformatf("%s: first triplet of the pair of atom %0d not taken", what, home));
          end else begin
            waited++;
            bound = last_slot(group_edge + 4) + 12;
            if (least_ahead < 0 || trip_accept_at[first_trip] + 1 - bound < least_ahead) least_ahead = trip_accept_at[first_trip] + 1 - bound;
            if (trip_accept_at[first_trip] + 1 < bound)
              fail($sformatf("%s: first triplet of the pair of atom %0d taken %0d cycles after the group's first cycle at the port, before a buffer can fetch its atom (%0d)",
                             what, home, trip_accept_at[first_trip] + 1 - group_edge, bound - group_edge));
          end
        end
        bound = last_slot(first_edge + 4);
        if (fresh && stream_pairs[p][88]) begin
          taken = pair_take_edge[p];
          if (case_offers[p] == FETCH_PROBE) begin
            probes++;
            if (last_slot(taken) != taken || taken - first_edge > 5)
              fail($sformatf("%s: lone pair of atom %0d taken %0d cycles after its first cycle at the port, %0d cycles after a slot cycle",
                             what, home, taken - first_edge, taken - last_slot(taken)));
          end
        end else if (fresh) begin
          last_trip = case_trip_base + plan_pair_mark[p + 1] - 1;
          if (trip_accept_at.exists(last_trip)) taken = trip_accept_at[last_trip] + 1;
          else fail($sformatf("%s: last triplet of the pair of atom %0d not taken", what, home));
        end
        if (taken >= 0) begin
          checked++;
          if (taken == bound) at_bound++;
          if (taken < bound)
            fail($sformatf("%s: pair of atom %0d committed %0d cycles after its first cycle at the port, before its rows can be in place at the lane's next slot (%0d)",
                           what, home, taken - first_edge, bound - first_edge));
        end
        in_group[home] = 1;
      end
      $display("%s: %0d lone pairs taken in slot cycles, %0d pairs with a fetch of their own, %0d of them committed in the earliest cycle", what, probes, checked, at_bound);
      $display("%s: %0d third atoms of a group waited for a buffer, first triplet taken at least %0d cycles after the bound", what, waited, least_ahead);
      if (probes == 0 || checked == 0 || waited == 0) fail({what, ": nothing judged"});
    endtask

    // RUN: SMALL ATOMS
    static task automatic test_small();
      load_case("small_atoms");
      check_plan_against_counts();
      power_on_reset(16, 8);
      run_case(1'b1, 1'b1, PHASE_IDLE, 1'b1, 1'b1);
      wait_drained(case_timeout, "small atoms, commands at 24 and 28 cycles");

      pair_idle_pct = 15;
      trip_idle_pct = 15;
      run_case(1'b0, 1'b0, PHASE_DONE, 1'b0, 1'b0);
      wait_drained(case_timeout, "small atoms, early commands");
      pair_idle_pct = 0;
      trip_idle_pct = 0;
      finish_case(768, 1'b1, "small atoms");

      load_case("saturation");
      check_plan_against_counts();
      run_case(1'b1, 1'b1, PHASE_DONE, 1'b1, 1'b1);
      wait_drained(case_timeout, "saturation");
      finish_case(768, 1'b1, "saturation");

      // Booth digit patterns of CMIN and CRANGE
      // Every pair is partly screened, so its forces carry the factor. The
      // derivative bank and 96 density rows close each case but the last.
      for (int k = 0; k < 8; k++) begin
        load_case($sformatf("screen_digits/%0d", k));
        check_plan_against_counts();
        run_case(k == 0, 1'b1, PHASE_DONE, 1'b1, 1'b1);
        wait_drained(case_timeout, case_name);
        finish_case(k == 7 ? 768 : 96, 1'b1, case_name);
      end

      // Bit 14 of the pair squares
      // Its pairs lie between 4 A and the table end, so the case brings its
      // own radial table with the cutoff out there.
      load_case("screen_square");
      check_plan_against_counts();
      run_case(1'b1, 1'b1, PHASE_DONE, 1'b1, 1'b1);
      wait_drained(case_timeout, case_name);
      finish_case(768, 1'b1, case_name);

      // Embedding slopes that put Fs * nf on a half
      // Ties of both parities of Fv and of the product's quotient.
      load_case("energy_ties");
      check_plan_against_counts();
      run_case(1'b1, 1'b1, PHASE_DONE, 1'b1, 1'b1);
      wait_drained(case_timeout, case_name);
      finish_case(768, 1'b1, case_name);
    endtask

    // RUN: COLLISIONS
    static task automatic test_collisions();
      load_case("collisions");
      check_plan_against_counts();
      power_on_reset(16, 8);
      run_case(1'b1, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      finish_case(768, 1'b1, "collisions");

      load_case("sparse");
      check_plan_against_counts();
      run_case(1'b1, 1'b1, PHASE_DONE, 1'b1, 1'b1);
      wait_drained(case_timeout, "sparse");
      check_fetch_cost("sparse");
      finish_case(768, 1'b1, "sparse");
    endtask

    // Two coefficient buffers let the force pass keep the density pass's pace,
    // except for a frame for each home atom with a single pair. Five more
    // frames cover the first fetch and the start of the pass.
    static task automatic check_fetch_cost(string what);
      int density_segment = case_pass_segment(0, 0);
      int force_segment = case_pass_segment(1, 0);
      int single = 0;
      int count[int];
      longint density_cycles;
      longint force_cycles;
      longint allowed;

      if (density_segment < 0 || force_segment < 0) abort_run({what, ": no density or force pass in the case"});
      for (int p = (force_segment > 0 ? plan_segment_pair_end[force_segment - 1] : 0); p < plan_segment_pair_end[force_segment]; p++) begin
        if (stream_pairs[p][127:126] == 2'd0 && stream_pairs[p][87]) begin
          if (!count.exists(int'(stream_pairs[p][78:72]))) count[int'(stream_pairs[p][78:72])] = 0;
          count[int'(stream_pairs[p][78:72])]++;
        end
      end
      foreach (count[atom]) if (count[atom] == 1) single++;

      if (!segment_first.exists(case_segment_base + density_segment) || !segment_first.exists(case_segment_base + force_segment)) begin
        fail({what, ": a pass took no beat"});
        return;
      end
      density_cycles = segment_last[case_segment_base + density_segment] - segment_first[case_segment_base + density_segment] + 1;
      force_cycles = segment_last[case_segment_base + force_segment] - segment_first[case_segment_base + force_segment] + 1;
      allowed = density_cycles + 4 * single + 20;
      $display("%s: density pass %0d cycles, force pass %0d cycles, %0d of %0d home atoms with a single pair, limit %0d", what, density_cycles, force_cycles, single, count.num(), allowed);
      if (force_cycles > allowed) fail($sformatf("%s: force pass took %0d cycles, more than %0d", what, force_cycles, allowed));
    endtask

    // RUN: STALE
    static task automatic test_stale();
      load_case("stale");
      check_plan_against_counts();
      power_on_reset(16, 8);
      run_case(1'b1, 1'b1, PHASE_IDLE, 1'b0, 1'b0);
      wait_drained(case_timeout, "stale case");
      check_counters("stale case");

      // the collisions case with stale beats put in by the bench
      load_case("collisions");
      insert_stale_beats(24, 24);
      run_case(1'b1, 1'b1, PHASE_DONE, 1'b0, 1'b0);
      finish_case(768, 1'b1, "collisions with inserted stale beats");
    endtask

    // RUN: BACKPRESSURE
    static task automatic test_backpressure();
      longint forces_before;
      int block_at;
      logic [31:0] data;
      bit blocker_done = 1'b0;

      load_case("collisions");
      power_on_reset(16, 8);
      force_ready_pct = 60;
      forces_before = force_accepts;
      block_at = random_range(1, 250);
      fork
        begin
          // a step start waits behind a blocked drain
          while (force_accepts < forces_before + block_at) @(posedge clk_core);
          @(posedge clk_core);
          force_blocked = 1'b1;
          repeat (400) @(posedge clk_core);
          check_status(PHASE_DRAIN, -1, -1, -1, "blocked drain");
          ahb_check(ADDR_COUNT_STEPS, 32'd1, '1, "blocked drain, COUNT_STEPS");
          ahb_read(ADDR_COUNT_FORCES, data);
          if (longint'(data) != force_accepts - forces_before) fail($sformatf("blocked drain: COUNT_FORCES %0d, %0d beats accepted", data, force_accepts - forces_before));
          if (pair_queue.size() > 0 && !pair_valid) fail("blocked drain: the next step start is not offered");
          repeat (2500) @(posedge clk_core);
          check_status(PHASE_DRAIN, -1, -1, -1, "blocked drain, later");
          force_blocked = 1'b0;
          blocker_done = 1'b1;
        end
      join_none

      run_case(1'b1, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      shift_steps(5);
      run_case(1'b0, 1'b0, PHASE_DONE, 1'b0, 1'b1);
      wait (blocker_done);

      // long stretches with force_ready low
      use_case_streams();
      fork
        begin
          repeat (6) begin
            repeat (random_range(50, 400)) @(posedge clk_core);
            force_blocked = 1'b1;
            repeat (random_range(300, 1500)) @(posedge clk_core);
            force_blocked = 1'b0;
          end
        end
      join_none
      force_ready_pct = 30;
      run_case(1'b0, 1'b0, PHASE_DONE, 1'b0, 1'b0);
      wait_drained(case_timeout, "backpressure, third step");
      force_blocked = 1'b0;
      force_ready_pct = 100;
      finish_case(768, 1'b1, "backpressure");
    endtask

    // RUN: AHB
    static task automatic test_ahb();
      ahb_op_t ops_in[$];
      ahb_op_t ops[$];
      ahb_op_t result;
      logic [31:0] data;
      logic [31:0] pattern[$];
      logic [15:0] addresses[$];
      logic [31:0] values[$];
      logic [15:0] address;
      logic [15:0] unmapped[$];
      logic [15:0] read_only[$];

      load_case("collisions");
      power_on_reset(16, 8);

      // state after reset
      check_status(PHASE_IDLE, -1, 0, 1, "after reset");
      ahb_check(ADDR_CTRL, 32'd0, '1, "CTRL after reset");
      ahb_check(ADDR_CMIN, 32'd0, '1, "CMIN after reset");
      ahb_check(ADDR_CRANGE, 32'd0, '1, "CRANGE after reset");
      for (int w = 0; w < 9; w++) ahb_check(ADDR_WEIGHT + 16'(4 * w), 32'd0, '1, $sformatf("WEIGHT%0d after reset", w));
      check_counters("after reset");

      // STATUS_CLEAR
      ahb_write(ADDR_STATUS_CLEAR, 32'hFFFF_FFFD);
      check_status(-1, -1, -1, 1, "STATUS_CLEAR without bit 1");
      ahb_write(ADDR_STATUS_CLEAR, 32'h0000_0002);
      check_status(PHASE_IDLE, -1, 0, 0, "STATUS_CLEAR bit 1");
      expect_abort = 1'b0;

      // CTRL
      ahb_write(ADDR_CTRL, 32'hFFFF_FFFE);
      ahb_check(ADDR_CTRL, 32'd0, '1, "CTRL written with bit 0 clear");

      // IDLE, BUSY and unselected transfers
      ops_in.delete();
      ops_in.push_back(ahb_op(1'b1, ADDR_CTRL, 32'd1));
      ops_in[$].trans = TRANS_IDLE;
      ops_in.push_back(ahb_op(1'b1, ADDR_CTRL, 32'd1));
      ops_in[$].trans = TRANS_BUSY;
      ops_in.push_back(ahb_op(1'b1, ADDR_CTRL, 32'd1));
      ops_in[$].select = 1'b0;
      ops_in.push_back(ahb_op(1'b0, ADDR_STATUS, 32'd0));
      ops_in[$].trans = TRANS_BUSY;
      ops_in.push_back(ahb_op(1'b1, ADDR_CMIN, 32'd5));
      ops_in[$].trans = TRANS_IDLE;
      ahb_run(ops_in, ops, 1'b0);
      foreach (ops[i]) if (ops[i].resp != RESP_OKAY || ops[i].waits != 0) fail($sformatf("IDLE, BUSY or unselected transfer %0d: %s after %0d wait cycles, expected OKAY with none", i, resp_name(ops[i].resp), ops[i].waits));
      ahb_check(ADDR_CTRL, 32'd0, '1, "CTRL after IDLE, BUSY and unselected writes");
      ahb_check(ADDR_CMIN, 32'd0, '1, "CMIN after an IDLE write");

      // size and alignment
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_expect_error(1'b1, ADDR_CTRL, 32'd1, 3'(size), "wrong HSIZE");
        ahb_expect_error(1'b0, ADDR_STATUS, 32'd0, 3'(size), "wrong HSIZE");
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_expect_error(1'b1, ADDR_CTRL + 16'(offset), 32'd1, 3'd2, "unaligned");
        ahb_expect_error(1'b0, ADDR_COUNT_PAIRS + 16'(offset), 32'd0, 3'd2, "unaligned");
      end
      ahb_check(ADDR_CTRL, 32'd0, '1, "CTRL after refused writes");

      // held accesses without hold
      ahb_expect_error(1'b1, ADDR_CMIN, 32'd7, 3'd2, "configuration write without hold");
      ahb_expect_error(1'b1, ADDR_WEIGHT + 16'd8, 32'd7, 3'd2, "configuration write without hold");
      ahb_expect_error(1'b1, ADDR_RADIAL + 16'h0104, 32'd7, 3'd2, "radial table write without hold");
      ahb_expect_error(1'b1, ADDR_EMBED + 16'h0010, 32'd7, 3'd2, "embedding table write without hold");
      ahb_expect_error(1'b0, ADDR_RADIAL + 16'h0104, 32'd0, 3'd2, "radial table read without hold");
      ahb_expect_error(1'b0, ADDR_EMBED + 16'h0010, 32'd0, 3'd2, "embedding table read without hold");
      ahb_expect_error(1'b0, ADDR_DERIV + 16'h0008, 32'd0, 3'd2, "derivative bank read without hold");
      for (int b = 0; b < 3; b++) ahb_expect_error(1'b0, ADDR_DENSITY + 16'(4096 * b + 16 * 9 + 4), 32'd0, 3'd2, "density bank read without hold");
      ahb_check(ADDR_CMIN, 32'd0, '1, "CMIN after a refused write");
      ahb_check(ADDR_WEIGHT + 16'd8, 32'd0, '1, "WEIGHT2 after a refused write");

      // unmapped and read-only, before and under hold
      unmapped = '{16'h000C, 16'h0018, 16'h001C, 16'h0044, 16'h0060, 16'h007C, 16'h0094, 16'h00FC, 16'h0100, 16'h0FFC,
                   16'h1800, 16'h1FFC, 16'h2400, 16'h2FFC, 16'h3800, 16'h3FFC, 16'h7000, 16'h8000, 16'hC000, 16'hFFFC};
      read_only = '{ADDR_STATUS, ADDR_COUNT_PAIRS, ADDR_COUNT_TRIPLETS, ADDR_COUNT_DISCARD, ADDR_COUNT_STEPS, ADDR_COUNT_FORCES};
      foreach (unmapped[i]) begin
        ahb_expect_error(1'b0, unmapped[i], 32'd0, 3'd2, "unmapped read");
        ahb_expect_error(1'b1, unmapped[i], 32'h1234_5678, 3'd2, "unmapped write");
      end
      foreach (read_only[i]) ahb_expect_error(1'b1, read_only[i], 32'hFFFF_FFFF, 3'd2, "read-only register write");
      check_counters("after refused counter writes");
      check_status(PHASE_IDLE, -1, 0, 0, "after a refused STATUS write");

      // hold at the first step start
      case_start(1'b1, 1'b0, PHASE_IDLE, 1'b0, 1'b1);
      check_status(PHASE_IDLE, -1, 1, 0, "held before the first step start");
      ahb_check(ADDR_COUNT_STEPS, 32'd0, '1, "COUNT_STEPS while the step start is held");

      foreach (unmapped[i]) ahb_expect_error(1'b1, unmapped[i], 32'h1234_5678, 3'd2, "unmapped write under hold");
      foreach (read_only[i]) ahb_expect_error(1'b1, read_only[i], 32'hFFFF_FFFF, 3'd2, "read-only register write under hold");
      ahb_expect_error(1'b1, ADDR_DERIV + 16'h0100, 32'd1, 3'd2, "derivative bank write");
      for (int b = 0; b < 3; b++) ahb_expect_error(1'b1, ADDR_DENSITY + 16'(4096 * b + 16 * 200 + 8), 32'd1, 3'd2, "density bank write");
      ahb_expect_error(1'b1, ADDR_RADIAL + 16'h0002, 32'd1, 3'd2, "unaligned table write under hold");
      ahb_expect_error(1'b1, ADDR_RADIAL + 16'h0004, 32'd1, 3'd1, "halfword table write under hold");

      // configuration registers
      addresses.delete();
      values.delete();
      addresses.push_back(ADDR_CMIN);
      addresses.push_back(ADDR_CRANGE);
      for (int w = 0; w < 9; w++) addresses.push_back(ADDR_WEIGHT + 16'(4 * w));
      foreach (addresses[i]) values.push_back(random_word());
      ahb_write_block(addresses, values);
      ahb_read_block(addresses, pattern);
      foreach (addresses[i]) begin
        data = i < 2 ? 32'h0000_0FFF : 32'h0000_FFFF;
        if (pattern[i] != (values[i] & data)) fail($sformatf("register %h read back to back: %h, expected %h", addresses[i], pattern[i], values[i] & data));
      end
      ahb_check(ADDR_CMIN, values[0], 32'h0000_0FFF, "CMIN");
      ahb_check(ADDR_CMIN, 32'd0, 32'hFFFF_F000, "CMIN upper bits");
      ahb_check(ADDR_CRANGE, values[1], 32'h0000_0FFF, "CRANGE");
      ahb_check(ADDR_CRANGE, 32'd0, 32'hFFFF_F000, "CRANGE upper bits");
      for (int w = 0; w < 9; w++) begin
        ahb_check(ADDR_WEIGHT + 16'(4 * w), values[2 + w], 32'h0000_FFFF, $sformatf("WEIGHT%0d", w));
        ahb_check(ADDR_WEIGHT + 16'(4 * w), 32'd0, 32'hFFFF_0000, $sformatf("WEIGHT%0d upper bits", w));
      end

      // tables: random rows, then single words over them
      addresses.delete();
      pattern.delete();
      for (int n = 0; n < 64; n++) for (int w = 0; w < 8; w++) addresses.push_back(ADDR_RADIAL + 16'(32 * n + 4 * w));
      for (int n = 0; n < 128; n++) for (int w = 0; w < 2; w++) addresses.push_back(ADDR_EMBED + 16'(8 * n + 4 * w));
      foreach (addresses[i]) pattern.push_back(random_word());
      ahb_write_block(addresses, pattern);
      for (int n = 0; n < 40; n++) begin
        int i = random_below(addresses.size());
        pattern[i] = random_word();
        ahb_write(addresses[i], pattern[i]);
      end
      ahb_read_block(addresses, values);
      foreach (addresses[i]) if (values[i] != pattern[i]) fail($sformatf("table word %h reads %h, expected %h", addresses[i], values[i], pattern[i]));

      // write and read back to back, one beat each
      ops_in.delete();
      for (int w = 0; w < 8; w++) begin
        ops_in.push_back(ahb_op(1'b1, ADDR_RADIAL + 16'(32 * 17 + 4 * w), 32'hA5A5_0000 + w));
        ops_in.push_back(ahb_op(1'b0, ADDR_RADIAL + 16'(32 * 17 + 4 * w), 32'd0));
      end
      ahb_run(ops_in, ops, 1'b0);
      for (int w = 0; w < 8; w++) begin
        if (ops[2 * w].resp != RESP_OKAY || ops[2 * w + 1].resp != RESP_OKAY || ops[2 * w + 1].rdata != 32'hA5A5_0000 + w)
          fail($sformatf("back-to-back write and read of radial row 17 word %0d: %s, %s %h", w, resp_name(ops[2 * w].resp), resp_name(ops[2 * w + 1].resp), ops[2 * w + 1].rdata));
      end

      // a transfer that waits while another slave holds HREADY low
      fork
        begin
          @(posedge clk_fab);
          #(FAB_SKEW_NS) other_slave_drive = 1'b1;
          repeat (3) @(posedge clk_fab);
          #(FAB_SKEW_NS) other_slave_drive = 1'b0;
        end
        ahb_single(1'b1, ADDR_CRANGE, 32'h0000_0ABC, 3'd2, TRANS_NONSEQ, result);
      join
      if (result.resp != RESP_OKAY) fail($sformatf("write while HREADY was low: %s", resp_name(result.resp)));
      ahb_check(ADDR_CRANGE, 32'h0000_0ABC, '1, "CRANGE written while HREADY was low");

      // case tables, then the step
      write_config();
      write_tables();
      check_tables("tables after loading");
      case_release();
      case_continue(1);

      // accesses during the density pass
      ahb_expect_error(1'b1, ADDR_RADIAL + 16'(32 * 5 + 8), 32'hDEAD_BEEF, 3'd2, "radial table write during a pass");
      ahb_expect_error(1'b1, ADDR_EMBED + 16'(8 * 3), 32'hDEAD_BEEF, 3'd2, "embedding table write during a pass");
      ahb_expect_error(1'b1, ADDR_CMIN, 32'd1, 3'd2, "CMIN write during a pass");
      ahb_expect_error(1'b1, ADDR_WEIGHT, 32'd1, 3'd2, "WEIGHT0 write during a pass");
      ahb_expect_error(1'b0, ADDR_RADIAL, 32'd0, 3'd2, "radial table read during a pass");
      ahb_expect_error(1'b0, ADDR_DENSITY + 16'h0020, 32'd0, 3'd2, "density bank read during a pass");
      check_status(PHASE_DENSITY, tile_step, 0, 0, "during the density pass");
      ahb_write(ADDR_STATUS_CLEAR, 32'h2);
      ahb_read(ADDR_COUNT_PAIRS, data);
      if (longint'(data) > expect_pairs) fail($sformatf("COUNT_PAIRS %0d during the pass, above the %0d of the case", data, expect_pairs));

      case_continue(-1);
      wait_drained(case_timeout, "AHB run, collisions case");
      finish_case(768, 1'b1, "AHB run, collisions case");
      check_config("configuration after the step");

      // windows after a step without pairs
      ahb_write(ADDR_CTRL, 32'd1);
      push_pair(command_beat(OP_STEP_START, (tile_step + 1) % 16), -1, -1, 0);
      wait_status(PHASE_DONE, -1, 1, case_timeout, "hold after the step without pairs");
      check_tables("tables after two steps");
      check_banks(768, 1'b1, "after the step without pairs");
      ahb_write(ADDR_CTRL, 32'd0);
      tile_step = (tile_step + 1) % 16;
      expect_steps++;
      wait_status(PHASE_DENSITY, tile_step, 0, case_timeout, "step start after the hold");
      push_pair(command_beat(OP_ATOM_PHASE, tile_step), -1, -1, 0);
      push_pair(command_beat(OP_DRAIN, tile_step), -1, -1, 0);
      for (int a = 0; a < 256; a++) force_expected.push_back(zero_force_beat(a));
      expect_forces += 256;
      wait_drained(case_timeout, "AHB run, last step");
      wait_status(PHASE_DONE, tile_step, 0, case_timeout, "AHB run, last step");
      check_counters("AHB run, end");
      if (pair_valid || trip_valid || force_valid) fail("AHB run: streams not idle at the end");
    endtask

    // The collisions case from power-on, its first step run in full.
    static task automatic first_collisions_step(string what);
      load_case("collisions");
      power_on_reset(16, 8);
      run_case(1'b1, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      finish_case(768, 1'b1, what);
      check_after_power_on_abort();
    endtask

    // Wait until a random number of the pairs of a pass have been taken.
    static task automatic wait_pass_pairs(int pass, output longint base);
      int segment;
      segment = case_segment_base + case_pass_segment(pass, 0);
      base = random_range(1, plan_segment_pairs[case_pass_segment(pass, 0)] - 8);
      while (!segment_accepts.exists(segment) || segment_accepts[segment] < base) @(posedge clk_core);
    endtask

    // RUN: CORE RESET IN EACH PHASE
    static task automatic test_reset_core();
      int phase_targets[4] = '{PHASE_DENSITY, PHASE_ATOM, PHASE_FORCE, PHASE_DRAIN};
      int target;
      longint base;
      ahb_op_t result;
      int length;

      first_collisions_step("core reset run, first step");

      for (int round = 0; round < 4; round++) begin
        target = phase_targets[round];
        use_case_streams();
        shift_steps(round + 1);
        case_start(1'b0, 1'b0, PHASE_DONE, 1'b0, target != PHASE_ATOM);

        // stop in the target phase
        case (target)
          PHASE_DENSITY: begin
            case_continue(1);
            wait_pass_pairs(0, base);
          end
          PHASE_ATOM: begin
            case_continue(-1);
            wait_status(PHASE_ATOM, -1, -1, case_timeout, "core reset run, atom phase");
            repeat (random_range(0, 60)) @(posedge clk_core);
          end
          PHASE_FORCE: begin
            case_continue(-1);
            wait_pass_pairs(1, base);
          end
          default: begin
            case_continue(-1);
            base = force_accepts + random_range(1, 250);
            while (force_accepts < base) @(posedge clk_core);
          end
        endcase

        // reset, with an AHB read of STATUS while it lasts
        length = random_range(8, 40);
        check_ready_after_reset = 1'b1;
        core_reset_assert();
        fork
          begin
            repeat (4) @(posedge clk_fab);
            ahb_single(1'b0, ADDR_STATUS, '0, 3'd2, TRANS_NONSEQ, result);
          end
          begin
            repeat (5) @(posedge clk_core);
            withdraw_commands();
          end
          core_reset_release_after(length);
        join
        judge_core_reset_transfer(result, '0, '0, '0, $sformatf("STATUS read during a core reset of %0d cycles", length));
        $display("core reset in phase %0d after %0d beats, %0d cycles long", target, base, length);
        repeat (6) @(posedge clk_fab);
        check_after_core_reset($sformatf("core reset in phase %0d", target));

        // a clean step, with the tables kept and the registers written again
        use_case_streams();
        shift_steps(round + 9);
        run_case(1'b0, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
        expect_abort = 1'b1;
        finish_case(round == 3 ? 768 : 96, 1'b1, $sformatf("clean step after a core reset in phase %0d", target));
        ahb_write(ADDR_STATUS_CLEAR, 32'h2);
        expect_abort = 1'b0;
        check_status(PHASE_DONE, -1, 0, 0, "STATUS_CLEAR after the clean step");
      end
      check_ready_after_reset = 1'b0;
    endtask

    // RUN: CORE RESETS AT THE WEST PORTS
    // Short core resets at random points of density passes, with beats
    // waiting at both west ports, for the ready outputs at the reset's edges.
    static task automatic test_reset_ports();
      longint base;
      int length;

      first_collisions_step("port reset run, first step");

      check_ready_after_reset = 1'b1;
      for (int round = 0; round < RESET_PORT_ROUNDS; round++) begin
        use_case_streams();
        shift_steps(round + 1);
        case_start(1'b0, round > 0, round == 0 ? PHASE_DONE : PHASE_IDLE, 1'b0, 1'b1);
        case_release();
        case_continue(1);
        wait_pass_pairs(0, base);
        repeat (random_range(0, 3)) @(posedge clk_core);

        length = random_range(8, 12);
        core_reset_pulse(length);
        check_after_core_reset($sformatf("core reset %0d, after %0d pairs of the density pass", round, base));
        ahb_write(ADDR_STATUS_CLEAR, 32'h2);
        expect_abort = 1'b0;
      end
      check_ready_after_reset = 1'b0;

      // a clean step at the end
      use_case_streams();
      shift_steps(RESET_PORT_ROUNDS + 9);
      run_case(1'b0, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      finish_case(96, 1'b1, "clean step after the port resets");
    endtask

    static task automatic check_after_power_on_abort();
      ahb_write(ADDR_STATUS_CLEAR, 32'h2);
      expect_abort = 1'b0;
      check_status(-1, -1, -1, 0, "STATUS_CLEAR");
    endtask

    // RUN: FABRIC RESET
    static task automatic test_reset_fab();
      ahb_op_t ops_in[$];
      ahb_op_t ops[$];
      ahb_op_t result;
      ahb_op_t first;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      longint beats_before;

      load_case("collisions");
      power_on_reset(16, 8);
      case_start(1'b1, 1'b1, PHASE_IDLE, 1'b0, 1'b1);

      // sweep the reset over a read and over a write, with the tile held
      for (int delay = 0; delay < 10; delay++) begin
        ops_in.delete();
        ops_in.push_back(ahb_op(1'b0, ADDR_COUNT_STEPS, '0));
        fork
          ahb_run(ops_in, ops, 1'b0);
          fab_reset_then_access(delay, 4, 1'b0, ADDR_CRANGE, '0, first);
        join
        if (ops[0].resp == RESP_OKAY && ops[0].rdata != 32'd0) fail($sformatf("fabric reset %0d cycles into a read: COUNT_STEPS read %h", delay, ops[0].rdata));
        if (first.resp != RESP_OKAY || first.rdata != (case_config[1] & 32'hFFF))
          fail($sformatf("first transfer after a fabric reset %0d cycles into a read: %s %h, expected OKAY %h", delay, resp_name(first.resp), first.rdata, case_config[1] & 32'hFFF));
        if (first.taken_at - fab_reset_rise_at > 2.5) fail($sformatf("first transfer after a fabric reset taken %0.3f ns after the release, expected the first edge", first.taken_at - fab_reset_rise_at));
      end

      for (int delay = 0; delay < 10; delay++) begin
        ahb_read(ADDR_CMIN, old_value);
        new_value = {20'd0, 12'(random_word())};
        ops_in.delete();
        ops_in.push_back(ahb_op(1'b1, ADDR_CMIN, new_value));
        fork
          ahb_run(ops_in, ops, 1'b0);
          fab_reset_then_access(delay, 4, 1'b0, ADDR_CRANGE, '0, first);
        join
        if (first.resp != RESP_OKAY || first.rdata != (case_config[1] & 32'hFFF))
          fail($sformatf("first transfer after a fabric reset %0d cycles into a write: %s %h, expected OKAY %h", delay, resp_name(first.resp), first.rdata, case_config[1] & 32'hFFF));
        ahb_read(ADDR_CMIN, data);
        if (data != old_value && data != new_value) fail($sformatf("fabric reset %0d cycles into a CMIN write of %h over %h: CMIN reads %h", delay, new_value, old_value, data));
        ahb_check(ADDR_CRANGE, case_config[1], 32'hFFF, "CRANGE after a fabric reset");
      end

      for (int delay = 0; delay < 6; delay++) begin
        new_value = {16'd0, 16'(random_word())};
        ops_in.delete();
        ops_in.push_back(ahb_op(1'b0, ADDR_COUNT_STEPS, '0));
        fork
          ahb_run(ops_in, ops, 1'b0);
          fab_reset_then_access(delay, 4, 1'b1, ADDR_WEIGHT + 16'd32, new_value, first);
        join
        if (first.resp != RESP_OKAY) fail($sformatf("write in the first cycle after a fabric reset %0d cycles into a read: %s", delay, resp_name(first.resp)));
        ahb_check(ADDR_WEIGHT + 16'd32, new_value, 32'hFFFF, $sformatf("WEIGHT8 written in the first cycle after a fabric reset %0d cycles into a read", delay));
      end
      write_config();

      // fabric resets while the core streams
      case_release();
      case_continue(1);
      for (int n = 0; n < 6; n++) begin
        repeat (random_range(5, 60)) @(posedge clk_core);
        ops_in.delete();
        ops_in.push_back(ahb_op(1'b0, n % 2 ? ADDR_COUNT_PAIRS : ADDR_CMIN, '0));
        beats_before = pair_accepts + trip_accepts;
        fork
          ahb_run(ops_in, ops, 1'b0);
          fab_reset_then_access(random_range(0, 4), random_range(4, 40), 1'b0, ADDR_CMIN, '0, first);
        join
        if (first.resp != RESP_OKAY || first.rdata != (case_config[0] & 32'hFFF)) fail($sformatf("first transfer after a fabric reset in traffic: %s %h", resp_name(first.resp), first.rdata));
        if (pair_accepts + trip_accepts == beats_before && (pair_queue.size() > 0 || trip_queue.size() > 0)) fail("streams stood still during a fabric reset");
      end
      case_continue(-1);

      // a long fabric reset over the force pass and the drain
      @(posedge clk_fab);
      #(FAB_SKEW_NS) rst_fab_drive = 1'b0;
      wait_drained(case_timeout, "drain during a fabric reset");
      @(posedge clk_fab);
      #(FAB_SKEW_NS) rst_fab_drive = 1'b1;
      repeat (2) @(posedge clk_fab);
      check_config("configuration after fabric resets");
      finish_case(768, 1'b1, "fabric reset run");

      // and the next step is still exact
      use_case_streams();
      shift_steps(4);
      run_case(1'b0, 1'b0, PHASE_DONE, 1'b0, 1'b0);
      finish_case(96, 1'b1, "step after the fabric resets");
    endtask

    // RUN: BOTH RESETS
    static task automatic test_reset_both();
      ahb_op_t ops_in[$];
      ahb_op_t ops[$];
      ahb_op_t result;
      int core_length;
      int fab_length;
      int order;
      logic [31:0] ctrl_before;

      load_case("collisions");
      power_on_reset(16, 8);
      run_case(1'b1, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      finish_case(96, 1'b1, "both resets run, first step");

      // AHB transfers during a long core reset
      ahb_write(ADDR_CTRL, 32'd1);
      core_reset_assert();
      repeat (3) @(posedge clk_fab);
      for (int n = 0; n < 4; n++) begin
        ahb_single(1'b0, n % 2 ? ADDR_STATUS : ADDR_CTRL, '0, 3'd2, TRANS_NONSEQ, result);
        if (result.resp != RESP_ERROR) fail($sformatf("read %0d with the core in reset: %s, expected ERROR", n, resp_name(result.resp)));
      end
      ahb_single(1'b1, ADDR_CTRL, 32'd1, 3'd2, TRANS_NONSEQ, result);
      if (result.resp != RESP_ERROR) fail($sformatf("write with the core in reset: %s, expected ERROR", resp_name(result.resp)));
      core_reset_release_after(4);
      check_after_core_reset("long core reset with transfers");

      // a whole step during a fabric reset
      use_case_streams();
      shift_steps(6);
      case_start(1'b0, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      case_release();
      case_continue(1);
      case_continue(-1);
      @(posedge clk_fab);
      #(FAB_SKEW_NS) rst_fab_drive = 1'b0;
      wait_drained(case_timeout, "step during a fabric reset");
      @(posedge clk_fab);
      #(FAB_SKEW_NS) rst_fab_drive = 1'b1;
      expect_abort = 1'b1;
      finish_case(96, 1'b1, "step during a fabric reset");

      // both together, in the density pass, released in a random order
      for (int round = 0; round < 3; round++) begin
        use_case_streams();
        shift_steps(round + 1);
        case_start(1'b0, 1'b0, PHASE_DONE, 1'b0, 1'b1);
        case_continue(1);
        repeat (random_range(20, 200)) @(posedge clk_core);
        core_length = random_range(8, 30);
        fab_length = random_range(4, 14);
        order = round;
        core_reset_assert();
        fork
          begin
            @(posedge clk_fab);
            #(FAB_SKEW_NS) rst_fab_drive = 1'b0;
            repeat (fab_length) @(posedge clk_fab);
            if (order == 1) while (!rst_core_n) @(posedge clk_fab);
            #(FAB_SKEW_NS) rst_fab_drive = 1'b1;
            fab_reset_rise_at = $realtime;
            ops_in.delete();
            ops_in.push_back(ahb_op(1'b0, ADDR_STATUS, '0));
            ahb_run(ops_in, ops, 1'b1);
          end
          begin
            repeat (5) @(posedge clk_core);
            withdraw_commands();
            if (order == 0) wait (rst_fab_n);
            core_reset_release_after(order == 0 ? 2 : core_length);
          end
        join
        judge_core_reset_transfer(ops[0], '0, 32'h0000_0002, 32'h0000_001F, $sformatf("first transfer after both resets (order %0d)", order));
        $display("both resets, order %0d: first transfer after the fabric release %s %h", order, resp_name(ops[0].resp), ops[0].rdata);
        repeat (6) @(posedge clk_fab);
        check_after_core_reset($sformatf("both resets, order %0d", order));
        use_case_streams();
        shift_steps(round + 9);
        run_case(1'b0, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
        expect_abort = 1'b1;
        finish_case(round == 2 ? 768 : 96, 1'b1, $sformatf("clean step after both resets (order %0d)", order));
      end
    endtask

    // RUN: MINIMUM RESETS
    static task automatic test_reset_min();
      ahb_op_t ops_in[$];
      ahb_op_t ops[$];
      ahb_op_t first;
      logic [31:0] data;
      int offset_ps;

      load_case("collisions");
      power_on_reset(8, 4);
      check_ready_after_reset = 1'b1;
      check_status(PHASE_IDLE, -1, 0, 1, "after minimum resets");
      check_counters("after minimum resets");
      run_case(1'b1, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      finish_case(96, 1'b1, "step after minimum power-on resets");

      // core reset of eight cycles swept over a read and a write of CTRL
      for (int delay = -2; delay < 18; delay++) begin
        ahb_write(ADDR_CTRL, 32'd1);
        ops_in.delete();
        ops_in.push_back(ahb_op(delay % 2 == 0, ADDR_CTRL, delay % 2 == 0 ? 32'd1 : 32'd0));
        if (delay % 2 == 0) ahb_write(ADDR_CTRL, 32'd0);
        fork
          ahb_run(ops_in, ops, 1'b0);
          begin
            @(posedge clk_fab);
            repeat (delay + 3) @(posedge clk_core);
            core_reset_assert();
            core_reset_release_after(8);
          end
        join
        judge_core_reset_transfer(ops[0], delay % 2 == 0 ? 32'd0 : 32'd1, 32'd0, 32'h1, $sformatf("CTRL %s with a core reset %0d cycles in", ops[0].write ? "write" : "read", delay));
        repeat (7) @(posedge clk_fab);
        clear_expectations();
        ahb_check(ADDR_CTRL, 32'd0, 32'h1, $sformatf("CTRL after a core reset %0d cycles into a transfer", delay));
        check_status(PHASE_IDLE, -1, 0, 1, $sformatf("core reset %0d cycles into a transfer", delay));
      end

      // the first transfer after a core reset ends
      for (int n = 0; n < 6; n++) begin
        core_reset_assert();
        repeat (7) @(posedge clk_core);
        @(posedge clk_fab);
        #(FAB_SKEW_NS);
        ops_in.delete();
        ops_in.push_back(ahb_op(1'b0, ADDR_STATUS, '0));
        fork
          ahb_run(ops_in, ops, 1'b1);
          core_reset_release_after(1);
        join
        clear_expectations();
        judge_core_reset_transfer(ops[0], '0, 32'h0000_0002, 32'h0000_001F, "first transfer after a core reset");
        $display("first transfer after a core reset, %0.3f ns after the release: %s %h", ops[0].taken_at - core_reset_rise_at, resp_name(ops[0].resp), ops[0].rdata);
      end

      // fabric reset of four cycles swept over a read
      for (int delay = 0; delay < 9; delay++) begin
        ops_in.delete();
        ops_in.push_back(ahb_op(1'b0, ADDR_COUNT_STEPS, '0));
        fork
          ahb_run(ops_in, ops, 1'b0);
          fab_reset_then_access(delay, 4, 1'b0, ADDR_STATUS, '0, first);
        join
        if (first.resp != RESP_OKAY || first.rdata[4:2] != PHASE_IDLE) fail($sformatf("first transfer after a four-cycle fabric reset %0d cycles into a read: %s %h", delay, resp_name(first.resp), first.rdata));
      end

      // eight-cycle core reset in traffic, at a random cycle
      use_case_streams();
      shift_steps(3);
      run_case(1'b0, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      repeat (random_range(10, 2500)) @(posedge clk_core);
      core_reset_pulse(8);
      repeat (6) @(posedge clk_fab);
      check_after_core_reset("eight-cycle core reset in traffic");

      // both at their minimum lengths, in traffic
      use_case_streams();
      shift_steps(7);
      run_case(1'b0, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      repeat (random_range(10, 2500)) @(posedge clk_core);
      offset_ps = random_range(0, 1999);
      #(offset_ps / 1000.0);
      core_reset_assert();
      fork
        begin
          @(posedge clk_fab);
          #(FAB_SKEW_NS) rst_fab_drive = 1'b0;
          repeat (4) @(posedge clk_fab);
          #(FAB_SKEW_NS) rst_fab_drive = 1'b1;
        end
        begin
          repeat (5) @(posedge clk_core);
          withdraw_commands();
        end
        core_reset_release_after(8);
      join
      repeat (6) @(posedge clk_fab);
      check_after_core_reset("both resets at their minimum lengths");
      use_case_streams();
      shift_steps(11);
      run_case(1'b0, 1'b1, PHASE_IDLE, 1'b0, 1'b1);
      expect_abort = 1'b1;
      finish_case(768, 1'b1, "step after minimum resets in traffic");
      check_ready_after_reset = 1'b0;
    endtask

  endclass

  // CLOCKS
  bit clocks_set = 1'b0;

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
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    period_ps = int'(core_period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 64'd1;
    fab_start_ps = random_range(100, 1900);
    clocks_set = 1'b1;
    $display("run %s, seed %d, L %0d, clk_core %0d ps, clk_fab 2000 ps", test_name, seed, lanes, period_ps);

    case (test_name)
      "workload": tile_sequences::test_workload();
      "small": tile_sequences::test_small();
      "collisions": tile_sequences::test_collisions();
      "stale": tile_sequences::test_stale();
      "backpressure": tile_sequences::test_backpressure();
      "ahb": tile_sequences::test_ahb();
      "reset_core": tile_sequences::test_reset_core();
      "reset_ports": tile_sequences::test_reset_ports();
      "reset_fab": tile_sequences::test_reset_fab();
      "reset_both": tile_sequences::test_reset_both();
      "reset_min": tile_sequences::test_reset_min();
      "burst": tile_sequences::test_burst();
      default: abort_run($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
