// West-port beat decode, pair queue, screening order and lane starts.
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
  output logic            scr_pair_none,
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
  output logic [575:0]    coef0,
  output logic [575:0]    coef1,
  output logic [L-1:0]    lane_factor_valid,
  output logic [23:0]     lane_factor,
  input  logic [L-1:0]    lane_closed,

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

  // A pair may start at most WINDOW cycles after its last triplet. The lane
  // adds its densities 18 cycles after the start and the force bank writes
  // its force 22 cycles after, against limits of 24 and 28 cycles.
  localparam int WINDOW = 6;

  // The last triplet is known late, from the port's tag compare. Terms that
  // depend on it are formed for a cycle without (bit 0) and with (bit 1) a
  // last triplet taken, and it selects in an AND-OR form that synthesis does
  // not fold back into the chain.
  function automatic logic pick(input logic late, input logic [1:0] value);
    return (late & value[1]) | (~late & value[0]);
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
  logic take_live;
  logic take_none;
  logic take_pair;
  logic take_command;
  logic take_discard;
  logic command_busy;

  assign beat_acts = beat_command & ((beat_op == 4'd1) | ((beat_op == 4'd2) & in_density) | ((beat_op == 4'd3) & in_force));
  assign pair_take = pair_valid & pair_ready;
  assign beat_known = pair_valid & ~pair_ready;
  assign take_live = pair_take & seen_live;
  assign take_none = take_live & seen_none;
  assign take_pair = take_live & ~seen_none;
  assign take_command = pair_take & beat_acts;
  assign take_discard = pair_take & ~beat_live & ~beat_acts;
  assign command_busy = take_command | cmd_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_known <= 1'b0;
    end else begin
      seen_known <= beat_known;
    end
  end

  // QUEUE, SCREENING AND WAITING STATE
  // The oldest queued pair is held in the head registers, so screening takes
  // it without a read select. The later pairs wait in the body in order of
  // arrival, the oldest in place 0.
  localparam int BODY_DEPTH = QUEUE_DEPTH - 1;

  logic        head_valid;
  // Each wide data select is split between a state register and an inverted
  // copy of it, which synthesis cannot merge back.
  logic        head_empty;              // inverted copy of head_valid
  logic [71:0] head_d;
  logic [6:0]  head_home;
  logic [7:0]  head_nbr;
  logic [7:0]  head_tag;
  logic [1:0]  head_lane;

  logic [71:0] body_d    [BODY_DEPTH];
  logic [6:0]  body_home [BODY_DEPTH];
  logic [7:0]  body_nbr  [BODY_DEPTH];
  logic [7:0]  body_tag  [BODY_DEPTH];
  logic [1:0]  body_lane [BODY_DEPTH];
  logic [BODY_DEPTH-1:0] body_used;
  logic [BODY_DEPTH-1:0] body_free;    // inverted copy of body_used

  logic        screen_valid;
  logic        screen_empty;            // inverted copy of screen_valid
  logic [6:0]  screen_home;
  logic [7:0]  screen_nbr;
  logic [7:0]  screen_tag;
  logic [71:0] screen_d;
  logic [1:0]  screen_lane;
  logic        screen_coef;

  // Two waiting pairs per lane, the next to start in place 0.
  logic [71:0]  wait_d    [L][2];
  logic [6:0]   wait_home [L][2];
  logic [7:0]   wait_nbr  [L][2];
  logic         wait_coef [L][2];
  logic         wait_close [L][2];
  logic [1:0]   wait_count [L];
  logic [L-1:0] wait_full;              // wait_count == 2
  logic [L-1:0] wait_room;              // inverted copy of wait_full

  logic [1:0]   lane_next;
  logic [1:0]   lane_after;

  assign lane_after = (lane_next == 2'(L - 1)) ? 2'd0 : lane_next + 2'd1;

  // COEFFICIENT BUFFERS
  logic [575:0] coef_word [2];
  logic [6:0]   coef_atom [2];
  logic [1:0]   coef_have;
  logic [2:0]   coef_due [2];           // cycles until the buffer is ready
  logic [3:0]   coef_hold [2];
  logic         coef_newest;

  // COEFFICIENT LOOKUP
  // A pair of the force pass goes ahead once a buffer holds or fetches its
  // atom. It completes only when its start will find the buffer ready.
  logic       head_hit;
  logic       head_sel;
  logic       beat_hit;
  logic       beat_sel;
  logic       seen_hit;
  logic       seen_sel;
  logic [2:0] due_next [2];
  logic [2:0] due_soon [2];

  assign head_hit = (coef_have[0] & (coef_atom[0] == head_home)) | (coef_have[1] & (coef_atom[1] == head_home));
  assign head_sel = coef_have[1] & (coef_atom[1] == head_home);
  assign beat_hit = (coef_have[0] & (coef_atom[0] == beat_home)) | (coef_have[1] & (coef_atom[1] == beat_home));
  assign beat_sel = coef_have[1] & (coef_atom[1] == beat_home);
  assign seen_hit = (coef_have[0] & (coef_atom[0] == seen_home)) | (coef_have[1] & (coef_atom[1] == seen_home));
  assign seen_sel = coef_have[1] & (coef_atom[1] == seen_home);

  // TRIPLET BEAT DECODE
  logic [7:0] trip_tag;
  logic [3:0] trip_step;
  logic       trip_take;
  logic       trip_match;
  logic       last_taken;

  assign trip_tag = trip_data[40:33];
  assign trip_step = trip_data[44:41];
  assign trip_take = trip_valid & trip_ready;
  assign trip_match = screen_valid & pass_phase & (trip_tag == screen_tag) & (trip_step == step);
  assign last_taken = trip_take & trip_match & trip_data[32];

  // SCREENING ORDER
  // A pair beat taken while the queue is empty goes straight into screening
  // when the screening stage is free in the same cycle.
  logic       queue_full;
  logic       body_empty;
  logic       head_go;
  logic       beat_go;
  logic       seen_go;
  logic       load_queue;
  logic       push_queue;
  logic       screen_next_valid;
  logic [1:0] frame_next;

  assign queue_full = head_valid & (&body_used);
  assign body_empty = ~|body_used;
  assign head_go = pass_phase & head_valid & (in_density | head_hit);
  assign beat_go = in_density | beat_hit;
  assign seen_go = in_density | seen_hit;
  logic [1:0] load_head_by;
  logic [1:0] load_beat_by;
  logic [1:0] push_queue_by;
  logic [1:0] screen_next_by;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      load_head_by[c] = head_go & (~screen_valid | c[0]);
      load_beat_by[c] = pass_phase & (~screen_valid | c[0]) & ~head_valid & take_pair & seen_go;
      push_queue_by[c] = take_pair & ~load_beat_by[c];
      screen_next_by[c] = load_head_by[c] | load_beat_by[c] | (screen_valid & ~c[0]);
    end
  end

  assign load_queue = pick(last_taken, load_head_by | load_beat_by);
  assign push_queue = pick(last_taken, push_queue_by);
  assign screen_next_valid = pick(last_taken, screen_next_by);
  assign frame_next = frame + 2'd1;

  // LANE WAITING LISTS
  // A pair completes from screening (its last triplet) or at the port (a
  // pair without third atoms, taken only while screening is empty), so the
  // screening register tells the two apart.
  logic [L-1:0] complete;
  logic [1:0]   wait_count_next [L];
  logic [L-1:0] start_next;
  logic [1:0]   wait_count_by [2][L];
  logic [1:0]   start_by [L];
  logic [1:0]   wait_full_by [L];
  logic [6:0]   incoming_home;
  logic         incoming_coef;

  assign incoming_home = screen_empty ? seen_home : screen_home;
  assign incoming_coef = screen_empty ? seen_sel : screen_coef;

  always_comb begin
    for (int n = 0; n < L; n++) begin
      complete[n] = (last_taken & (screen_lane == n[1:0])) | (take_none & (lane_next == n[1:0]));
      for (int c = 0; c < 2; c++) begin
        wait_count_by[c][n] = wait_count[n] - {1'b0, prep_start[n]} +
                              {1'b0, (c[0] & (screen_lane == n[1:0])) | (take_none & (lane_next == n[1:0]))};
        start_by[n][c] = pass_phase & (wait_count_by[c][n] != 2'd0) & (frame_next == n[1:0]);
        wait_full_by[n][c] = wait_count_by[c][n] == 2'd2;
      end
      wait_count_next[n] = ({2{last_taken}} & wait_count_by[1][n]) | ({2{~last_taken}} & wait_count_by[0][n]);
      start_next[n] = pick(last_taken, start_by[n]);
    end
  end

  // A pair that completes in the next cycle starts at the (M+1)-th slot of
  // its lane after it, M being the pairs still waiting then, so it fits the
  // window when d + 4M <= WINDOW for the distance d to the lane's next slot.
  // The terms are formed from registers for a lane that completes no pair in
  // this cycle (index 0) and for one that completes a pair (index 1), and the
  // late completion only selects between them.
  logic [L-1:0] lane_fits [2];
  logic [L-1:0] lane_due_ok [2][2];     // start no earlier than the buffer's rows

  always_comb begin
    logic [1:0] count;
    logic       start;
    logic [1:0] later;
    logic [2:0] distance;
    logic [3:0] start_in;
    for (int n = 0; n < L; n++) begin
      for (int c = 0; c < 2; c++) begin
        count = wait_count[n] - {1'b0, prep_start[n]} + 2'(c);
        start = pass_phase & (count != 2'd0) & (frame_next == n[1:0]);
        later = count - {1'b0, start};
        distance = {1'b0, 2'(n[1:0] - frame_next - 2'd1)} + 3'd1;
        start_in = {1'b0, distance} + ((later == 2'd0) ? 4'd0 : 4'd4);
        lane_fits[c][n] = (later == 2'd0) | ((later == 2'd1) & (int'(start_in) <= WINDOW));
        for (int b = 0; b < 2; b++) begin
          lane_due_ok[c][b][n] = start_in >= {1'b0, due_soon[b]};
        end
      end
    end
  end

  // ATOM CHANGES IN A LANE
  // A lane closes its density set in stage 14 of a pair of another atom, and
  // holds one closed set. With several lanes the commit may wait for another
  // lane's set, so such a pair completes only when the lane has no closed set
  // and no such pair on its way. At L = 1 the commit always takes the closed
  // set before the next close. In the force pass the same pair sends the
  // lane's home sum, which needs a cycle without pair forces. At L = 3 there
  // is one such cycle per frame, so each lane keeps one home sum on its way.
  logic         guard;
  logic [4:0]   close_hold;
  logic [L-1:0] assign_valid;
  logic [6:0]   assign_home [L];
  logic [L-1:0] close_wait;
  logic [4:0]   close_count [L];
  logic [L-1:0] closing_now;
  logic [L-1:0] assign_valid_next;
  logic [6:0]   assign_home_next [L];

  assign guard = in_density ? (L > 1) : (L > 2);
  assign close_hold = in_density ? 5'd14 : 5'd24;

  always_comb begin
    for (int n = 0; n < L; n++) begin
      closing_now[n] = complete[n] & assign_valid[n] & (incoming_home != assign_home[n]);
      assign_valid_next[n] = assign_valid[n] | complete[n];
      assign_home_next[n] = complete[n] ? incoming_home : assign_home[n];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~pass_phase) begin
      assign_valid <= '0;
      close_wait <= '0;
      for (int n = 0; n < L; n++) begin
        close_count[n] <= '0;
      end
    end else begin
      assign_valid <= assign_valid_next;
      for (int n = 0; n < L; n++) begin
        if (prep_start[n] & wait_close[n][0]) begin
          close_count[n] <= close_hold;
        end else if (close_count[n] != 5'd0) begin
          close_count[n] <= close_count[n] - 5'd1;
        end
        if (closing_now[n]) begin
          close_wait[n] <= 1'b1;
        end else if (close_count[n] == 5'd1) begin
          close_wait[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      assign_home[n] <= assign_home_next[n];
    end
  end

  // NEXT-CYCLE ADMISSION
  // A pair that may complete in the next cycle is the one in screening, the
  // queue head or the beat at the port. Its lane completes a pair in this
  // cycle only if that pair takes its last triplet now, so each candidate has
  // a term for a lane without a completion (0) and one for the lane of the
  // pair in screening when it completes (1). A buffer that a candidate uses
  // is never refetched, so its due count only falls.
  logic [L-1:0] lane_free [2];          // no closed set in the way
  logic [L-1:0] screen_fits;
  logic [L-1:0] head_fits [2];
  logic [L-1:0] beat_fits [2];
  logic [L-1:0] seen_fits [2];

  always_comb begin
    for (int n = 0; n < L; n++) begin
      lane_free[0][n] = ~guard | (~lane_closed[n] & ~close_wait[n]) | ~assign_valid[n];
      lane_free[1][n] = ~guard | (~lane_closed[n] & ~close_wait[n] & ~(assign_valid[n] & (screen_home != assign_home[n])));
      screen_fits[n] = lane_fits[0][n] & lane_due_ok[0][screen_coef][n] & (lane_free[0][n] | (screen_home == assign_home[n]));
      head_fits[0][n] = lane_fits[0][n] & lane_due_ok[0][head_sel][n] & (lane_free[0][n] | (head_home == assign_home[n]));
      head_fits[1][n] = lane_fits[1][n] & lane_due_ok[1][head_sel][n] & (lane_free[1][n] | (head_home == screen_home));
      beat_fits[0][n] = lane_fits[0][n] & lane_due_ok[0][beat_sel][n] & (lane_free[0][n] | (beat_home == assign_home[n]));
      beat_fits[1][n] = lane_fits[1][n] & lane_due_ok[1][beat_sel][n] & (lane_free[1][n] | (beat_home == screen_home));
      seen_fits[0][n] = lane_fits[0][n] & lane_due_ok[0][seen_sel][n] & (lane_free[0][n] | (seen_home == assign_home[n]));
      seen_fits[1][n] = lane_fits[1][n] & lane_due_ok[1][seen_sel][n] & (lane_free[1][n] | (seen_home == screen_home));
    end
  end

  logic screen_stays_ok;
  logic head_alone_ok;
  logic head_after_ok;
  logic beat_alone_ok;
  logic beat_after_ok;
  logic seen_alone_ok;
  logic seen_after_ok;

  always_comb begin
    screen_stays_ok = 1'b0;
    head_alone_ok = 1'b0;
    head_after_ok = 1'b0;
    beat_alone_ok = 1'b0;
    beat_after_ok = 1'b0;
    seen_alone_ok = 1'b0;
    seen_after_ok = 1'b0;
    for (int n = 0; n < L; n++) begin
      if (screen_lane == n[1:0]) begin
        screen_stays_ok = screen_fits[n];
      end
      if (head_lane == n[1:0]) begin
        head_alone_ok = head_fits[0][n];
        head_after_ok = (screen_lane == n[1:0]) ? head_fits[1][n] : head_fits[0][n];
      end
      if (lane_next == n[1:0]) begin
        beat_alone_ok = beat_fits[0][n];
        beat_after_ok = (screen_lane == n[1:0]) ? beat_fits[1][n] : beat_fits[0][n];
        seen_alone_ok = seen_fits[0][n];
        seen_after_ok = (screen_lane == n[1:0]) ? seen_fits[1][n] : seen_fits[0][n];
      end
    end
  end

  // A pair without third atoms is complete when it is taken, so nothing may
  // be queued or screening ahead of it and its lane must start it in time.
  logic [1:0] none_ok;
  logic [1:0] queue_ok;
  logic [1:0] beat_ok;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      none_ok[c] = ~head_valid & beat_go & (screen_valid ? (c[0] & beat_after_ok) : beat_alone_ok);
      queue_ok[c] = ~queue_full | load_head_by[c];
    end
  end

  // A pass judges each beat once it has seen it, so an unseen beat is taken
  // only in IDLE without hold. The queue runs ahead of screening, so this
  // costs no rate.
  always_comb begin
    beat_ok = 2'b11;
    if (beat_kind == 2'd0) begin
      if (beat_live) begin
        beat_ok = beat_none ? none_ok : queue_ok;
      end
    end else if (beat_command) begin
      case (beat_op)
        4'd1: beat_ok = {2{(in_idle | in_done) & ~hold}};
        4'd2: beat_ok = {2{in_idle | atom_ok}};
        4'd3: beat_ok = {2{in_idle | drain_ok}};
        default: beat_ok = 2'b11;
      endcase
    end
  end

  // PORT READY REGISTERS
  // A beat known at the port is not taken in this cycle.
  logic [1:0] pair_ready_next;
  logic [1:0] trip_ready_next;
  logic       step_ready_next;
  logic       trip_seen_early;
  logic [1:0] screen_next_fits;

  always_comb begin
    if (blocked_phase | cmd_fire) begin
      pair_ready_next = 2'b00;
    end else if (beat_known) begin
      pair_ready_next = beat_ok;
    end else begin
      pair_ready_next = {2{in_idle & ~hold & ~take_command}};
    end
  end

  assign step_ready_next = (in_idle | in_done) & ~cmd_fire & ~hold &
                           (beat_known ? (beat_command & (beat_op == 4'd1)) : (in_idle & ~take_command));

  // A triplet that could be the last is taken only when its pair would start
  // in time. One seen at the port without the last flag is always taken.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (~screen_valid) begin
        screen_next_fits[c] = (head_go & head_alone_ok) | (load_beat_by[c] & seen_alone_ok);
      end else if (c[0]) begin
        screen_next_fits[c] = (head_go & head_after_ok) | (load_beat_by[c] & seen_after_ok);
      end else begin
        screen_next_fits[c] = screen_stays_ok;
      end
    end
  end

  assign trip_seen_early = trip_valid & ~trip_ready & ~trip_data[32];
  assign trip_ready_next = {2{~command_busy & pass_phase}} & (({2{trip_seen_early}} & screen_next_by) | screen_next_fits);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_ready <= 1'b0;
      trip_ready <= 1'b0;
      step_ready <= 1'b0;
    end else begin
      pair_ready <= pick(last_taken, pair_ready_next);
      trip_ready <= pick(last_taken, trip_ready_next);
      step_ready <= step_ready_next;
    end
  end

  // QUEUE
  // A pair enters the head when the queue is empty or the head leaves with
  // nothing behind it. Otherwise it enters the first free place of the body.
  // A leaving head takes body place 0 and the body moves forward. The data
  // selects depend on registers only, since a place that takes a new pair
  // without a move has no used place behind it.
  logic                  head_take;
  logic [BODY_DEPTH-1:0] body_free_first;
  logic [BODY_DEPTH-1:0] body_take;
  logic [BODY_DEPTH-1:0] body_used_next;
  logic                  head_valid_next;


  logic [1:0]            head_valid_by;
  logic [1:0]            head_take_by;
  logic [BODY_DEPTH-1:0] body_used_by [2];
  logic [BODY_DEPTH-1:0] body_take_by [2];

  always_comb begin
    logic push;
    logic pop;
    for (int c = 0; c < 2; c++) begin
      push = push_queue_by[c] & head_valid & ~(load_head_by[c] & body_empty);
      pop = load_head_by[c] & ~body_empty;
      head_take_by[c] = load_head_by[c] | (~head_valid & push_queue_by[c]);
      body_take_by[c] = ({BODY_DEPTH{pop}} & body_used) | ({BODY_DEPTH{push & ~pop}} & body_free_first);
      head_valid_by[c] = load_head_by[c] ? (~body_empty | push_queue_by[c]) : (head_valid | push_queue_by[c]);
      if (pop & ~push) begin
        body_used_by[c] = body_used >> 1;
      end else if (push & ~pop) begin
        body_used_by[c] = body_used | body_free_first;
      end else begin
        body_used_by[c] = body_used;
      end
    end
  end

  assign head_take = pick(last_taken, head_take_by);
  assign head_valid_next = pick(last_taken, head_valid_by);
  assign body_used_next = ({BODY_DEPTH{last_taken}} & body_used_by[1]) | ({BODY_DEPTH{~last_taken}} & body_used_by[0]);

  always_comb begin
    for (int k = 0; k < BODY_DEPTH; k++) begin
      if (k == 0) begin
        body_free_first[k] = ~body_used[k];
      end else begin
        body_free_first[k] = ~body_used[k] & body_used[k - 1];
      end
    end
    body_take = ({BODY_DEPTH{last_taken}} & body_take_by[1]) | ({BODY_DEPTH{~last_taken}} & body_take_by[0]);
  end

  always_ff @(posedge clk) begin
    if (rst | ~pass_phase) begin
      head_valid <= 1'b0;
      head_empty <= 1'b1;
      body_used <= '0;
      body_free <= '1;
    end else begin
      head_valid <= head_valid_next;
      head_empty <= ~head_valid_next;
      body_used <= body_used_next;
      body_free <= ~body_used_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_d[35:0] <= body_used[0] ? body_d[0][35:0] : seen_d[35:0];
      head_d[71:36] <= body_free[0] ? seen_d[71:36] : body_d[0][71:36];
      head_home <= body_free[0] ? seen_home : body_home[0];
      head_nbr <= body_free[0] ? beat_nbr : body_nbr[0];
      head_tag <= body_free[0] ? beat_tag : body_tag[0];
      head_lane <= body_free[0] ? lane_next : body_lane[0];
    end
    for (int k = 0; k < BODY_DEPTH - 1; k++) begin
      if (body_take[k]) begin
        body_d[k][35:0] <= body_used[k + 1] ? body_d[k + 1][35:0] : seen_d[35:0];
        body_d[k][71:36] <= body_free[k + 1] ? seen_d[71:36] : body_d[k + 1][71:36];
        body_home[k] <= body_free[k + 1] ? seen_home : body_home[k + 1];
        body_nbr[k] <= body_free[k + 1] ? beat_nbr : body_nbr[k + 1];
        body_tag[k] <= body_free[k + 1] ? beat_tag : body_tag[k + 1];
        body_lane[k] <= body_free[k + 1] ? lane_next : body_lane[k + 1];
      end
    end
    if (body_take[BODY_DEPTH-1]) begin
      body_d[BODY_DEPTH-1] <= seen_d;
      body_home[BODY_DEPTH-1] <= seen_home;
      body_nbr[BODY_DEPTH-1] <= beat_nbr;
      body_tag[BODY_DEPTH-1] <= beat_tag;
      body_lane[BODY_DEPTH-1] <= lane_next;
    end
  end

  // SCREENING
  always_ff @(posedge clk) begin
    if (rst | ~pass_phase) begin
      screen_valid <= 1'b0;
      screen_empty <= 1'b1;
      lane_next <= '0;
      last_valid <= 1'b0;
    end else begin
      screen_valid <= screen_next_valid;
      screen_empty <= ~screen_next_valid;
      if (take_live) begin
        lane_next <= lane_after;
        last_valid <= 1'b1;
      end
    end
  end

  // A loading pair is the head when the queue holds one, else the beat.
  logic [6:0] load_home;
  logic [7:0] load_nbr;
  logic [7:0] load_tag;

  assign load_home = head_empty ? seen_home : head_home;
  assign load_nbr = head_empty ? beat_nbr : head_nbr;
  assign load_tag = head_empty ? beat_tag : head_tag;

  always_ff @(posedge clk) begin
    if (load_queue) begin
      screen_d <= scr_pair_d;
      screen_home <= load_home;
      screen_nbr <= load_nbr;
      screen_tag <= load_tag;
      screen_lane <= scr_pair_lane;
      screen_coef <= head_empty ? seen_sel : head_sel;
    end
    if (take_live) begin
      last_home <= seen_home;
    end
  end

  // WAITING PAIRS
  // A completing pair enters place 0 when the lane's list is empty or its
  // only pair starts, and place 1 otherwise. A start moves place 1 forward.
  logic [71:0] incoming_d;
  logic [7:0]  incoming_nbr;

  assign incoming_d[35:0] = screen_valid ? screen_d[35:0] : seen_d[35:0];
  assign incoming_d[71:36] = screen_empty ? seen_d[71:36] : screen_d[71:36];
  assign incoming_nbr = screen_empty ? beat_nbr : screen_nbr;

  always_ff @(posedge clk) begin
    if (rst | ~pass_phase) begin
      for (int n = 0; n < L; n++) begin
        wait_count[n] <= '0;
        wait_full[n] <= 1'b0;
        wait_room[n] <= 1'b1;
      end
    end else begin
      for (int n = 0; n < L; n++) begin
        wait_count[n] <= wait_count_next[n];
        wait_full[n] <= pick(last_taken, wait_full_by[n]);
        wait_room[n] <= pick(last_taken, ~wait_full_by[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      if (prep_start[n] | (complete[n] & (wait_count[n] == 2'd0))) begin
        wait_d[n][0][35:0] <= wait_full[n] ? wait_d[n][1][35:0] : incoming_d[35:0];
        wait_d[n][0][71:36] <= wait_room[n] ? incoming_d[71:36] : wait_d[n][1][71:36];
        wait_home[n][0] <= wait_room[n] ? incoming_home : wait_home[n][1];
        wait_nbr[n][0] <= wait_room[n] ? incoming_nbr : wait_nbr[n][1];
        wait_coef[n][0] <= wait_room[n] ? incoming_coef : wait_coef[n][1];
        wait_close[n][0] <= wait_room[n] ? closing_now[n] : wait_close[n][1];
      end
      if (complete[n] & (wait_count[n] == {1'b0, ~prep_start[n]})) begin
        wait_d[n][1] <= incoming_d;
        wait_home[n][1] <= incoming_home;
        wait_nbr[n][1] <= incoming_nbr;
        wait_coef[n][1] <= incoming_coef;
        wait_close[n][1] <= closing_now[n];
      end
    end
  end

  // LANE STARTS
  always_ff @(posedge clk) begin
    if (rst) begin
      prep_start <= '0;
    end else begin
      prep_start <= start_next;
    end
  end

  always_comb begin
    for (int n = 0; n < L; n++) begin
      prep_d[72*n +: 72] = wait_d[n][0];
      prep_home[7*n +: 7] = wait_home[n][0];
      prep_nbr[8*n +: 8] = wait_nbr[n][0];
      prep_coef_sel[n] = wait_coef[n][0];
      prep_pass[n] = in_force;
    end
  end

  // SCREENING UNIT
  assign scr_pair_load = load_queue | take_none;
  assign scr_pair_d[35:0] = head_valid ? head_d[35:0] : seen_d[35:0];
  assign scr_pair_d[71:36] = head_empty ? seen_d[71:36] : head_d[71:36];
  assign scr_pair_none = take_none;
  assign scr_pair_lane = head_empty ? lane_next : head_lane;
  assign scr_trip_valid = trip_take & trip_match;
  assign scr_trip_rik2 = trip_data[15:0];
  assign scr_trip_rjk2 = trip_data[31:16];
  assign scr_trip_last = trip_data[32];

  // FACTOR ROUTING
  always_comb begin
    for (int n = 0; n < L; n++) begin
      lane_factor_valid[n] = factor_valid & (factor_lane == n[1:0]);
    end
  end

  assign lane_factor = factor;

  // COEFFICIENT FETCH
  // A buffer is refilled once no pair seen at the port, queued, screening or
  // waiting uses its atom, and new rows can only land 12 cycles or more after
  // its last pair started. With no pair to serve, the atom after the newest
  // one is fetched ahead, since home atoms usually follow one another.
  logic [1:0] coef_in_use;
  logic       queue_want;
  logic [6:0] queue_home;
  logic       guess_ok;
  logic [6:0] guess_home;
  logic       port_want;
  logic [1:0] fetch_start_by;
  logic [6:0] fetch_home;
  logic       fetch_target;
  logic       fetch_start;
  logic [1:0] fetch_issue;
  logic       fetch_buffer;
  logic [6:0] fetch_atom;
  logic       fetch_busy;
  logic [1:0] land_valid;
  logic [1:0] land_row;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      coef_in_use[b] = (screen_valid & (screen_home == coef_atom[b])) |
                       (seen_known & seen_live & (seen_home == coef_atom[b]));
      for (int n = 0; n < L; n++) begin
        for (int e = 0; e < 2; e++) begin
          coef_in_use[b] = coef_in_use[b] |
                           ((wait_count[n] > 2'(e)) & (wait_home[n][e] == coef_atom[b]));
        end
      end
      coef_in_use[b] = coef_in_use[b] | (head_valid & (head_home == coef_atom[b]));
      for (int k = 0; k < BODY_DEPTH; k++) begin
        coef_in_use[b] = coef_in_use[b] | (body_used[k] & (body_home[k] == coef_atom[b]));
      end
      coef_in_use[b] = coef_have[b] & (coef_in_use[b] | (coef_hold[b] > REFILL_HOLD));
    end
  end

  // Queued pairs in order of arrival, the head first.
  logic       order_used [QUEUE_DEPTH];
  logic [6:0] order_home [QUEUE_DEPTH];

  always_comb begin
    order_used[0] = head_valid;
    order_home[0] = head_home;
    for (int k = 0; k < BODY_DEPTH; k++) begin
      order_used[k + 1] = body_used[k];
      order_home[k + 1] = body_home[k];
    end
  end

  always_comb begin
    logic covered;
    queue_want = 1'b0;
    queue_home = seen_home;
    for (int k = QUEUE_DEPTH - 1; k >= 0; k--) begin
      covered = (coef_have[0] & (coef_atom[0] == order_home[k])) | (coef_have[1] & (coef_atom[1] == order_home[k]));
      if (order_used[k] & ~covered) begin
        queue_want = 1'b1;
        queue_home = order_home[k];
      end
    end
    covered = (coef_have[0] & (coef_atom[0] == seen_home)) | (coef_have[1] & (coef_atom[1] == seen_home));
    if (!queue_want && seen_known && seen_live && !covered) begin
      queue_want = 1'b1;
    end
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
  // fetch request comes late and selects between starts formed without and
  // with it.
  assign port_want = beat_known & beat_live &
                     ~((coef_have[0] & (coef_atom[0] == beat_home)) | (coef_have[1] & (coef_atom[1] == beat_home)));
  assign fetch_home = queue_want ? queue_home : (port_want ? beat_home : guess_home);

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
      if (fetch_start) begin
        coef_have[fetch_target] <= 1'b1;
        coef_newest <= fetch_target;
        fetch_busy <= 1'b1;
      end
      if (land_valid[1] & land_row[1]) begin
        fetch_busy <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        coef_due[b] <= due_next[b];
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

  always_ff @(posedge clk) begin
    land_row <= {land_row[0], fetch_issue[1]};
    if (fetch_start) begin
      coef_atom[fetch_target] <= fetch_home;
      fetch_buffer <= fetch_target;
      fetch_atom <= fetch_home;
    end
  end

  // Rows land in the fourth and fifth cycles after the fetch starts.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (fetch_start & (fetch_target == b[0])) begin
        due_next[b] = 3'd4;
      end else if (coef_due[b] != 3'd0) begin
        due_next[b] = coef_due[b] - 3'd1;
      end else begin
        due_next[b] = 3'd0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      due_soon[b] = (coef_due[b] != 3'd0) ? coef_due[b] - 3'd1 : 3'd0;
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
      count_pair <= take_live;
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

  always_comb begin
    front_any = 1'b0;
    front_min = 7'h7f;
    waiting_any = 1'b0;
    for (int n = 0; n < L; n++) begin
      waiting_any = waiting_any | (wait_count[n] != 2'd0);
      if ((wait_count[n] != 2'd0) & (wait_home[n][0] <= front_min)) begin
        front_min = wait_home[n][0];
        front_any = 1'b1;
      end
    end
    if (screen_valid & (screen_home <= front_min)) begin
      front_min = screen_home;
      front_any = 1'b1;
    end
    if (head_valid & (head_home <= front_min)) begin
      front_min = head_home;
      front_any = 1'b1;
    end
  end

  assign front_now = ~head_valid & ~screen_valid & ~waiting_any & ~|prep_start;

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
