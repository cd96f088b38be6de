// West-port beat decode, pair queue, screening order, lane starts and the commit rule.
module lane_dispatch #(
  parameter int L = 2
) (
  input  logic            clk,
  input  logic            rst,

  // west ports
  input  logic            pair_valid,
  output logic            pair_ready,
  input  logic [127:0]    pair_data,
  input  logic            trip_valid,
  output logic            trip_ready,
  input  logic [127:0]    trip_data,

  // control
  input  logic [2:0]      phase,
  input  logic [3:0]      step,
  input  logic [1:0]      frame,
  input  logic            hold,
  input  logic            atom_ok,
  input  logic            drain_ok,
  output logic            cmd_fire,
  output logic [3:0]      cmd_op,
  output logic [3:0]      cmd_step,
  output logic            cmd_wait_atom,
  output logic            cmd_wait_drain,
  output logic            step_ready,
  output logic            front_empty,
  output logic            count_pair,
  output logic            count_triplet,
  output logic [1:0]      count_discard,

  // screening
  output logic            scr_pair_load,
  output logic [71:0]     scr_pair_d,
  output logic [1:0]      scr_pair_lane,
  output logic            scr_trip_valid,
  output logic [15:0]     scr_trip_rik2,
  output logic [15:0]     scr_trip_rjk2,
  output logic            scr_trip_last,
  input  logic            factor_valid,
  input  logic [23:0]     factor,
  input  logic [1:0]      factor_lane,

  // lanes
  output logic [L-1:0]    prep_start,
  output logic [72*L-1:0] prep_d,
  output logic [L-1:0]    prep_pass,
  output logic [7*L-1:0]  prep_home,
  output logic [8*L-1:0]  prep_nbr,
  output logic [L-1:0]    prep_coef_sel,
  output logic [2*L-1:0]  prep_entry,
  output logic [575:0]    coef0,
  output logic [575:0]    coef1,
  output logic [L-1:0]    lane_factor_next,     // a factor reaches the lane in the next cycle
  output logic [1:0]      lane_factor_next_entry,
  output logic [23:0]     lane_factor,

  // coefficient fetch
  output logic            fetch_req,
  output logic [7:0]      fetch_addr,
  input  logic [383:0]    fetch_data,

  // pairs not yet started, for the density commit
  output logic            front_valid,
  output logic [6:0]      front_home,
  output logic            last_valid,
  output logic [6:0]      last_home
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] DENSITY = 3'd1;
  localparam logic [2:0] ATOM    = 3'd2;
  localparam logic [2:0] FORCE   = 3'd3;
  localparam logic [2:0] DRAIN   = 3'd4;
  localparam logic [2:0] DONE    = 3'd5;

  localparam int QUEUE_DEPTH = 4;
  localparam logic [3:0] REFILL_HOLD = 4'd5;  // rows land four cycles after the fetch starts

  // The last triplet is known late, from the port's tag compare. Terms that
  // depend on it are formed for a cycle without (bit 0) and with (bit 1) a
  // last triplet taken, and it selects in an AND-OR form that synthesis does
  // not fold back into the chain.
  function automatic logic pick(input logic late, input logic [1:0] value);
    return (late & value[1]) | (~late & value[0]);
  endfunction

  function automatic logic [1:0] pick2(input logic late, input logic [1:0] one, input logic [1:0] zero);
    return ({2{late}} & one) | ({2{~late}} & zero);
  endfunction

  function automatic logic [4:0] pick5(input logic late, input logic [4:0] one, input logic [4:0] zero);
    return ({5{late}} & one) | ({5{~late}} & zero);
  endfunction

  function automatic logic [6:0] pick7(input logic late, input logic [6:0] one, input logic [6:0] zero);
    return ({7{late}} & one) | ({7{~late}} & zero);
  endfunction

  logic in_idle;
  logic in_density;
  logic in_force;
  logic in_done;
  logic pass_phase;
  logic blocked_phase;

  assign in_idle = phase == IDLE;
  assign in_density = phase == DENSITY;
  assign in_force = phase == FORCE;
  assign in_done = phase == DONE;
  assign pass_phase = in_density | in_force;
  assign blocked_phase = (phase == ATOM) | (phase == DRAIN);

  // PAIR BEAT DECODE
  logic [1:0]  beat_kind;
  logic [71:0] beat_d;
  logic [6:0]  beat_home;
  logic [7:0]  beat_nbr;
  logic        beat_pass;
  logic        beat_none;
  logic [7:0]  beat_tag;
  logic [3:0]  beat_step;
  logic [3:0]  beat_op;
  logic [3:0]  beat_new_step;
  logic        beat_live;
  logic        beat_command;

  assign beat_kind = pair_data[127:126];
  assign beat_d = pair_data[71:0];
  assign beat_home = pair_data[78:72];
  assign beat_nbr = pair_data[86:79];
  assign beat_pass = pair_data[87];
  assign beat_none = pair_data[88];
  assign beat_tag = pair_data[96:89];
  assign beat_step = pair_data[100:97];
  assign beat_op = pair_data[3:0];
  assign beat_new_step = pair_data[11:8];

  assign beat_live = (beat_kind == 2'd0) & pass_phase & (beat_pass == in_force) & (beat_step == step);
  assign beat_command = beat_kind == 2'd1;

  // BEAT SEEN IN THE PREVIOUS CYCLE
  // In a pass pair_ready rises only for a beat that waited a cycle at the
  // port, and the source holds it, so a beat taken in a pass is decoded from
  // these registers instead of the port.
  logic [1:0]  seen_kind;
  logic [71:0] seen_d;
  logic [6:0]  seen_home;
  logic        seen_pass;
  logic        seen_none;
  logic [3:0]  seen_step;
  logic        seen_known;
  logic        seen_live;

  always_ff @(posedge clk) begin
    seen_kind <= beat_kind;
    seen_d <= beat_d;
    seen_home <= beat_home;
    seen_pass <= beat_pass;
    seen_none <= beat_none;
    seen_step <= beat_step;
  end

  assign seen_live = (seen_kind == 2'd0) & pass_phase & (seen_pass == in_force) & (seen_step == step);

  // PAIR PORT
  // A command beat is taken once its phase takes it. Ops 2 and 3 are also
  // taken in IDLE and discarded there, and other ops are discarded at once.
  logic beat_acts;
  logic pair_take;
  logic beat_known;
  logic take_command;
  logic take_discard;

  assign beat_acts = beat_command & ((beat_op == 4'd1) | ((beat_op == 4'd2) & in_density) | ((beat_op == 4'd3) & in_force));
  assign pair_take = pair_valid & pair_ready;
  assign beat_known = pair_valid & ~pair_ready;

  // TAKE COPIES
  // A live beat taken now loads about 200 inputs, so each group of them
  // forms the take from its own copy of pair_ready.
  localparam int TAKE_COPIES = 5;
  localparam int TAKE_QUEUE  = 0;         // queue and screen load
  localparam int TAKE_PEND   = 1;         // pending pair and back end
  localparam int TAKE_START  = 2;         // lane start and start-order list
  localparam int TAKE_TERMS  = 3;         // commit terms
  localparam int TAKE_LINE   = 4;         // factor line, lane and counters

  logic [TAKE_COPIES-1:0] pair_ready_copy;
  logic [TAKE_COPIES-1:0] live_copy;
  logic [TAKE_COPIES-1:0] none_copy;
  logic [TAKE_COPIES-1:0] pair_copy;

  // A pass raises pair_ready only after a cycle in which the beat waited,
  // and the source holds a waiting beat, so the take is formed from
  // registers alone: seen_known instead of pair_valid, and the beat's live
  // decode from the cycle before. The phase and the step change only after
  // a command is taken or in a phase without a pass, and pair_ready is low
  // in the cycle after either, so that decode holds whenever pair_ready is
  // high.
  logic seen_take_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_take_live <= 1'b0;
    end else begin
      seen_take_live <= beat_known & beat_live;
    end
  end

  assign live_copy = {TAKE_COPIES{seen_take_live}} & pair_ready_copy;
  assign none_copy = live_copy & {TAKE_COPIES{seen_none}};
  assign pair_copy = live_copy & {TAKE_COPIES{~seen_none}};
  assign take_command = pair_take & beat_acts;
  assign take_discard = pair_take & ~beat_live & ~beat_acts;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_known <= 1'b0;
    end else begin
      seen_known <= beat_known;
    end
  end

  // COEFFICIENT BUFFERS
  logic [575:0] coef_word [2];
  logic [6:0]   coef_atom [2];
  logic [1:0]   coef_have;
  logic [2:0]   coef_due [2];           // cycles until the buffer is ready
  logic [6:0]   place_atom [2];         // copies for the compares with the places' homes
  logic [1:0]   place_have;
  logic [3:0]   coef_hold [2];
  logic         coef_newest;
  logic         fetch_start;
  logic [1:0]   fetch_start_by;         // without and with the port's request
  logic [1:0]   refill;                 // a fetch starts on the buffer
  logic         fetch_target;
  logic [6:0]   fetch_home;
  logic         queue_want;             // a pair not started needs a fetch
  logic [6:0]   queue_home;
  logic         port_want;              // the beat at the port does
  logic [6:0]   guess_home;

  // Pairs that have not started, oldest first: pending, screening, queue.
  localparam int ORDER = L + 1 + QUEUE_DEPTH;

  logic         order_used [ORDER];
  logic [6:0]   order_home [ORDER];
  logic [ORDER:0] queue_pick;           // the places in order, then the beat seen

  // A pair of the force pass goes into screening once a buffer holds or
  // fetches its atom.
  function automatic logic holds(input logic [6:0] home, input logic [1:0] have, input logic [6:0] atom0,
                                 input logic [6:0] atom1);
    return (have[0] & (atom0 == home)) | (have[1] & (atom1 == home));
  endfunction

  // Rows of the pair's atom have landed by the cycle `distance` cycles after the next one.
  function automatic logic rows_by(input logic [6:0] home, input logic [2:0] distance, input logic [1:0] have,
                                   input logic [6:0] atom0, input logic [6:0] atom1, input logic [2:0] due0,
                                   input logic [2:0] due1);
    return (have[0] & (atom0 == home) & (due0 <= distance)) | (have[1] & (atom1 == home) & (due1 <= distance));
  endfunction

  // TRIPLET BEAT DECODE
  logic [7:0] trip_tag;
  logic [3:0] trip_step;
  logic       trip_take;
  logic       trip_match;
  logic       screen_valid;
  logic [7:0] screen_tag;

  assign trip_tag = trip_data[40:33];
  assign trip_step = trip_data[44:41];
  assign trip_take = trip_valid & trip_ready;
  assign trip_match = screen_valid & pass_phase & (trip_tag == screen_tag) & (trip_step == step);

  // LAST TRIPLET COPIES
  // The last triplet selects between the two next states of nearly every
  // control register. One compare drove about 250 loads, so the tag is
  // compared four times, from copies of the tag, and each group of about a
  // dozen registers below takes the compare with its own copy of trip_ready.
  localparam int TAG_COPIES       = 4;
  localparam int LATE_COPIES      = 21;
  localparam int LATE_READY       = 0;    // the ready registers
  localparam int LATE_QUEUE       = 1;    // queue flags
  localparam int LATE_MOVE        = 2;    // queue pop and screen load
  localparam int LATE_PLACE       = 3;    // queue start flags
  localparam int LATE_PLACE_ENTRY = 4;    // queue entries
  localparam int LATE_HOME        = 5;    // homes of queue places 0 and 1
  localparam int LATE_HOME_BACK   = 6;    // homes of queue places 2 and 3
  localparam int LATE_SCREEN      = 7;    // screen flags
  localparam int LATE_SCREEN_DATA = 8;    // screen entry and home
  localparam int LATE_ENTRY       = 9;    // entry flags
  localparam int LATE_ENTRY_RULE  = 10;   // their copies
  localparam int LATE_FREE        = 11;   // entry counters
  localparam int LATE_FREE_RULE   = 12;   // their copies
  localparam int LATE_PEND        = 13;   // pending flag and back end
  localparam int LATE_PEND_DATA   = 14;   // pending home and counters
  localparam int LATE_LINE        = 15;   // factor line
  localparam int LATE_ROWS        = 16;   // rows flags of the places
  localparam int LATE_SOON        = 17;   // entries in use at the start
  localparam int LATE_LINE_ENTRY  = 18;   // factor line entries
  localparam int LATE_LINE_START  = 19;   // factor line entries of a pending pair that starts
  localparam int LATE_OUTPUT      = 20;   // screen load output

  logic [8*TAG_COPIES-1:0] tag_copy;
  logic [TAG_COPIES-1:0]   tag_match;
  logic [LATE_COPIES-1:0]  trip_ready_copy;
  logic [LATE_COPIES-1:0]  late;

  for (genvar k = 0; k < TAG_COPIES; k++) begin : g_tag
    assign tag_match[k] = screen_valid & pass_phase & (trip_tag == tag_copy[8*k +: 8]) & (trip_step == step) &
                          trip_data[32];
  end

  for (genvar k = 0; k < LATE_COPIES; k++) begin : g_late
    assign late[k] = trip_valid & trip_ready_copy[k] & tag_match[k % TAG_COPIES];
  end

  // LANE TIMING
  // The back end's first cycle X for a pair comes at the earliest R cycles
  // after its start (14 in the density pass, 17 in the force pass) and
  // FACTOR_DELAY cycles after its commit, and B cycles after the previous
  // pair's (3 and 2). A pair may be committed in cycle t only if its X is at
  // most t + 20 (density) or t + 22 (force). The sums and compares below are
  // formed with the figures of both passes as constants, and the pass
  // selects.
  //
  // The pass comes from registers of the phase, a cycle late, one for the
  // next-state sums and one for the commit terms. The dispatch state is
  // cleared outside a pass and a pass always follows a phase without one, so
  // nothing is committed or taken in the first cycle of a pass and no term
  // of that cycle depends on the pass.
  logic timing_force;
  logic rule_force;

  (* keep *)
  always_ff @(posedge clk) begin
    timing_force <= in_force;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rule_force <= in_force;
  end

  localparam logic [4:0] FACTOR_DELAY = 5'd14;

  // PAIR STATE
  // Pairs with triplets wait in the queue for screening, in order of arrival
  // with place 0 next to leave. A pair in screening is held in the screen
  // registers. A committed pair that has not started waits in its lane's
  // pending registers, and it always starts in the lane's next slot. A pair
  // may start from any of these places, and the flags record that it has,
  // with the entry that the lane writes its results into.
  logic             q_used    [QUEUE_DEPTH];
  logic             q_started [QUEUE_DEPTH];
  logic [1:0]       q_entry   [QUEUE_DEPTH];
  logic [1:0]       q_lane    [QUEUE_DEPTH];
  logic [6:0]       q_home    [QUEUE_DEPTH];

  logic             screen_started;
  logic [1:0]       screen_entry;
  logic [1:0]       screen_lane;
  logic [6:0]       screen_home;

  logic [L-1:0]     pend_valid;
  logic [6:0]       pend_home [L];
  logic [4:0]       pend_free [L];        // its X + EVERY, counted down

  // rows of each place's atom, per buffer (section LANE STARTS)
  logic [1:0]       q_rows [QUEUE_DEPTH];
  logic [1:0]       screen_rows;
  logic [1:0]       pend_rows [L];
  logic [1:0]       seen_rows;
  logic [1:0]       refetched;            // the buffer was refetched in the previous cycle
  logic [1:0]       soon_queue [QUEUE_DEPTH];   // the flags of the places as they are, for the next cycle
  logic [1:0]       soon_screen;
  logic [1:0]       soon_pend [L];
  logic [1:0]       soon_seen;
  logic             start_density;

  // Copies of the flags for the lane start terms.
  logic [QUEUE_DEPTH-1:0] start_used;
  logic [QUEUE_DEPTH-1:0] start_started;
  logic                   start_screen_valid;
  logic                   start_screen_started;
  logic [L-1:0]           start_pend_valid;

  // Copies of the flags above for the start and commit terms, which would
  // otherwise share them with the next-state and payload logic.
  logic [QUEUE_DEPTH-1:0] rule_used;
  logic                   rule_head_started;
  logic                   rule_screen_valid;
  logic                   rule_screen_started;
  logic                   ready_started;        // screen_started for the ready cycle of the pair in screening
  logic                   order_started;        // screen_started for the coefficient fetch
  logic                   commit_started_copy;  // screen_started for the entry or pending registers of a commit
  logic [1:0]             rule_screen_entry;
  logic [L-1:0]           rule_pend_valid;
  logic                   rule_cand_go;
  logic                   timing_started;       // screen_started for the back-end sums
  logic [1:0]             timing_entry;         // screen_entry for the back-end sums
  logic [4:0]             timing_ready [L];     // the entry's counter of the pair in screening, for the sums
  logic [4:0]             rule_ready [L];       // and for the commit terms
  logic [4*L-1:0]         rule_entry_busy;          // bit 4n + e for entry e of lane n
  logic [4*L-1:0]         rule_entry_commit;
  logic [20*L-1:0]        rule_entry_free;          // bits 5(4n + e) up
  logic [5*L-1:0]         rule_back_free;
  logic [5*L-1:0]         rule_pend_free;

  // Per lane: the entries, the back end's next free cycle and the last start.
  logic [3:0]       entry_busy   [L];     // started and not known to be through the back end
  logic [3:0]       entry_commit [L];
  logic [4:0]       entry_free   [L][4];  // X + EVERY of a committed pair, counted down
  logic [4:0]       back_free    [L];     // X + EVERY of the last committed pair, counted down
  logic [4:0]       entry_ready  [L][4];  // R after the start of the entry's pair, counted down

  logic [1:0]       lane_next;
  logic [1:0]       lane_after;

  // Start of the next cycle and the port's waiting triplet, used before they are formed.
  logic             trip_seen_early;
  logic [L-1:0]     start_next;
  logic [1:0]       alloc [L];
  logic [L-1:0]     start_pend;            // the pair that starts is the pending pair
  logic [6:0]       source_home_picked [L];

  localparam bit ONE_LANE = L == 1;

  // A lane field names lane n. With one lane every field is lane 0.
  function automatic logic lane_is(input logic [1:0] lane, input int n);
    return ONE_LANE || (lane == 2'(n));
  endfunction

  assign lane_after = (ONE_LANE || (lane_next == 2'(L - 1))) ? 2'd0 : lane_next + 2'd1;

  // NEXT STATE
  // Everything below is formed for a cycle without (index 0) and with
  // (index 1) a last triplet taken, and the late tag compare only selects
  // between them.
  //
  // The frame counter runs freely from 0 after a core reset, so the next
  // cycle's frame is kept in registers: one for the next-state logic, one
  // for the commit terms and one for their start and the beat's rows.
  logic [1:0]  frame_next;
  logic [1:0]  rule_frame;
  logic [1:0]  start_frame;
  logic [2:0]  start_slot_in [L];
  logic [1:0]  slot_at [L];               // cycles from the next cycle to the lane's slot at or after it
  logic [2:0]  rule_slot_in [L];          // cycles from the next cycle to the lane's slot after it
  logic [1:0]  rule_slot_at [L];

  (* keep *)
  always_ff @(posedge clk) begin
    frame_next <= rst ? 2'd1 : frame + 2'd2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rule_frame <= rst ? 2'd1 : frame + 2'd2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    start_frame <= rst ? 2'd1 : frame + 2'd2;
  end

  always_comb begin
    for (int n = 0; n < L; n++) begin
      slot_at[n] = 2'(n[1:0] - frame_next);
      rule_slot_in[n] = {1'b0, 2'(n[1:0] - rule_frame - 2'd1)} + 3'd1;
      rule_slot_at[n] = 2'(n[1:0] - rule_frame);
      start_slot_in[n] = {1'b0, 2'(n[1:0] - start_frame - 2'd1)} + 3'd1;
    end
  end

  // screening
  logic       cand_valid;                 // queue head, or the beat taken now with the queue empty
  logic [6:0] cand_home;
  logic       cand_go;

  // The buffers are compared with both homes before the queue head picks
  // one, and the head comes from a copy of q_used[0] of its own.
  logic       cand_used;
  logic [6:0] head_home;                  // q_home[0] for the buffer compare
  logic       head_held;
  logic       seen_held;

  assign head_held = holds(head_home, place_have, place_atom[0], place_atom[1]);
  assign seen_held = holds(seen_home, place_have, place_atom[0], place_atom[1]);
  assign cand_valid = cand_used | pair_copy[TAKE_QUEUE];
  assign cand_home = cand_used ? q_home[0] : seen_home;
  assign cand_go = start_density | (cand_used & q_started[0]) | (cand_used ? head_held : seen_held);
  assign rule_cand_go = start_density | (rule_used[0] & rule_head_started) | (rule_used[0] ? head_held : seen_held);

  logic [1:0] load_by;
  logic [1:0] pop_by;
  logic [1:0] push_by;
  logic [1:0] pop_home_by;                // pop_by and push_by for the places' homes and rows
  logic [1:0] push_home_by;
  logic       move_used;                  // q_used[0] for those two

  // The used places of the queue run from place 0 without a gap, so the
  // place that a push fills is the first free one, found without and with
  // a pop from a copy of the flags.
  logic [QUEUE_DEPTH-1:0] fill_used;
  logic [QUEUE_DEPTH-1:0] fill_stay;
  logic [QUEUE_DEPTH-1:0] fill_pop;

  always_comb begin
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      fill_stay[p] = ((p == 0) | fill_used[(p + QUEUE_DEPTH - 1) % QUEUE_DEPTH]) & ~fill_used[p];
      fill_pop[p] = fill_used[p] & ~((p < QUEUE_DEPTH - 1) & fill_used[(p + 1) % QUEUE_DEPTH]);
    end
  end

  // The pop and the push are formed from the head and from the beat apart,
  // so that the pop does not wait for the take of this cycle. The places'
  // homes and rows take them from a copy of the head flag of their own,
  // since with the flags each term loaded about 50 inputs.
  always_comb begin
    logic head_go;
    logic beat_go;
    logic open;                           // screening takes a pair
    head_go = start_density | q_started[0] | head_held;
    beat_go = start_density | seen_held;
    for (int c = 0; c < 2; c++) begin
      open = pass_phase & (~screen_valid | c[0]);
      load_by[c] = open & cand_valid & cand_go;
      pop_by[c] = open & cand_used & head_go;
      push_by[c] = pair_copy[TAKE_QUEUE] & (cand_used | ~(open & beat_go));
      pop_home_by[c] = open & move_used & head_go;
      push_home_by[c] = pair_copy[TAKE_QUEUE] & (move_used | ~(open & beat_go));
    end
  end

  // Control state of the next cycle before its start is applied.
  logic             nq_used    [2][QUEUE_DEPTH];
  logic [1:0]       nq_lane    [2][QUEUE_DEPTH];
  logic [6:0]       nq_home    [2][QUEUE_DEPTH];
  logic [1:0]       n_screen_valid;
  logic [1:0]       n_screen_lane  [2];
  logic [6:0]       n_screen_home  [2];
  logic [L-1:0]     n_pend_valid [2];
  logic [6:0]       n_pend_home  [2][L];
  logic [1:0]       nq_rows      [2][QUEUE_DEPTH];
  logic [1:0]       n_screen_rows  [2];
  logic [1:0]       n_pend_rows  [2][L];
  logic [3:0]       n_entry_late   [2][L];   // entry_free above 13 in the next cycle
  logic [L-1:0]     n_pend_late  [2];        // pend_free above 13 in the next cycle
  logic [4:0]       n_pend_free  [2][L];
  logic [3:0]       n_entry_busy   [2][L];
  logic [3:0]       n_entry_commit [2][L];
  logic [4:0]       n_entry_free   [2][L][4];
  logic [4:0]       n_back_free    [2][L];
  logic [1:0]       n_pend_from_screen;   // the committed pair that moves to pending is the screen pair
  logic [1:0]       n_line_known;
  logic [1:0]       n_line_entry [2];
  logic [1:0]       n_line_lane  [2];

  // The latest of four, from the six compares side by side.
  function automatic logic [4:0] latest(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c,
                                        input logic [4:0] d);
    logic a_b;
    logic a_c;
    logic a_d;
    logic b_c;
    logic b_d;
    logic c_d;
    a_b = a >= b;
    a_c = a >= c;
    a_d = a >= d;
    b_c = b >= c;
    b_d = b >= d;
    c_d = c >= d;
    return ({5{a_b & a_c & a_d}} & a) | ({5{~a_b & b_c & b_d}} & b) | ({5{~a_c & ~b_c & c_d}} & c) |
           ({5{~a_d & ~b_d & ~c_d}} & d);
  endfunction

  function automatic logic [4:0] count_down(input logic [4:0] value);
    return (value == 5'd0) ? 5'd0 : value - 5'd1;
  endfunction

  always_comb begin
    logic       commit_started;
    logic [4:0] slot_ready;               // X + B - 1 of a pair that starts in the lane's next slot
    logic [4:0] screen_back;              // X + B - 1 of the pair in screening committed now
    logic [4:0] none_back;                // of a pair without triplets committed now
    logic [4:0] screen_by [2];            // the same, with the figures of the density and the force pass
    logic [4:0] none_by [2];
    logic [4:0] pass_offset;
    logic [4:0] pass_every;
    logic [1:0] commit_entry;
    logic [4:0] ready_at;

    ready_at = '0;
    commit_started = 1'b0;
    for (int c = 0; c < 2; c++) begin
      // queue: the head leaves for screening, and a pair taken now joins
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        if (pop_by[c] & (p < QUEUE_DEPTH - 1)) begin
          nq_used[c][p] = q_used[(p + 1) % QUEUE_DEPTH];
          nq_lane[c][p] = q_lane[(p + 1) % QUEUE_DEPTH];
        end else if (pop_by[c]) begin
          nq_used[c][p] = 1'b0;
          nq_lane[c][p] = q_lane[p];
        end else begin
          nq_used[c][p] = q_used[p];
          nq_lane[c][p] = q_lane[p];
        end
        if (pop_home_by[c] & (p < QUEUE_DEPTH - 1)) begin
          nq_home[c][p] = q_home[(p + 1) % QUEUE_DEPTH];
          nq_rows[c][p] = soon_queue[(p + 1) % QUEUE_DEPTH];
        end else begin
          nq_home[c][p] = q_home[p];
          nq_rows[c][p] = soon_queue[p];
        end
      end
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        if (push_by[c] & (pop_by[c] ? fill_pop[p] : fill_stay[p])) begin
          nq_used[c][p] = 1'b1;
          nq_lane[c][p] = lane_next;
        end
        if (push_home_by[c] & (pop_home_by[c] ? fill_pop[p] : fill_stay[p])) begin
          nq_home[c][p] = seen_home;
          nq_rows[c][p] = soon_seen;
        end
      end

      // the commits of this cycle: the pair in screening, then a pair without
      // triplets, whose factor comes a cycle late behind a last triplet
      commit_started = c[0] & screen_started;
      commit_entry = timing_entry;

      // screening
      if (load_by[c]) begin
        n_screen_valid[c] = 1'b1;
        n_screen_lane[c] = q_used[0] ? q_lane[0] : lane_next;
        n_screen_home[c] = cand_home;
        n_screen_rows[c] = q_used[0] ? soon_queue[0] : soon_seen;
      end else begin
        n_screen_valid[c] = screen_valid & ~c[0];
        n_screen_lane[c] = screen_lane;
        n_screen_home[c] = screen_home;
        n_screen_rows[c] = soon_screen;
      end

      n_pend_from_screen[c] = c[0] & ~screen_started;
      n_line_known[c] = commit_started;
      n_line_entry[c] = screen_entry;
      n_line_lane[c] = c[0] ? screen_lane : lane_next;

      for (int n = 0; n < L; n++) begin
        n_back_free[c][n] = count_down(back_free[n]);
        n_pend_valid[c][n] = pend_valid[n];
        n_pend_home[c][n] = pend_home[n];
        n_pend_rows[c][n] = soon_pend[n];
        n_pend_free[c][n] = count_down(pend_free[n]);
        n_entry_busy[c][n] = entry_busy[n];
        n_entry_commit[c][n] = entry_commit[n];
        n_pend_late[c][n] = pend_free[n] > 5'd14;
        for (int e = 0; e < 4; e++) begin
          n_entry_free[c][n][e] = count_down(entry_free[n][e]);
          n_entry_late[c][n][e] = entry_free[n][e] > 5'd14;
        end

        // X of a pair committed now is the latest of its start plus R (a
        // pair that has not started starts in the lane's next slot after
        // this cycle), the factor's arrival and the back end's previous pair.
        // The sums below are X + B - 1, each term formed before the latest is
        // taken, and for a pair without triplets behind the pair in
        // screening from the terms of both.
        for (int f = 0; f < 2; f++) begin
          pass_offset = f ? 5'd17 : 5'd14;
          pass_every = f ? 5'd2 : 5'd3;
          if (timing_started) begin
            ready_at = timing_ready[n];
          end else begin
            ready_at = {3'b000, slot_at[n]} + 5'd1 + pass_offset;
          end
          slot_ready = {3'b000, slot_at[n]} + pass_offset + pass_every;
          screen_by[f] = latest(ready_at + pass_every - 5'd1, FACTOR_DELAY + pass_every - 5'd1,
                                back_free[n] + pass_every - 5'd1, FACTOR_DELAY + pass_every - 5'd1);
          if (c[0] & (screen_lane == n[1:0])) begin
            // FACTOR_DELAY + pass_every is below the factor term behind the pair in screening
            none_by[f] = latest(slot_ready, ready_at + 2 * pass_every - 5'd1, back_free[n] + 2 * pass_every - 5'd1,
                                FACTOR_DELAY + 2 * pass_every - 5'd1);
          end else begin
            none_by[f] = latest(slot_ready, FACTOR_DELAY + pass_every - 5'd1 + {4'd0, c[0]},
                                back_free[n] + pass_every - 5'd1, FACTOR_DELAY + pass_every - 5'd1 + {4'd0, c[0]});
          end
        end
        screen_back = timing_force ? screen_by[1] : screen_by[0];
        none_back = timing_force ? none_by[1] : none_by[0];
        if (c[0] & (screen_lane == n[1:0])) begin
          n_back_free[c][n] = screen_back;
          if (commit_started_copy) begin
            n_entry_commit[c][n][commit_entry] = 1'b1;
            n_entry_free[c][n][commit_entry] = screen_back;
            n_entry_late[c][n][commit_entry] = 1'b1;
          end else begin
            n_pend_valid[c][n] = 1'b1;
            n_pend_home[c][n] = screen_home;
            n_pend_rows[c][n] = soon_screen;
            n_pend_free[c][n] = screen_back;
            n_pend_late[c][n] = 1'b1;
          end
        end
        if (none_copy[TAKE_PEND] & (lane_next == n[1:0])) begin
          n_back_free[c][n] = none_back;
          n_pend_valid[c][n] = 1'b1;
          n_pend_home[c][n] = seen_home;
          n_pend_rows[c][n] = soon_seen;
          n_pend_free[c][n] = none_back;
          n_pend_late[c][n] = 1'b1;
        end

        // A pair committed now ends its back end 15 cycles or more later, so
        // only the counters that count down can clear an entry.
        for (int e = 0; e < 4; e++) begin
          if (entry_commit[n][e] & (entry_free[n][e] <= 5'd1) &
              ~(c[0] & (screen_lane == n[1:0]) & commit_started_copy & (commit_entry == e[1:0]))) begin
            n_entry_busy[c][n][e] = 1'b0;
          end
        end
      end
    end
  end

  // LANE STARTS
  // A lane starts its oldest pair that has not started in a cycle of its
  // slot, once the beat was taken a cycle before, the rows of its atom have
  // landed (force pass) and fewer than four entries of earlier pairs will be
  // in use 12 cycles later. The pending pair is the oldest, then the pair in
  // screening, then the queue in order.
  function automatic logic room(input logic [3:0] used);
    return ~&used;
  endfunction

  logic [L-1:0]           start_go;
  logic [1:0]             alloc_go [L];
  logic [3:0]             used_soon [L];      // entries in use 12 cycles after the next cycle
  logic [3:0]             rule_alloc [L];     // the entry that a start takes, one-hot, for the commit terms
  logic [L-1:0]           start_room;         // an entry is free for a start, for the start terms
  logic [L-1:0]           rows_pend;          // rows of each place's atom land by the next cycle
  logic                   rows_screen;
  logic [QUEUE_DEPTH-1:0] rows_queue;
  logic                   rows_seen;
  logic [L-1:0]           waiting_one;        // the lane has a registered pair that has not started
  logic [L-1:0]           waiting_more;       // and more than one
  logic [L-1:0]           taken_here;         // the beat taken now goes to the lane
  logic [L-1:0]           oldest_rows;
  logic [L-1:0]           start_base;
  logic [6:0]             oldest_home [L];

  // Whether a lane starts and its entry come from the registered state: a
  // pair committed now frees no entry within 12 cycles, and the moves of
  // this cycle keep the lane's pairs that have not started and their order.
  // The place that starts is likewise found among the registered places,
  // and the moves of this cycle then carry its mark along.
  logic [L-1:0]           first_screen;                 // the lane's oldest pair not started is in screening
  logic [QUEUE_DEPTH-1:0] first_queue [L];              // in this queue place
  logic [L-1:0]           first_beat;                   // it is the beat taken now
  logic [QUEUE_DEPTH-1:0] start_place;                  // the queue place that starts
  logic [L-1:0]           start_screen;
  logic [L-1:0]           start_beat;
  logic [L-1:0]           start_base_state;
  logic [L-1:0]           start_queue;                  // that pair is queued and its rows land
  logic [1:0]             alloc_of_place [QUEUE_DEPTH];
  logic [1:0]             alloc_beat;                   // the entry of the beat's lane

  always_comb begin
    logic older;
    for (int n = 0; n < L; n++) begin
      older = pend_valid[n];
      first_screen[n] = ~older & screen_valid & ~screen_started & (screen_lane == n[1:0]);
      older = older | first_screen[n];
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        first_queue[n][p] = ~older & q_used[p] & ~q_started[p] & (q_lane[p] == n[1:0]);
        older = older | first_queue[n][p];
      end
      first_beat[n] = ~older;

      // The start for the registers, from the flags themselves. Only the
      // start of a beat taken now depends on the take.
      start_base_state[n] = pass_phase & (frame_next == n[1:0]) & room(used_soon[n]);
      start_queue[n] = 1'b0;
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        start_queue[n] = start_queue[n] | (first_queue[n][p] & rows_queue[p]);
      end
      start_screen[n] = start_base_state[n] & first_screen[n] & rows_screen;
      start_beat[n] = start_base_state[n] & first_beat[n] & rows_seen & taken_here[n];
      start_go[n] = start_base_state[n] & ((pend_valid[n] & rows_pend[n]) | (first_screen[n] & rows_screen) |
                                           start_queue[n] | (first_beat[n] & taken_here[n] & rows_seen));
    end
    alloc_beat = '0;
    for (int n = 0; n < L; n++) begin
      alloc_beat = alloc_beat | ({2{lane_next == n[1:0]}} & alloc_go[n]);
    end
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      start_place[p] = 1'b0;
      alloc_of_place[p] = alloc_go[0];
      for (int n = 0; n < L; n++) begin
        start_place[p] = start_place[p] | (start_base_state[n] & first_queue[n][p] & rows_queue[p]);
        if (lane_is(q_lane[p], n)) begin
          alloc_of_place[p] = alloc_go[n];
        end
      end
    end
  end

  always_comb begin
    logic [QUEUE_DEPTH+1:0] waits;        // pending, screening, then the queue places
    logic [QUEUE_DEPTH+1:0] first;
    for (int n = 0; n < L; n++) begin
      alloc_go[n] = ~used_soon[n][0] ? 2'd0 : (~used_soon[n][1] ? 2'd1 : (~used_soon[n][2] ? 2'd2 : 2'd3));

      // oldest first: pending, screening, queue, and last the beat taken now,
      // which is known late and only adds to the registered count. The
      // places are picked side by side, from their own copies of the flags.
      waits[0] = start_pend_valid[n];
      waits[1] = start_screen_valid & ~start_screen_started & (screen_lane == n[1:0]);
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        waits[p + 2] = start_used[p] & ~start_started[p] & (q_lane[p] == n[1:0]);
      end
      for (int i = 0; i < QUEUE_DEPTH + 2; i++) begin
        first[i] = waits[i];
        for (int j = 0; j < i; j++) begin
          first[i] = first[i] & ~waits[j];
        end
      end
      waiting_one[n] = |waits;
      waiting_more[n] = |(waits & ~first);
      taken_here[n] = live_copy[TAKE_START] & (lane_next == n[1:0]);

      oldest_home[n] = ({7{~waiting_one[n]}} & seen_home) | ({7{first[0]}} & pend_home[n]) |
                       ({7{first[1]}} & screen_home);
      oldest_rows[n] = (~waiting_one[n] & rows_seen) | (first[0] & rows_pend[n]) | (first[1] & rows_screen);
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        oldest_home[n] = oldest_home[n] | ({7{first[p + 2]}} & q_home[p]);
        oldest_rows[n] = oldest_rows[n] | (first[p + 2] & rows_queue[p]);
      end
      start_base[n] = pass_phase & (start_frame == n[1:0]) & start_room[n];
    end
  end

  // Rows of each place's atom have landed by the next cycle. Each place
  // keeps a flag per buffer, formed a cycle ahead from the buffers as they
  // were and carried along with the place's home: the buffer held the atom,
  // its rows were due within two cycles and it was not cleared. A buffer
  // refetched in that cycle is masked out by refetched, so the flags give
  // exactly the compare of the place's home with the buffers of this cycle.
  function automatic logic [1:0] rows_soon(input logic [6:0] home);
    for (int b = 0; b < 2; b++) begin
      rows_soon[b] = ~rst & in_force & place_have[b] & (place_atom[b] == home) & (coef_due[b] <= 3'd2);
    end
  endfunction

  always_comb begin
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      soon_queue[p] = rows_soon(q_home[p]);
    end
    soon_screen = rows_soon(screen_home);
    for (int n = 0; n < L; n++) begin
      soon_pend[n] = rows_soon(pend_home[n]);
    end
    soon_seen = rows_soon(seen_home);
  end

  // The density pass for these terms comes from a register of the phase, a
  // cycle late, as the pass of the commit terms does. Every term that reads
  // them also needs pass_phase or a pair started or taken in the pass.
  (* keep *)
  always_ff @(posedge clk) begin
    start_density <= in_density;
  end

  always_ff @(posedge clk) begin
    seen_rows <= rows_soon(beat_home);
    for (int b = 0; b < 2; b++) begin
      refetched[b] <= refill[b];
    end
  end

  always_comb begin
    for (int n = 0; n < L; n++) begin
      rows_pend[n] = start_density | |(pend_rows[n] & ~refetched);
    end
    rows_screen = start_density | |(screen_rows & ~refetched);
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      rows_queue[p] = start_density | |(q_rows[p] & ~refetched);
    end
    rows_seen = start_density | |(seen_rows & ~refetched);
  end

  // Control state of the next cycle with its start applied.
  logic             sq_started [2][QUEUE_DEPTH];
  logic [1:0]       sq_entry   [2][QUEUE_DEPTH];
  logic [1:0]       s_screen_started;
  logic [1:0]       s_screen_entry [2];
  logic [4:0]       s_screen_ready [2][L];
  logic [L-1:0]     s_pend_valid [2];
  logic [3:0]       s_entry_busy   [2][L];
  logic [3:0]       s_entry_commit [2][L];
  logic [4:0]       s_entry_free   [2][L][4];
  logic [3:0]       s_used_soon    [2][L];

  always_comb begin
    logic       mark;
    logic [1:0] lane;
    for (int c = 0; c < 2; c++) begin
      // queue places after the pop, then the push
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        if (pop_by[c] & (p < QUEUE_DEPTH - 1)) begin
          sq_started[c][p] = q_started[(p + 1) % QUEUE_DEPTH] | start_place[(p + 1) % QUEUE_DEPTH];
          sq_entry[c][p] = start_place[(p + 1) % QUEUE_DEPTH] ? alloc_of_place[(p + 1) % QUEUE_DEPTH] :
                                                                q_entry[(p + 1) % QUEUE_DEPTH];
        end else if (pop_by[c]) begin
          sq_started[c][p] = 1'b0;
          sq_entry[c][p] = q_entry[p];
        end else begin
          sq_started[c][p] = q_started[p] | start_place[p];
          sq_entry[c][p] = start_place[p] ? alloc_of_place[p] : q_entry[p];
        end
      end
      mark = 1'b0;
      for (int n = 0; n < L; n++) begin
        mark = mark | (start_beat[n] & (lane_next == n[1:0]));
      end
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        if (push_by[c] & (pop_by[c] ? fill_pop[p] : fill_stay[p])) begin
          sq_started[c][p] = mark;
          if (mark) begin
            sq_entry[c][p] = alloc_beat;
          end
        end
      end

      // screening
      if (load_by[c]) begin
        mark = q_used[0] ? start_place[0] : 1'b0;
        lane = q_used[0] ? q_lane[0] : lane_next;
        for (int n = 0; n < L; n++) begin
          if (~q_used[0] & (lane_next == n[1:0])) begin
            mark = start_beat[n];
          end
        end
        s_screen_started[c] = (q_used[0] & q_started[0]) | mark;
        s_screen_entry[c] = q_entry[0];
      end else begin
        mark = 1'b0;
        lane = screen_lane;
        for (int n = 0; n < L; n++) begin
          mark = mark | (~c[0] & start_screen[n]);
        end
        s_screen_started[c] = screen_started | mark;
        s_screen_entry[c] = screen_entry;
      end
      for (int n = 0; n < L; n++) begin
        if (mark & (lane == n[1:0])) begin
          s_screen_entry[c] = alloc_go[n];
        end
      end
      for (int n = 0; n < L; n++) begin
        s_screen_ready[c][n] = (mark & (lane == n[1:0])) ? (timing_force ? 5'd17 : 5'd14) :
                               (load_by[c] ? count_down(entry_ready[n][q_entry[0]]) :
                                             count_down(entry_ready[n][screen_entry]));
      end

      // pending pair and entries
      for (int n = 0; n < L; n++) begin
        s_pend_valid[c][n] = n_pend_valid[c][n] & ~start_go[n];
        s_entry_busy[c][n] = n_entry_busy[c][n];
        s_entry_commit[c][n] = n_entry_commit[c][n];
        for (int e = 0; e < 4; e++) begin
          s_entry_free[c][n][e] = n_entry_free[c][n][e];
        end
        if (start_go[n]) begin
          s_entry_busy[c][n][alloc_go[n]] = 1'b1;
          s_entry_commit[c][n][alloc_go[n]] = n_pend_valid[c][n];
          s_entry_free[c][n][alloc_go[n]] = n_pend_free[c][n];
        end
        s_used_soon[c][n] = n_entry_busy[c][n] & (~n_entry_commit[c][n] | n_entry_late[c][n]);
        for (int e = 0; e < 4; e++) begin
          if (start_go[n] & (alloc_go[n] == e[1:0])) begin
            s_used_soon[c][n][e] = ~n_pend_valid[c][n] | n_pend_late[c][n];
          end
        end
      end
    end
  end

  // COMMIT TERMS OF THE NEXT CYCLE
  // A pair may be committed when its X will come in time: it has started,
  // or it is its lane's oldest pair not started and will start in the lane's
  // next slot, and the back end's previous pair leaves room. The term of a
  // pair that has not started checks the start rule at that slot.
  //
  // The terms are formed from the registers alone for each outcome of this
  // cycle, without and with a last triplet taken (index c) and without and
  // with a live pair beat taken (index k), and the port's signals only
  // select among them. A commit in this cycle sets
  // X = max(ready, FACTOR_DELAY, back_free) and the next cycle compares
  // X + every with a bound, so each term of the max is compared with the
  // bound on its own and the max is never formed.
  logic [L-1:0] start_if [2];
  logic [1:0]   all_started_if [2][L];    // every pair of the lane has started by the next cycle (index: its start)
  logic [L-1:0] pend_after_if [2][2];     // a pending pair after this cycle
  logic         load_if [2][2];
  logic         screen_valid_if [2][2];
  logic         screen_started_if [2][2];
  logic [1:0]   screen_lane_if [2][2];
  logic         screen_commit_if [2][2];
  logic         queued_ok_if [2][2];
  logic         last_may_if [2][2];       // a last triplet could be taken in the next cycle, port aside
  logic         none_back_if [2][2];      // a pair without triplets could be committed, alone
  logic         none_behind_if [2][2];    // and behind the pair in screening
  logic [L-1:0] back_ok_by [2][2][2];     // index: the pass, then as above
  logic [L-1:0] behind_ok_by [2][2][2];   // the pair fits behind the pair in screening committed in the next cycle
  logic [1:0]   next_slot_ok_by [2][2][2][L];  // the lane's oldest pair not started would start in its next slot
                                               // (last index: the lane's start in this cycle)
  logic         screen_commit_by [2][2][2];
  logic         last_may_by [2][2][2];
  logic         none_back_by [2][2][2];
  logic         none_behind_by [2][2][2];
  logic [2:0]   due_soon [2];

  // ready, FACTOR_DELAY and back_free all at most bound
  function automatic logic no_later(input logic [4:0] ready, input logic [4:0] factor, input logic [4:0] back,
                                    input logic [5:0] bound);
    return ({1'b0, ready} <= bound) & ({1'b0, factor} <= bound) & ({1'b0, back} <= bound);
  endfunction

  // value at most base + d, where the lane's next slot is d cycles after
  // the next one (slot, one-hot for d = 1 to 4)
  function automatic logic at_most_slot(input logic [4:0] value, input logic [5:0] base, input logic [3:0] slot);
    logic result;
    result = 1'b0;
    for (int d = 1; d <= 4; d++) begin
      result = result | (slot[d - 1] & ({1'b0, value} <= base + 6'(d)));
    end
    return result;
  endfunction

  function automatic logic no_later_slot(input logic [4:0] ready, input logic [4:0] factor, input logic [4:0] back,
                                         input logic [5:0] base, input logic [3:0] slot);
    return at_most_slot(ready, base, slot) & at_most_slot(factor, base, slot) & at_most_slot(back, base, slot);
  endfunction

  logic [3:0] slot_hot [L];

  always_comb begin
    for (int n = 0; n < L; n++) begin
      for (int d = 1; d <= 4; d++) begin
        slot_hot[n][d - 1] = rule_slot_in[n] == 3'(d);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      due_soon[b] = (coef_due[b] == 3'd0) ? 3'd0 : coef_due[b] - 3'd1;
    end
  end

  // Rows of the queue head, the beat seen and the pair in screening land by
  // the lane's next slot. The pair that will be in screening selects among
  // them afterwards.
  logic [2:0] slot_rows [L];

  always_comb begin
    for (int n = 0; n < L; n++) begin
      slot_rows[n][0] = rows_by(q_home[0], rule_slot_in[n], coef_have, coef_atom[0], coef_atom[1], due_soon[0],
                                due_soon[1]);
      slot_rows[n][1] = rows_by(seen_home, rule_slot_in[n], coef_have, coef_atom[0], coef_atom[1], due_soon[0],
                                due_soon[1]);
      slot_rows[n][2] = rows_by(screen_home, rule_slot_in[n], coef_have, coef_atom[0], coef_atom[1], due_soon[0],
                                due_soon[1]);
    end
  end

  always_comb begin
    logic       taken_pair;
    logic       taken_none;
    logic       here;
    logic       commit_screen;
    logic       commit_none;
    logic [4:0] ready_screen;             // ready cycle of the pair in screening if committed now
    logic [4:0] ready_none;               // of a pair without triplets committed now
    logic [5:0] bound_back;
    logic [5:0] bound_behind;
    logic       pend_late;
    logic [3:0] used;
    logic [1:0] commit_by;                // without and with the lane's start
    logic [2:0] count;
    logic [1:0] none_lane;
    logic [4:0] pass_offset;
    logic [4:0] pass_limit;
    logic [4:0] pass_every;
    for (int k = 0; k < 2; k++) begin
      taken_pair = k[0] & ~seen_none;
      taken_none = k[0] & seen_none;
      none_lane = k[0] ? lane_after : lane_next;
      for (int n = 0; n < L; n++) begin
        here = k[0] & (lane_next == n[1:0]);
        start_if[k][n] = start_base[n] & oldest_rows[n] & (waiting_one[n] | here);
        all_started_if[k][n][0] = ~(waiting_one[n] & here) & ~waiting_more[n] & ~(waiting_one[n] | here);
        all_started_if[k][n][1] = ~(waiting_one[n] & here) & ~waiting_more[n];
      end
      for (int c = 0; c < 2; c++) begin
        // screening and queue
        load_if[c][k] = pass_phase & (~rule_screen_valid | c[0]) & (rule_used[0] | taken_pair) & rule_cand_go;
        if (load_if[c][k]) begin
          screen_valid_if[c][k] = 1'b1;
          screen_started_if[c][k] = rule_used[0] & rule_head_started;
          screen_lane_if[c][k] = rule_used[0] ? q_lane[0] : lane_next;
        end else begin
          screen_valid_if[c][k] = rule_screen_valid & ~c[0];
          screen_started_if[c][k] = rule_screen_started;
          screen_lane_if[c][k] = screen_lane;
        end
        count = 3'd0;
        for (int p = 0; p < QUEUE_DEPTH; p++) begin
          count = count + {2'b00, rule_used[p]};
        end
        count = count - {2'b00, load_if[c][k] & rule_used[0]} +
                {2'b00, taken_pair & ~(load_if[c][k] & ~rule_used[0])};
        queued_ok_if[c][k] = count < 3'(QUEUE_DEPTH);

        // the figures of each pass as constants, and the pass selects below
        for (int f = 0; f < 2; f++) begin
          pass_offset = f ? 5'd17 : 5'd14;
          pass_limit = f ? 5'd22 : 5'd20;
          pass_every = f ? 5'd2 : 5'd3;
          for (int n = 0; n < L; n++) begin
            commit_screen = c[0] & (screen_lane == n[1:0]);
            commit_none = taken_none & (lane_next == n[1:0]);
            if (ready_started) begin
              ready_screen = rule_ready[n];
            end else begin
              ready_screen = {3'b000, rule_slot_at[n]} + 5'd1 + pass_offset;
            end
            ready_none = {3'b000, rule_slot_at[n]} + 5'd1 + pass_offset;
            pend_after_if[c][k][n] = rule_pend_valid[n] | (commit_screen & ~rule_screen_started) | commit_none;

            // back end
            bound_back = {1'b0, pass_limit};
            bound_behind = {1'b0, pass_limit} - {1'b0, pass_every};
            if (commit_screen & commit_none) begin
              back_ok_by[f][c][k][n] =
                no_later(ready_none, FACTOR_DELAY + 5'd1, 5'd0, bound_back - pass_every + 6'd1) &
                no_later(ready_screen, FACTOR_DELAY, rule_back_free[5*n +: 5], bound_back - 2 * pass_every + 6'd1);
              behind_ok_by[f][c][k][n] =
                no_later(ready_none, FACTOR_DELAY + 5'd1, 5'd0, bound_behind - pass_every + 6'd1) &
                no_later(ready_screen, FACTOR_DELAY, rule_back_free[5*n +: 5], bound_behind - 2 * pass_every + 6'd1);
            end else if (commit_screen) begin
              back_ok_by[f][c][k][n] = no_later(ready_screen, FACTOR_DELAY, rule_back_free[5*n +: 5],
                                                bound_back - pass_every + 6'd1);
              behind_ok_by[f][c][k][n] = no_later(ready_screen, FACTOR_DELAY, rule_back_free[5*n +: 5],
                                                  bound_behind - pass_every + 6'd1);
            end else if (commit_none) begin
              back_ok_by[f][c][k][n] = no_later(ready_none, FACTOR_DELAY + {4'd0, c[0]}, rule_back_free[5*n +: 5],
                                                bound_back - pass_every + 6'd1);
              behind_ok_by[f][c][k][n] = no_later(ready_none, FACTOR_DELAY + {4'd0, c[0]}, rule_back_free[5*n +: 5],
                                                  bound_behind - pass_every + 6'd1);
            end else begin
              back_ok_by[f][c][k][n] = {1'b0, rule_back_free[5*n +: 5]} <= bound_back + 6'd1;
              behind_ok_by[f][c][k][n] = {1'b0, rule_back_free[5*n +: 5]} <= bound_behind + 6'd1;
            end
            if (~lane_is(screen_lane_if[c][k], n)) begin
              behind_ok_by[f][c][k][n] = back_ok_by[f][c][k][n];
            end

            // entries in use at the lane's next slot plus 12, with the start of the next cycle
            for (int e = 0; e < 4; e++) begin
              used[e] = rule_entry_busy[4*n + e] &
                        (~rule_entry_commit[4*n + e] |
                         ~at_most_slot(rule_entry_free[5*(4*n + e) +: 5], 6'd13, slot_hot[n]));
              if (commit_screen & rule_screen_started & (rule_screen_entry == e[1:0])) begin
                used[e] = rule_entry_busy[4*n + e] &
                          ~no_later_slot(ready_screen, FACTOR_DELAY, rule_back_free[5*n +: 5], 6'd13 - pass_every,
                                         slot_hot[n]);
              end
            end
            if (commit_none) begin
              pend_late = ~(at_most_slot(ready_none, 6'd13 - pass_every, slot_hot[n]) &
                            at_most_slot(FACTOR_DELAY + {4'd0, c[0]}, 6'd13 - pass_every, slot_hot[n]) &
                            (commit_screen ?
                             no_later_slot(ready_screen, FACTOR_DELAY, rule_back_free[5*n +: 5], 6'd13 - 2 * pass_every,
                                           slot_hot[n]) :
                             at_most_slot(rule_back_free[5*n +: 5], 6'd13 - pass_every, slot_hot[n])));
            end else if (commit_screen & ~rule_screen_started) begin
              pend_late = ~no_later_slot(ready_screen, FACTOR_DELAY, rule_back_free[5*n +: 5], 6'd13 - pass_every,
                                         slot_hot[n]);
            end else begin
              pend_late = ~at_most_slot(rule_pend_free[5*n +: 5], 6'd13, slot_hot[n]);
            end
            next_slot_ok_by[f][c][k][n][0] = room(used);
            for (int e = 0; e < 4; e++) begin
              if (rule_alloc[n][e]) begin
                used[e] = ~pend_after_if[c][k][n] | pend_late;
              end
            end
            next_slot_ok_by[f][c][k][n][1] = room(used);
          end

          // the pair in screening, from its lane's terms. Its atom is held by
          // a buffer that is not refetched while the pair has not started.
          // Each term is formed without and with the lane's start of this
          // cycle, which selects last.
          screen_commit_by[f][c][k] = 1'b0;
          commit_by = '0;
          for (int n = 0; n < L; n++) begin
            if (lane_is(screen_lane_if[c][k], n)) begin
              for (int g = 0; g < 2; g++) begin
                commit_by[g] =
                  screen_valid_if[c][k] & back_ok_by[f][c][k][n] &
                  (screen_started_if[c][k] | (~pend_after_if[c][k][n] & g[0]) |
                   (~(pend_after_if[c][k][n] & ~g[0]) & next_slot_ok_by[f][c][k][n][g] &
                    (in_density | (load_if[c][k] ? (rule_used[0] ? slot_rows[n][0] : slot_rows[n][1]) :
                                                   slot_rows[n][2]))));
              end
              screen_commit_by[f][c][k] = pick(start_if[k][n], commit_by);
            end
          end
          last_may_by[f][c][k] = pass_phase & screen_valid_if[c][k] & screen_commit_by[f][c][k] &
                                 ~(c[0] & taken_none);

          // the beat at the port without triplets, in the lane after this cycle's take
          none_back_by[f][c][k] = 1'b0;
          none_behind_by[f][c][k] = 1'b0;
          for (int n = 0; n < L; n++) begin
            if (lane_is(none_lane, n)) begin
              none_back_by[f][c][k] = back_ok_by[f][c][k][n] &
                                      pick(start_if[k][n], all_started_if[k][n] & next_slot_ok_by[f][c][k][n]);
              none_behind_by[f][c][k] = behind_ok_by[f][c][k][n] &
                                        pick(start_if[k][n], all_started_if[k][n] & next_slot_ok_by[f][c][k][n]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 2; k++) begin
        screen_commit_if[c][k] = rule_force ? screen_commit_by[1][c][k] : screen_commit_by[0][c][k];
        last_may_if[c][k] = rule_force ? last_may_by[1][c][k] : last_may_by[0][c][k];
        none_back_if[c][k] = rule_force ? none_back_by[1][c][k] : none_back_by[0][c][k];
        none_behind_if[c][k] = rule_force ? none_behind_by[1][c][k] : none_behind_by[0][c][k];
      end
    end
  end

  // BEAT HOME TERMS
  // A pair without triplets at the port may be taken only if its rows land
  // in time and every pair not yet committed has its home. The beat's home
  // enters both only through compares with register homes.
  logic [1:0]             ready_lane;         // the lane of a beat taken in the next cycle
  logic [QUEUE_DEPTH-1:0] uncommitted_used;   // q_used and seen_none for the terms below
  logic                   uncommitted_none;
  logic [6:0]             uncommitted_home;
  logic [1:0]             uncommitted_any;    // without and with a last triplet
  logic [1:0]             uncommitted_same;
  logic [1:0]             beat_buffered;      // the buffer's atom is the beat's home
  logic [1:0]             beat_in_buffer;     // and the buffer holds it
  logic                   beat_queue;         // the beat has the home of the pair that wants a fetch
  logic                   beat_waiting;       // or of the pairs not yet committed

  assign ready_lane = live_copy[TAKE_TERMS] ? lane_after : lane_next;

  // The pairs not yet committed in the next cycle are the queue, the beat
  // taken now and the pair in screening unless a last triplet commits it.
  // Their home is taken from the first of them, the pair in screening last,
  // so that it serves with and without a last triplet.
  always_comb begin
    logic taken_pair;
    taken_pair = live_copy[TAKE_TERMS] & ~uncommitted_none;
    uncommitted_home = taken_pair ? seen_home : screen_home;
    for (int p = QUEUE_DEPTH - 1; p >= 0; p--) begin
      if (uncommitted_used[p]) begin
        uncommitted_home = q_home[p];
      end
    end
    for (int c = 0; c < 2; c++) begin
      uncommitted_any[c] = |uncommitted_used | taken_pair | (rule_screen_valid & ~c[0]);
      uncommitted_same[c] = ~(taken_pair & (seen_home != uncommitted_home)) &
                            ~(rule_screen_valid & ~c[0] & (screen_home != uncommitted_home));
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        if (uncommitted_used[p] & (q_home[p] != uncommitted_home)) begin
          uncommitted_same[c] = 1'b0;
        end
      end
    end
  end

  // A fetch that starts now replaces the buffer that it targets, and its
  // rows land by the slot only if the slot is four cycles away. A beat whose
  // atom a buffer holds asks for no fetch, and the pair or the guess that a
  // fetch then serves never has the beat's atom, so only the buffer's own
  // term counts for it. A beat that no buffer holds asks for the fetch, which
  // serves it unless a pair not started wants one for another atom.
  //
  // Each compare of the beat's home meets a term formed from the registers
  // alone, in a sum of products. A beat with the home of the pairs not yet
  // committed shares that home's compares with the buffers and the queue,
  // which are made on the register side.
  logic [1:0] held_ok [2];                // by buffer, then by last triplet
  logic [1:0] queue_ok;                   // by last triplet
  logic [1:0] own_ok;                     // by last triplet
  logic [1:0] waiting_ok;                 // the beat has the home of the pairs not yet committed
  logic [1:0] density_ok;

  always_comb begin
    logic [1:0] held_rows;
    logic       fetch_rows;
    logic [1:0] waiting_held;             // the buffer holds the home of the pairs not yet committed
    logic       waiting_queue;            // the pair that wants a fetch has that home
    held_rows = '0;
    fetch_rows = 1'b0;
    for (int n = 0; n < L; n++) begin
      if (lane_is(ready_lane, n)) begin
        for (int b = 0; b < 2; b++) begin
          held_rows[b] = (due_soon[b] <= start_slot_in[n]) & ~(fetch_start_by[0] & (fetch_target == b[0]));
        end
        fetch_rows = fetch_start_by[1] & (start_slot_in[n] == 3'd4);
      end
    end
    for (int b = 0; b < 2; b++) begin
      waiting_held[b] = coef_have[b] & (coef_atom[b] == uncommitted_home);
    end
    waiting_queue = queue_home == uncommitted_home;
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 2; b++) begin
        held_ok[b][c] = coef_have[b] & held_rows[b] & (~uncommitted_any[c] | (uncommitted_same[c] & waiting_held[b]));
      end
      queue_ok[c] = fetch_rows & queue_want & (~uncommitted_any[c] | (uncommitted_same[c] & waiting_queue));
      own_ok[c] = fetch_rows & ~queue_want & ~uncommitted_any[c];
      waiting_ok[c] = uncommitted_same[c] & (in_density | (fetch_rows & ~queue_want & ~|waiting_held));
      density_ok[c] = in_density & ~uncommitted_any[c];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      beat_buffered[b] = coef_atom[b] == beat_home;
      beat_in_buffer[b] = coef_have[b] & beat_buffered[b];
    end
  end

  assign beat_queue = queue_home == beat_home;
  assign beat_waiting = uncommitted_home == beat_home;

  // PORT READY REGISTERS
  // A beat known at the port is not taken in this cycle, and a pass judges
  // each beat once it has seen it, so an unseen beat is taken only in IDLE
  // without hold. After a cycle that committed a pair in screening and a
  // pair without triplets, the factor line is busy in the next cycle, so no
  // last triplet is taken then. While a triplet that may be the last can be
  // taken in the next cycle, a pair without triplets must also fit behind
  // the pair in screening committed then.
  //
  // Each term is formed from the registers alone for every class of the beat
  // at the port and every outcome of the triplet port, and the port's decode
  // selects among them in the last levels before the registers. The take of
  // this cycle comes from registers and selects first.
  logic step_ready_next;
  logic pair_ready_next;                  // low in reset
  logic trip_ready_d;

  // The copies of trip_ready are loaded from three trees, each with the
  // last triplet of another group, since one gate drove all of them.
  localparam int READY_TREES = 3;

  logic [READY_TREES-1:0] trip_ready_tree;

  assign trip_seen_early = trip_valid & ~trip_ready & ~trip_data[32];

  // beat classes
  logic       beat_free;                  // no beat known, and no command taken
  logic       beat_open;                  // taken whenever the port is open
  logic [3:1] beat_op_known;              // a command known, by op
  logic       beat_pair_known;            // a live pair with triplets
  logic       beat_none_known;            // a live pair without triplets

  assign beat_free = ~pair_valid | (pair_ready & ~beat_acts);
  assign beat_open = beat_known & (((beat_kind == 2'd0) & ~beat_live) | beat_kind[1] |
                                   (beat_command & ((beat_op == 4'd0) | (beat_op > 4'd3))));
  assign beat_op_known[1] = beat_known & beat_command & (beat_op == 4'd1);
  assign beat_op_known[2] = beat_known & beat_command & (beat_op == 4'd2);
  assign beat_op_known[3] = beat_known & beat_command & (beat_op == 4'd3);
  assign beat_pair_known = beat_known & beat_live & ~beat_none;
  assign beat_none_known = beat_known & beat_live & beat_none;

  // terms by class
  logic           open_port;
  logic           free_ok;
  logic [3:1]     op_ok;
  logic [1:0]     pair_ok;                // without and with a last triplet
  logic [1:0]     none_fits [2];          // by last triplet, then by a triplet seen early
  logic [1:0]     trip_ok [2];

  // The reset closes the port in every term here rather than at the ready
  // registers, so that the port's decode meets no gate after its last select.
  assign open_port = ~rst & ~(blocked_phase | cmd_fire);
  assign free_ok = open_port & in_idle & ~hold;
  assign op_ok[1] = open_port & (in_idle | in_done) & ~hold;
  assign op_ok[2] = open_port & (in_idle | atom_ok);
  assign op_ok[3] = open_port & (in_idle | drain_ok);

  always_comb begin
    logic take;
    logic screen;
    take = live_copy[TAKE_TERMS];
    for (int c = 0; c < 2; c++) begin
      pair_ok[c] = open_port & (take ? queued_ok_if[c][1] : queued_ok_if[c][0]);

      none_fits[c][1] = open_port & (take ? none_back_if[c][1] : none_back_if[c][0]);
      none_fits[c][0] = open_port & ((take ? last_may_if[c][1] : last_may_if[c][0]) ?
                                     (take ? none_behind_if[c][1] : none_behind_if[c][0]) :
                                     (take ? none_back_if[c][1] : none_back_if[c][0]));

      screen = ~cmd_fire & pass_phase & (take ? screen_valid_if[c][1] : screen_valid_if[c][0]);
      trip_ok[c][0] = screen & (take ? screen_commit_if[c][1] & ~(c[0] & seen_none) : screen_commit_if[c][0]);
      trip_ok[c][1] = screen;
    end
  end

  // port decode last, the last triplet after all
  always_comb begin
    logic [1:0] fits;                     // by last triplet
    logic [1:0] trip_now;
    logic [1:0] rows;                     // the beat's rows and home suit, by last triplet
    logic [1:0] live;
    for (int c = 0; c < 2; c++) begin
      fits[c] = pick(trip_seen_early, none_fits[c]);
      trip_now[c] = pick(trip_seen_early, trip_ok[c]);
      rows[c] = |{beat_buffered[0] & held_ok[0][c], beat_buffered[1] & held_ok[1][c], beat_queue & queue_ok[c],
                  ~beat_in_buffer[0] & ~beat_in_buffer[1] & own_ok[c], beat_waiting & waiting_ok[c], density_ok[c]};
      live[c] = (beat_pair_known & pair_ok[c]) | (beat_none_known & fits[c] & rows[c]);
    end
    pair_ready_next = (beat_free & free_ok) | (beat_open & open_port) | |(beat_op_known & op_ok) |
                      pick(late[LATE_READY], live);
    trip_ready_d = ~take_command & pick(late[LATE_READY], trip_now);
    trip_ready_tree[0] = ~take_command & pick(late[LATE_SCREEN], trip_now);
    trip_ready_tree[1] = ~take_command & pick(late[LATE_ENTRY], trip_now);
    trip_ready_tree[2] = ~take_command & pick(late[LATE_PEND], trip_now);
  end

  assign step_ready_next = (in_idle | in_done) & ~cmd_fire & ~hold & (beat_op_known[1] | (beat_free & in_idle));

  always_ff @(posedge clk) begin
    pair_ready <= pair_ready_next;
    if (rst) begin
      trip_ready <= 1'b0;
      step_ready <= 1'b0;
    end else begin
      trip_ready <= trip_ready_d;
      step_ready <= step_ready_next;
    end
  end

  for (genvar k = 0; k < TAKE_COPIES; k++) begin : g_take_copy
    (* keep *)
    always_ff @(posedge clk) begin
      pair_ready_copy[k] <= pair_ready_next;
    end
  end

  // STATE REGISTERS
  logic pop;
  logic load_screen;
  logic pend_from_screen;

  assign pop = pick(late[LATE_MOVE], pop_by);
  assign load_screen = pick(late[LATE_MOVE], load_by);
  assign pend_from_screen = pick(late[LATE_SCREEN], n_pend_from_screen);


  // QUEUE PAYLOAD SELECTS
  // The payload muxes select on copies of q_used instead of the late pop and
  // push terms. Each copy serves about 12 payload bits and is kept in a
  // process of its own.
  localparam int SELECT_COPIES = 8;

  logic [QUEUE_DEPTH-1:0] used_next;
  logic [QUEUE_DEPTH*SELECT_COPIES-1:0] used_copy;
  logic [SELECT_COPIES-1:0] head_copy;

  always_comb begin
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      used_next[p] = ~rst & pass_phase & (late[LATE_QUEUE] ? nq_used[1][p] : nq_used[0][p]);
    end
  end

  for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_used_copy
    (* keep *)
    always_ff @(posedge clk) begin
      used_copy[QUEUE_DEPTH*k +: QUEUE_DEPTH] <= used_next;
    end

    assign head_copy[k] = used_copy[QUEUE_DEPTH*k];
  end

  // QUEUE PAYLOAD
  // The payload of the queue moves up one cycle after a pop, so that the
  // clock gates of its slots are enabled from registers and never from the
  // triplet port. Place p is held in slot p + pop_lag, and every cycle the
  // beat is written into the slot after the used places, which is free
  // whether the beat is pushed or not. One slot more than places covers a
  // full queue whose pop is still to be applied.
  localparam int SLOTS = QUEUE_DEPTH + 1;

  logic [71:0]              slot_d    [SLOTS];
  logic [7:0]               slot_tag  [SLOTS];
  logic [SELECT_COPIES-1:0] pop_lag;
  logic [SELECT_COPIES-1:0] slot_take_beat [SLOTS];
  logic [71:0]              queue_head_d;
  logic [7:0]               queue_head_tag;

  for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_pop_lag
    (* keep *)
    always_ff @(posedge clk) begin
      pop_lag[k] <= ~rst & pass_phase & pop;
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int k = 0; k < SELECT_COPIES; k++) begin
        slot_take_beat[j][k] = ((j == 0) | used_copy[QUEUE_DEPTH*k + (j + QUEUE_DEPTH - 1) % QUEUE_DEPTH]) &
                               ((j == QUEUE_DEPTH) | ~used_copy[QUEUE_DEPTH*k + j % QUEUE_DEPTH]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (pop_lag[j % SELECT_COPIES] | slot_take_beat[j][j % SELECT_COPIES]) begin
        slot_d[j] <= payload_d(slot_take_beat[j], seen_d, slot_d[(j + 1) % SLOTS]);
        slot_tag[j] <= slot_take_beat[j][SELECT_COPIES - 1] ? beat_tag : slot_tag[(j + 1) % SLOTS];
      end
    end
  end

  assign queue_head_d = payload_d(~pop_lag, slot_d[0], slot_d[1]);
  assign queue_head_tag = pop_lag[SELECT_COPIES - 1] ? slot_tag[1] : slot_tag[0];

  // Bits 12k to 12k + 11 of a displacement take select copy k.
  function automatic logic [71:0] payload_d(input logic [SELECT_COPIES-1:0] take_first, input logic [71:0] first,
                                            input logic [71:0] second);
    for (int i = 0; i < 72; i++) begin
      payload_d[i] = take_first[i / 12] ? first[i] : second[i];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst | ~pass_phase) begin
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        q_used[p] <= 1'b0;
        q_started[p] <= 1'b0;
      end
      screen_valid <= 1'b0;
      screen_started <= 1'b0;
      last_valid <= 1'b0;
      for (int n = 0; n < L; n++) begin
        pend_valid[n] <= 1'b0;
        entry_busy[n] <= '0;
        entry_commit[n] <= '0;
        back_free[n] <= '0;
        for (int e = 0; e < 4; e++) begin
          entry_ready[n][e] <= '0;
        end
      end
    end else begin
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        q_used[p] <= used_next[p];
        q_started[p] <= late[LATE_PLACE] ? sq_started[1][p] : sq_started[0][p];
      end
      screen_valid <= pick(late[LATE_SCREEN], n_screen_valid);
      screen_started <= pick(late[LATE_SCREEN], s_screen_started);
      if (live_copy[TAKE_LINE]) begin
        last_valid <= 1'b1;
      end
      for (int n = 0; n < L; n++) begin
        pend_valid[n] <= late[LATE_PEND] ? s_pend_valid[1][n] : s_pend_valid[0][n];
        entry_busy[n] <= late[LATE_ENTRY] ? s_entry_busy[1][n] : s_entry_busy[0][n];
        entry_commit[n] <= late[LATE_ENTRY] ? s_entry_commit[1][n] : s_entry_commit[0][n];
        back_free[n] <= late[LATE_PEND] ? n_back_free[1][n] : n_back_free[0][n];
        // The ready term of a started pair comes from its entry's counter.
        // Starts of a lane are at least four cycles apart, so only the pair
        // that started last can have a ready term above FACTOR_DELAY, and the
        // other counters never bound X.
        for (int e = 0; e < 4; e++) begin
          if (start_next[n] & (alloc[n] == e[1:0])) begin
            entry_ready[n][e] <= timing_force ? 5'd17 : 5'd14;
          end else begin
            entry_ready[n][e] <= count_down(entry_ready[n][e]);
          end
        end
      end
    end
  end

  // LANE REGISTERS
  // With one lane every pair goes to lane 0, so the lane fields are
  // constants, not registers. The flow's synthesis keeps every register and
  // would keep their compares.
  if (ONE_LANE) begin : g_one_lane
    assign lane_next = 2'd0;
    assign screen_lane = 2'd0;
    for (genvar p = 0; p < QUEUE_DEPTH; p++) begin : g_place
      assign q_lane[p] = 2'd0;
    end
  end else begin : g_lanes
    always_ff @(posedge clk) begin
      if (rst | ~pass_phase) begin
        lane_next <= '0;
      end else if (live_copy[TAKE_LINE]) begin
        lane_next <= lane_after;
      end
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < QUEUE_DEPTH; p++) begin
        q_lane[p] <= pick2(late[LATE_PLACE], nq_lane[1][p], nq_lane[0][p]);
      end
      screen_lane <= pick2(late[LATE_SCREEN], n_screen_lane[1], n_screen_lane[0]);
    end
  end

  // RULE COPIES
  // These copies are cleared outside a pass, unlike entry_free and
  // pend_free, whose values are not read while their flags are clear. Unit
  // synthesis would otherwise join them with the registers they copy.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      rule_entry_busy[4*n +: 4] <= {4{~rst & pass_phase}} &
                                   (late[LATE_ENTRY_RULE] ? s_entry_busy[1][n] : s_entry_busy[0][n]);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      rule_entry_commit[4*n +: 4] <= {4{~rst & pass_phase}} &
                                     (late[LATE_ENTRY_RULE] ? s_entry_commit[1][n] : s_entry_commit[0][n]);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      rule_back_free[5*n +: 5] <= {5{~rst & pass_phase}} & (late[LATE_PEND] ? n_back_free[1][n] : n_back_free[0][n]);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      rule_pend_free[5*n +: 5] <= {5{~rst & pass_phase}} &
                                  (late[LATE_PEND_DATA] ? n_pend_free[1][n] : n_pend_free[0][n]);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      for (int e = 0; e < 4; e++) begin
        rule_entry_free[5*(4*n + e) +: 5] <= {5{~rst & pass_phase}} &
                                             (late[LATE_FREE_RULE] ? s_entry_free[1][n][e] : s_entry_free[0][n][e]);
      end
    end
  end

  // Entries in use 12 cycles after the next cycle, formed a cycle ahead.
  // A pair committed now has X + B - 1 of at least FACTOR_DELAY + B - 1,
  // above 13, so only the counters that count down are compared.
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      used_soon[n] <= {4{~rst & pass_phase}} & (late[LATE_SOON] ? s_used_soon[1][n] : s_used_soon[0][n]);
    end
  end

  // The same, as the entry that a start would take and whether one is free.
  function automatic logic [3:0] first_free(input logic [3:0] used);
    return {used[2] & used[1] & used[0] & ~used[3], used[1] & used[0] & ~used[2], used[0] & ~used[1], ~used[0]};
  endfunction

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      rule_alloc[n] <= (~rst & pass_phase) ? (late[LATE_SOON] ? first_free(s_used_soon[1][n]) :
                                                                first_free(s_used_soon[0][n])) : 4'b0001;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      start_room[n] <= ~(~rst & pass_phase) | (late[LATE_SOON] ? room(s_used_soon[1][n]) : room(s_used_soon[0][n]));
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    timing_started <= ~rst & pass_phase & pick(late[LATE_SCREEN], s_screen_started);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rule_used <= used_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    uncommitted_used <= used_next;
    uncommitted_none <= beat_none;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    start_used <= used_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cand_used <= used_next[0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    move_used <= used_next[0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    head_home <= pick7(late[LATE_HOME], nq_home[1][0], nq_home[0][0]);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fill_used <= used_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      start_started[p] <= ~rst & pass_phase & (late[LATE_PLACE] ? sq_started[1][p] : sq_started[0][p]);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    start_screen_valid <= ~rst & pass_phase & pick(late[LATE_SCREEN], n_screen_valid);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    start_screen_started <= ~rst & pass_phase & pick(late[LATE_SCREEN], s_screen_started);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      start_pend_valid[n] <= ~rst & pass_phase & (late[LATE_PEND] ? s_pend_valid[1][n] : s_pend_valid[0][n]);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rule_head_started <= ~rst & pass_phase & (late[LATE_PLACE] ? sq_started[1][0] : sq_started[0][0]);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rule_screen_valid <= ~rst & pass_phase & pick(late[LATE_SCREEN], n_screen_valid);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rule_screen_started <= ~rst & pass_phase & pick(late[LATE_SCREEN], s_screen_started);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    commit_started_copy <= ~rst & pass_phase & pick(late[LATE_SCREEN_DATA], s_screen_started);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    order_started <= ~rst & pass_phase & pick(late[LATE_SCREEN_DATA], s_screen_started);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ready_started <= ~rst & pass_phase & pick(late[LATE_SCREEN_DATA], s_screen_started);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      timing_ready[n] <= {5{~rst & pass_phase}} &
                        (late[LATE_SCREEN_DATA] ? s_screen_ready[1][n] : s_screen_ready[0][n]);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      rule_ready[n] <= {5{~rst & pass_phase}} &
                      (late[LATE_SCREEN_DATA] ? s_screen_ready[1][n] : s_screen_ready[0][n]);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    timing_entry <= {2{~rst & pass_phase}} & pick2(late[LATE_SCREEN_DATA], s_screen_entry[1], s_screen_entry[0]);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rule_screen_entry <= {2{~rst & pass_phase}} & pick2(late[LATE_SCREEN_DATA], s_screen_entry[1], s_screen_entry[0]);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      rule_pend_valid[n] <= ~rst & pass_phase & (late[LATE_PEND] ? s_pend_valid[1][n] : s_pend_valid[0][n]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      q_entry[p] <= pick2(late[LATE_PLACE_ENTRY], sq_entry[1][p], sq_entry[0][p]);
      q_home[p] <= pick7(late[p < 2 ? LATE_HOME : LATE_HOME_BACK], nq_home[1][p], nq_home[0][p]);
      q_rows[p] <= pick2(late[LATE_ROWS], nq_rows[1][p], nq_rows[0][p]);
    end
    screen_entry <= pick2(late[LATE_SCREEN_DATA], s_screen_entry[1], s_screen_entry[0]);
    screen_home <= pick7(late[LATE_SCREEN_DATA], n_screen_home[1], n_screen_home[0]);
    screen_rows <= pick2(late[LATE_ROWS], n_screen_rows[1], n_screen_rows[0]);
    if (load_screen) begin
      screen_tag <= head_copy[SELECT_COPIES - 1] ? queue_head_tag : beat_tag;
    end
    for (int n = 0; n < L; n++) begin
      pend_home[n] <= pick7(late[LATE_PEND_DATA], n_pend_home[1][n], n_pend_home[0][n]);
      pend_rows[n] <= pick2(late[LATE_ROWS], n_pend_rows[1][n], n_pend_rows[0][n]);
      pend_free[n] <= pick5(late[LATE_PEND_DATA], n_pend_free[1][n], n_pend_free[0][n]);
      for (int e = 0; e < 4; e++) begin
        entry_free[n][e] <= pick5(late[LATE_FREE], s_entry_free[1][n][e], s_entry_free[0][n][e]);
      end
    end
    if (live_copy[TAKE_LINE]) begin
      last_home <= seen_home;
    end
  end

  for (genvar k = 0; k < TAG_COPIES; k++) begin : g_tag_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (load_screen) begin
        tag_copy[8*k +: 8] <= head_copy[SELECT_COPIES - 1] ? queue_head_tag : beat_tag;
      end
    end
  end

  for (genvar k = 0; k < LATE_COPIES; k++) begin : g_late_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        trip_ready_copy[k] <= 1'b0;
      end else begin
        trip_ready_copy[k] <= trip_ready_tree[k % READY_TREES];
      end
    end
  end

  // LANE STARTS
  // A commit in this cycle frees no entry within the 12 cycles that the start
  // rule looks ahead, and the pair that starts is the same with or without a
  // last triplet. Only the place that it leaves differs: a pair in screening
  // committed before its start moves to the pending registers. The start
  // loads about 150 inputs, so the entry and place registers take start_go,
  // formed from the flags, and the start-order list, the start registers and
  // the factor line take start_next, the same term formed from the copies.
  always_comb begin
    for (int n = 0; n < L; n++) begin
      start_next[n] = live_copy[TAKE_START] ? start_if[1][n] : start_if[0][n];
      alloc[n] = alloc_go[n];
      start_pend[n] = late[LATE_LINE_START] ? n_pend_valid[1][n] : n_pend_valid[0][n];
    end
  end

  // START ORDER
  // A lane starts its pairs in stream order, so the displacement and
  // neighbor of each pair taken also wait in a list per lane in that order.
  // A start takes the head of the list, or the beat taken in the same cycle
  // when the list is empty. The list is a ring: a pair taken is written at
  // the tail and a start moves the head, so the late start enables only the
  // head and the start registers, and the list's writes depend on the take
  // alone. The start registers select on copies of the head and of the
  // empty flag, one per 12 bits. The list holds the lane's pairs that have
  // not started, at most the queue, the pair in screening and the pending
  // pair.
  localparam int WAIT_DEPTH = QUEUE_DEPTH + 2;

  logic [71:0]           wait_d     [L][WAIT_DEPTH];
  logic [7:0]            wait_nbr   [L][WAIT_DEPTH];
  logic [WAIT_DEPTH-1:0] wait_head  [L];          // one-hot
  logic [WAIT_DEPTH-1:0] wait_tail  [L];          // one-hot
  logic [2:0]            wait_count [L];
  logic [L-1:0]          wait_push;
  logic [WAIT_DEPTH-1:0] wait_head_next [L];
  logic [2:0]            wait_count_next [L];
  logic [71:0]           head_d   [L];
  logic [7:0]            head_nbr [L];

  function automatic logic [WAIT_DEPTH-1:0] ring_step(input logic [WAIT_DEPTH-1:0] place);
    return {place[WAIT_DEPTH-2:0], place[WAIT_DEPTH-1]};
  endfunction

  always_comb begin
    for (int n = 0; n < L; n++) begin
      wait_push[n] = live_copy[TAKE_START] & (lane_next == n[1:0]);
      wait_head_next[n] = start_next[n] ? ring_step(wait_head[n]) : wait_head[n];
      wait_count_next[n] = wait_count[n] + {2'b00, wait_push[n]} - {2'b00, start_next[n]};
    end
  end

  for (genvar n = 0; n < L; n++) begin : g_wait
    logic [(WAIT_DEPTH+1)*SELECT_COPIES-1:0] list_copy;   // per copy: the head, then the empty flag
    logic [WAIT_DEPTH:0]                     copy_next [2];  // without and with a start
    logic [WAIT_DEPTH-1:0]                   head_pick [SELECT_COPIES];
    logic [SELECT_COPIES-1:0]                from_beat;

    always_ff @(posedge clk) begin
      if (rst | ~pass_phase) begin
        wait_head[n] <= WAIT_DEPTH'(1);
        wait_tail[n] <= WAIT_DEPTH'(1);
        wait_count[n] <= 3'd0;
      end else begin
        wait_head[n] <= wait_head_next[n];
        wait_count[n] <= wait_count_next[n];
        if (wait_push[n]) begin
          wait_tail[n] <= ring_step(wait_tail[n]);
        end
      end
    end

    // The copies are formed without and with a start, which comes late, and the start selects.
    assign copy_next[0] = {(wait_count[n] == 3'd0) & ~wait_push[n], wait_head[n]};
    assign copy_next[1] = {wait_count[n] == {2'b00, ~wait_push[n]}, ring_step(wait_head[n])};

    for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst | ~pass_phase) begin
          list_copy[(WAIT_DEPTH+1)*k +: WAIT_DEPTH+1] <= {1'b1, WAIT_DEPTH'(1)};
        end else begin
          list_copy[(WAIT_DEPTH+1)*k +: WAIT_DEPTH+1] <= start_next[n] ? copy_next[1] : copy_next[0];
        end
      end

      assign head_pick[k] = list_copy[(WAIT_DEPTH+1)*k +: WAIT_DEPTH];
      assign from_beat[k] = list_copy[(WAIT_DEPTH+1)*k + WAIT_DEPTH];
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < WAIT_DEPTH; p++) begin
        if (wait_push[n] & wait_tail[n][p]) begin
          wait_d[n][p] <= seen_d;
          wait_nbr[n][p] <= beat_nbr;
        end
      end
    end

    // start registers: the head of the list, or the beat when it is empty
    always_comb begin
      head_d[n] = '0;
      head_nbr[n] = '0;
      for (int i = 0; i < 72; i++) begin
        head_d[n][i] = 1'b0;
        for (int p = 0; p < WAIT_DEPTH; p++) begin
          head_d[n][i] = head_d[n][i] | (head_pick[i / 12][p] & wait_d[n][p][i]);
        end
        head_d[n][i] = from_beat[i / 12] ? seen_d[i] : head_d[n][i];
      end
      for (int p = 0; p < WAIT_DEPTH; p++) begin
        head_nbr[n] = head_nbr[n] | ({8{head_pick[SELECT_COPIES - 2][p]}} & wait_nbr[n][p]);
      end
      head_nbr[n] = from_beat[SELECT_COPIES - 2] ? beat_nbr : head_nbr[n];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_start <= '0;
    end else begin
      prep_start <= start_next;
    end
  end

  // The pair that starts has its rows in a buffer that is not refetched in
  // this cycle, so the buffer select compares the buffers as they are.
  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      if (start_next[n]) begin
        prep_entry[2*n +: 2] <= alloc[n];
        prep_coef_sel[n] <= place_have[1] & (place_atom[1] == source_home_picked[n]);
        prep_home[7*n +: 7] <= source_home_picked[n];
        prep_d[72*n +: 72] <= head_d[n];
        prep_nbr[8*n +: 8] <= head_nbr[n];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < L; n++) begin
      source_home_picked[n] = oldest_home[n];
      prep_pass[n] = in_force;
    end
  end

  // SCREENING UNIT
  // The pair loaded into screening is the queue head, or the beat taken now.
  assign scr_pair_load = pick(late[LATE_OUTPUT], load_by);
  assign scr_pair_d = payload_d(~head_copy, seen_d, queue_head_d);
  assign scr_pair_lane = q_used[0] ? q_lane[0] : lane_next;
  assign scr_trip_valid = trip_take & trip_match;
  assign scr_trip_rik2 = trip_data[15:0];
  assign scr_trip_rjk2 = trip_data[31:16];
  assign scr_trip_last = trip_data[32];

  // FACTORS
  // The factor of a committed pair reaches its lane 14 cycles after the
  // commit, from screening or as 1.0 for a pair without triplets. This line
  // carries the lane, the kind and the entry. A pair committed before its
  // start gets its entry when it starts, in its lane's next slot.
  localparam int LINE = 14;

  logic [LINE-1:0] line_valid;
  logic [LINE-1:0] line_none;
  logic [LINE-1:0] line_known;
  logic [1:0]      line_entry [LINE];
  logic [1:0]      line_lane  [LINE];

  // A pair without triplets committed with a last triplet enters the line a
  // cycle later, from these registers.
  logic       late_valid;
  logic       late_known;
  logic [1:0] late_entry;
  logic [1:0] late_lane;
  logic       line_in_known;
  logic [1:0] line_in_entry;
  logic [1:0] line_in_lane;

  always_ff @(posedge clk) begin
    if (rst | ~pass_phase) begin
      line_valid <= '0;
      late_valid <= 1'b0;
    end else begin
      line_valid <= {line_valid[LINE-2:0], late[LATE_LINE] | none_copy[TAKE_LINE] | late_valid};
      late_valid <= late[LATE_LINE] & none_copy[TAKE_LINE];
    end
  end

  // A pending pair that starts now is the one in the line with no entry yet.
  // Whether the pair that starts is pending follows from the last triplet,
  // so it comes last in each condition.
  always_comb begin
    line_in_known = late_valid ? late_known : pick(late[LATE_LINE_ENTRY], n_line_known);
    line_in_entry = late_valid ? late_entry : pick2(late[LATE_LINE_ENTRY], n_line_entry[1], n_line_entry[0]);
    line_in_lane = late_valid ? late_lane : pick2(late[LATE_LINE_ENTRY], n_line_lane[1], n_line_lane[0]);
    for (int n = 0; n < L; n++) begin
      if (start_next[n] & (line_in_lane == n[1:0]) & ~line_in_known &
          (late_valid | pend_from_screen | (none_copy[TAKE_LINE] & ~late[LATE_LINE_ENTRY])) & start_pend[n]) begin
        line_in_known = 1'b1;
        line_in_entry = alloc[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    late_known <= 1'b0;
    late_lane <= lane_next;
    for (int n = 0; n < L; n++) begin
      if (start_next[n] & (lane_next == n[1:0]) & start_pend[n]) begin
        late_known <= 1'b1;
        late_entry <= alloc[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_none <= {line_none[LINE-2:0], late_valid | ~late[LATE_LINE]};
    line_known[0] <= line_in_known;
    line_entry[0] <= line_in_entry;
    line_lane[0] <= line_in_lane;
    for (int k = 1; k < LINE; k++) begin
      line_known[k] <= line_known[k - 1];
      line_entry[k] <= line_entry[k - 1];
      line_lane[k] <= line_lane[k - 1];
      for (int n = 0; n < L; n++) begin
        if (start_next[n] & line_valid[k - 1] & ~line_known[k - 1] & (line_lane[k - 1] == n[1:0]) &
            start_pend[n]) begin
          line_known[k] <= 1'b1;
          line_entry[k] <= alloc[n];
        end
      end
    end
  end

  // The lanes learn of a factor a cycle ahead, from the line's last stage but
  // one. An entry that a pending pair gets at its start is in the line by
  // then, since the pair starts at most 4 cycles after its commit.
  always_comb begin
    for (int n = 0; n < L; n++) begin
      lane_factor_next[n] = line_valid[LINE-2] & (line_lane[LINE-2] == n[1:0]);
    end
  end

  assign lane_factor_next_entry = line_entry[LINE-2];
  assign lane_factor = line_none[LINE-1] ? 24'h800000 : factor;

  // COEFFICIENT FETCH
  // A buffer is refilled once no pair seen at the port, queued, screening or
  // waiting uses its atom, and new rows can only land 12 cycles or more after
  // its last pair started. With no pair to serve, the atom after the newest
  // one is fetched ahead, since home atoms usually follow one another.
  logic [1:0] coef_in_use;
  logic       guess_ok;
  logic [1:0] fetch_issue;
  logic       fetch_buffer;
  logic [6:0] fetch_atom;
  logic       fetch_busy;
  logic [1:0] land_valid;
  logic [1:0] land_row;

  always_comb begin
    for (int n = 0; n < L; n++) begin
      order_used[n] = pend_valid[n];
      order_home[n] = pend_home[n];
    end
    order_used[L] = screen_valid & ~order_started;
    order_home[L] = screen_home;
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      order_used[L + 1 + p] = q_used[p] & ~q_started[p];
      order_home[L + 1 + p] = q_home[p];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      coef_in_use[b] = seen_known & seen_live & (seen_home == coef_atom[b]);
      for (int n = 0; n < L; n++) begin
        coef_in_use[b] = coef_in_use[b] | (prep_start[n] & (prep_coef_sel[n] == b[0]));
      end
      for (int k = 0; k < ORDER; k++) begin
        coef_in_use[b] = coef_in_use[b] | (order_used[k] & (order_home[k] == coef_atom[b]));
      end
      coef_in_use[b] = coef_have[b] & (coef_in_use[b] | (coef_hold[b] > REFILL_HOLD));
    end
  end

  // The pair that wants a fetch is found one-hot, and its home is an AND-OR
  // of the places' homes, so that the beat's compare with it comes early.
  always_comb begin
    logic [ORDER-1:0] want;
    logic             covered;
    for (int k = 0; k < ORDER; k++) begin
      covered = (coef_have[0] & (coef_atom[0] == order_home[k])) | (coef_have[1] & (coef_atom[1] == order_home[k]));
      want[k] = order_used[k] & ~covered;
    end
    for (int k = 0; k < ORDER; k++) begin
      queue_pick[k] = want[k] & ~|(want & ORDER'((1 << k) - 1));
    end
    queue_pick[ORDER] = ~|want;
    covered = (coef_have[0] & (coef_atom[0] == seen_home)) | (coef_have[1] & (coef_atom[1] == seen_home));
    queue_want = |want | (seen_known & seen_live & ~covered);
    queue_home = {7{queue_pick[ORDER]}} & seen_home;
    for (int k = 0; k < ORDER; k++) begin
      queue_home = queue_home | ({7{queue_pick[k]}} & order_home[k]);
    end
  end

  always_comb begin
    logic covered;
    covered = 1'b0;
    if (coef_have == 2'b00) begin
      guess_ok = 1'b1;
      guess_home = 7'd0;
    end else begin
      guess_home = coef_atom[coef_newest] + 7'd1;
      covered = (coef_have[0] & (coef_atom[0] == guess_home)) | (coef_have[1] & (coef_atom[1] == guess_home));
      guess_ok = coef_have[coef_newest] & (coef_atom[coef_newest] != 7'd127) & ~covered;
    end
  end

  // A beat in its first cycle at the port is known only from the port, so its
  // fetch request comes late. The start, the buffer loads and the atom are
  // formed without and with it, and the request selects in one gate, which
  // drives the registers' multiplexers directly.
  assign port_want = beat_known & beat_live & ~((coef_have[0] & beat_buffered[0]) | (coef_have[1] & beat_buffered[1]));

  always_comb begin
    if (~coef_have[0]) begin
      fetch_target = 1'b0;
    end else if (~coef_have[1]) begin
      fetch_target = 1'b1;
    end else if (coef_in_use[~coef_newest]) begin
      fetch_target = coef_newest;
    end else begin
      fetch_target = ~coef_newest;
    end
  end

  // A guessed atom is only fetched into the buffer that is not the newest.
  assign fetch_start_by[1] = in_force & ~fetch_busy & ~coef_in_use[fetch_target];
  assign fetch_start_by[0] = in_force & ~fetch_busy & ~coef_in_use[fetch_target] &
                             (queue_want | (guess_ok & (fetch_target != coef_newest)));
  assign fetch_start = pick(port_want, fetch_start_by);
  assign refill[0] = pick(port_want, fetch_start_by & {2{~fetch_target}});
  assign refill[1] = pick(port_want, fetch_start_by & {2{fetch_target}});
  assign fetch_home = pick7(port_want, queue_want ? queue_home : beat_home, queue_want ? queue_home : guess_home);

  always_ff @(posedge clk) begin
    if (rst | ~in_force) begin
      coef_have <= '0;
      coef_due[0] <= '0;
      coef_due[1] <= '0;
      coef_newest <= 1'b1;
      fetch_busy <= 1'b0;
      fetch_issue <= '0;
      land_valid <= '0;
      coef_hold[0] <= '0;
      coef_hold[1] <= '0;
    end else begin
      fetch_issue <= {fetch_issue[0], fetch_start};
      land_valid <= {land_valid[0], fetch_req};
      coef_have <= coef_have | refill;
      if (fetch_start) begin
        coef_newest <= fetch_target;
        fetch_busy <= 1'b1;
      end
      if (land_valid[1] & land_row[1]) begin
        fetch_busy <= 1'b0;
      end
      // Rows land in the fourth and fifth cycles after the fetch starts.
      for (int b = 0; b < 2; b++) begin
        coef_due[b] <= refill[b] ? 3'd4 : ((coef_due[b] != 3'd0) ? coef_due[b] - 3'd1 : 3'd0);
      end
      for (int b = 0; b < 2; b++) begin
        logic started;
        started = 1'b0;
        for (int n = 0; n < L; n++) begin
          started = started | (prep_start[n] & (prep_coef_sel[n] == b[0]));
        end
        if (started) begin
          coef_hold[b] <= 4'd12;
        end else if (coef_hold[b] != 4'd0) begin
          coef_hold[b] <= coef_hold[b] - 4'd1;
        end
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst | ~in_force) begin
      place_have <= '0;
    end else begin
      place_have <= place_have | refill;
    end
  end

  // The loads select in an AND-OR form, which synthesis does not turn into
  // register enables built from the request.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      place_atom[b] <= pick7(refill[b], fetch_home, place_atom[b]);
    end
  end

  always_ff @(posedge clk) begin
    land_row <= {land_row[0], fetch_issue[1]};
    for (int b = 0; b < 2; b++) begin
      coef_atom[b] <= pick7(refill[b], fetch_home, coef_atom[b]);
    end
    if (fetch_start) begin
      fetch_buffer <= fetch_target;
      fetch_atom <= fetch_home;
    end
  end

  assign fetch_req = |fetch_issue;
  assign fetch_addr = {fetch_atom, fetch_issue[1]};

  // Row r of bank b holds words 8b + 4r + w in the low 24 bits of each 32-bit slot.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int r = 0; r < 2; r++) begin
        if (land_valid[1] & (fetch_buffer == x[0]) & (land_row[1] == r[0])) begin
          for (int b = 0; b < 3; b++) begin
            for (int w = 0; w < 4; w++) begin
              coef_word[x][24*(8*b + 4*r + w) +: 24] <= fetch_data[128*b + 32*w +: 24];
            end
          end
        end
      end
    end
  end

  assign coef0 = coef_word[0];
  assign coef1 = coef_word[1];

  // COMMANDS AND EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_fire <= 1'b0;
      cmd_wait_atom <= 1'b0;
      cmd_wait_drain <= 1'b0;
      count_pair <= 1'b0;
      count_triplet <= 1'b0;
      count_discard <= '0;
    end else begin
      cmd_fire <= take_command;
      cmd_wait_atom <= beat_known & beat_command & (beat_op == 4'd2);
      cmd_wait_drain <= beat_known & beat_command & (beat_op == 4'd3);
      count_pair <= live_copy[TAKE_LINE];
      count_triplet <= trip_take & trip_match;
      count_discard <= {1'b0, take_discard} + {1'b0, trip_take & ~trip_match};
    end
  end

  always_ff @(posedge clk) begin
    if (take_command) begin
      cmd_op <= beat_op;
      cmd_step <= beat_new_step;
    end
  end

  // FRONT END STATE FOR THE COMMIT
  logic       front_any;
  logic [6:0] front_min;
  logic       front_now;
  logic       front_before;
  logic       waiting_any;

  // The smallest home of the pairs not yet committed. All places are
  // compared at once, and each place that is used and not above any other
  // used place passes its home; equal homes pass the same value.
  localparam int FRONT = L + 1 + QUEUE_DEPTH;

  logic             front_used [FRONT];
  logic [6:0]       front_item [FRONT];
  logic [FRONT-1:0] front_least;

  always_comb begin
    waiting_any = 1'b0;
    for (int n = 0; n < L; n++) begin
      waiting_any = waiting_any | pend_valid[n];
      front_used[n] = pend_valid[n];
      front_item[n] = pend_home[n];
    end
    front_used[L] = screen_valid;
    front_item[L] = screen_home;
    for (int p = 0; p < QUEUE_DEPTH; p++) begin
      waiting_any = waiting_any | q_used[p];
      front_used[L + 1 + p] = q_used[p];
      front_item[L + 1 + p] = q_home[p];
    end
    front_any = 1'b0;
    front_min = 7'h00;
    for (int k = 0; k < FRONT; k++) begin
      front_least[k] = front_used[k];
      for (int j = 0; j < FRONT; j++) begin
        front_least[k] = front_least[k] & ((j == k) | ~front_used[j] | (front_item[k] <= front_item[j]));
      end
      front_any = front_any | front_used[k];
      front_min = front_min | ({7{front_least[k]}} & front_item[k]);
    end
    front_min = front_min | {7{~front_any}};
  end

  assign front_now = ~screen_valid & ~waiting_any & ~|prep_start & ~|line_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      front_before <= 1'b0;
      front_empty <= 1'b0;
    end else begin
      front_valid <= front_any;
      front_before <= front_now;
      front_empty <= front_now & front_before;
    end
  end

  always_ff @(posedge clk) begin
    front_home <= front_min;
  end


endmodule
