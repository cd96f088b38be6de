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
  assign take_live = pair_take & beat_live;
  assign take_none = take_live & beat_none;
  assign take_pair = take_live & ~beat_none;
  assign take_command = pair_take & beat_acts;
  assign take_discard = pair_take & ~beat_live & ~beat_acts;
  assign command_busy = take_command | cmd_fire;

  // QUEUE, SCREENING AND WAITING STATE
  logic [71:0] queue_d    [QUEUE_DEPTH];
  logic [6:0]  queue_home [QUEUE_DEPTH];
  logic [7:0]  queue_nbr  [QUEUE_DEPTH];
  logic [7:0]  queue_tag  [QUEUE_DEPTH];
  logic [1:0]  queue_lane [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [QUEUE_DEPTH-1:0] queue_used;

  logic        screen_valid;
  logic [6:0]  screen_home;
  logic [7:0]  screen_nbr;
  logic [7:0]  screen_tag;
  logic [71:0] screen_d;
  logic [1:0]  screen_lane;
  logic        screen_coef;

  // Two waiting pairs per lane, head at wait_read.
  logic [71:0]  wait_d    [L][2];
  logic [6:0]   wait_home [L][2];
  logic [7:0]   wait_nbr  [L][2];
  logic         wait_coef [L][2];
  logic         wait_close [L][2];
  logic [1:0]   wait_count [L];
  logic [L-1:0] wait_read;
  logic [L-1:0] wait_write;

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
  logic [6:0] head_home;
  logic [2:0] due_next [2];

  assign head_home = queue_home[queue_read];
  assign head_hit = (coef_have[0] & (coef_atom[0] == head_home)) | (coef_have[1] & (coef_atom[1] == head_home));
  assign head_sel = coef_have[1] & (coef_atom[1] == head_home);
  assign beat_hit = (coef_have[0] & (coef_atom[0] == beat_home)) | (coef_have[1] & (coef_atom[1] == beat_home));
  assign beat_sel = coef_have[1] & (coef_atom[1] == beat_home);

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
  logic       queue_empty;
  logic       screen_free;
  logic       load_head;
  logic       load_beat;
  logic       load_queue;
  logic       push_queue;
  logic [2:0] queue_count_next;
  logic       screen_next_valid;
  logic [1:0] screen_next_lane;
  logic [1:0] frame_next;

  assign queue_empty = queue_count == 3'd0;
  assign screen_free = ~screen_valid | last_taken;
  assign load_head = pass_phase & screen_free & ~queue_empty & (in_density | head_hit);
  assign load_beat = pass_phase & screen_free & queue_empty & take_pair & (in_density | beat_hit);
  assign load_queue = load_head | load_beat;
  assign push_queue = take_pair & ~load_beat;
  assign queue_count_next = queue_count + {2'd0, push_queue} - {2'd0, load_head};
  assign screen_next_valid = load_queue | (screen_valid & ~last_taken);
  assign screen_next_lane = load_head ? queue_lane[queue_read] : (load_beat ? lane_next : screen_lane);
  assign frame_next = frame + 2'd1;

  // LANE WAITING LISTS
  logic [L-1:0] complete;
  logic [1:0]   wait_count_next [L];
  logic [L-1:0] start_next;
  logic [L-1:0] lane_fits;
  logic [3:0]   lane_start_in [L];

  // A pair that completes in the next cycle starts at the (M+1)-th slot of
  // its lane after it, M being the pairs still waiting then, so it fits the
  // window when d + 4M <= WINDOW for the distance d to the lane's next slot.
  always_comb begin
    logic [1:0] later;
    logic [2:0] distance;
    for (int n = 0; n < L; n++) begin
      complete[n] = (last_taken & (screen_lane == n[1:0])) | (take_none & (lane_next == n[1:0]));
      wait_count_next[n] = wait_count[n] - {1'b0, prep_start[n]} + {1'b0, complete[n]};
      start_next[n] = pass_phase & (wait_count_next[n] != 2'd0) & (frame_next == n[1:0]);
      later = wait_count_next[n] - {1'b0, start_next[n]};
      distance = {1'b0, 2'(n[1:0] - frame_next - 2'd1)} + 3'd1;
      lane_start_in[n] = {1'b0, distance} + ((later == 2'd0) ? 4'd0 : 4'd4);
      lane_fits[n] = (later == 2'd0) | ((later == 2'd1) & (int'(lane_start_in[n]) <= WINDOW));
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
  logic [L-1:0] set_free;
  logic [L-1:0] assign_valid_next;
  logic [6:0]   assign_home_next [L];
  logic [6:0]   complete_home;

  assign guard = in_density ? (L > 1) : (L > 2);
  assign close_hold = in_density ? 5'd14 : 5'd24;
  assign complete_home = last_taken ? screen_home : beat_home;

  always_comb begin
    for (int n = 0; n < L; n++) begin
      closing_now[n] = complete[n] & assign_valid[n] & (complete_home != assign_home[n]);
      set_free[n] = ~guard | (~lane_closed[n] & ~close_wait[n] & ~closing_now[n]);
      assign_valid_next[n] = assign_valid[n] | complete[n];
      assign_home_next[n] = complete[n] ? complete_home : assign_home[n];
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
        if (prep_start[n] & wait_close[n][wait_read[n]]) begin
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
  logic       fits_screen_lane;
  logic       fits_beat_lane;
  logic       none_ok;
  logic       queue_ok;
  logic       beat_ok;

  logic       screen_next_coef;
  logic [2:0] screen_due;
  logic [2:0] beat_due;
  logic [6:0] screen_next_home;

  assign screen_next_home = load_head ? head_home : (load_beat ? beat_home : screen_home);
  assign screen_next_coef = load_head ? head_sel : (load_beat ? beat_sel : screen_coef);
  assign screen_due = due_next[screen_next_coef];
  assign beat_due = due_next[beat_sel];

  always_comb begin
    fits_screen_lane = 1'b0;
    fits_beat_lane = 1'b0;
    for (int n = 0; n < L; n++) begin
      if (screen_next_lane == n[1:0]) begin
        fits_screen_lane = lane_fits[n] & (lane_start_in[n] >= {1'b0, screen_due}) &
                           (set_free[n] | ~assign_valid_next[n] | (screen_next_home == assign_home_next[n]));
      end
      if (lane_next == n[1:0]) begin
        fits_beat_lane = lane_fits[n] & (lane_start_in[n] >= {1'b0, beat_due}) &
                         (set_free[n] | ~assign_valid_next[n] | (beat_home == assign_home_next[n]));
      end
    end
  end

  // A pair without third atoms is complete when it is taken, so nothing may
  // be queued or screening ahead of it and its lane must start it in time.
  assign none_ok = ~screen_next_valid & (queue_count_next == 3'd0) & fits_beat_lane & (in_density | beat_hit);
  assign queue_ok = queue_count_next != 3'(QUEUE_DEPTH);

  // A pass judges each beat once it has seen it, so an unseen beat is taken
  // only in IDLE without hold. The queue runs ahead of screening, so this
  // costs no rate.
  always_comb begin
    beat_ok = 1'b1;
    if (beat_kind == 2'd0) begin
      if (beat_live) begin
        beat_ok = beat_none ? none_ok : queue_ok;
      end
    end else if (beat_command) begin
      case (beat_op)
        4'd1: beat_ok = (in_idle | in_done) & ~hold;
        4'd2: beat_ok = in_idle | atom_ok;
        4'd3: beat_ok = in_idle | drain_ok;
        default: beat_ok = 1'b1;
      endcase
    end
  end

  // PORT READY REGISTERS
  logic pair_ready_next;
  logic trip_ready_next;
  logic trip_seen_early;

  always_comb begin
    if (blocked_phase | command_busy) begin
      pair_ready_next = 1'b0;
    end else if (beat_known) begin
      pair_ready_next = beat_ok;
    end else begin
      pair_ready_next = in_idle & ~hold;
    end
  end

  // A triplet that could be the last is taken only when its pair would start
  // in time. One seen at the port without the last flag is always taken.
  assign trip_seen_early = trip_valid & ~trip_ready & ~trip_data[32];
  assign trip_ready_next = ~command_busy & pass_phase & screen_next_valid & (fits_screen_lane | trip_seen_early);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_ready <= 1'b0;
      trip_ready <= 1'b0;
      step_ready <= 1'b0;
    end else begin
      pair_ready <= pair_ready_next;
      trip_ready <= trip_ready_next;
      step_ready <= pair_ready_next & (in_idle | in_done) & (~beat_known | (beat_command & (beat_op == 4'd1)));
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (rst | ~pass_phase) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (push_queue) begin
        queue_write <= queue_write + 2'd1;
      end
      if (load_head) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push_queue) begin
      queue_d[queue_write] <= beat_d;
      queue_home[queue_write] <= beat_home;
      queue_nbr[queue_write] <= beat_nbr;
      queue_tag[queue_write] <= beat_tag;
      queue_lane[queue_write] <= lane_next;
    end
  end

  always_comb begin
    logic [1:0] offset;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      offset = 2'(k) - queue_read;
      queue_used[k] = ({1'b0, offset} < queue_count) | (queue_count == 3'd4);
    end
  end

  // SCREENING
  always_ff @(posedge clk) begin
    if (rst | ~pass_phase) begin
      screen_valid <= 1'b0;
      lane_next <= '0;
      last_valid <= 1'b0;
    end else begin
      screen_valid <= screen_next_valid;
      if (take_live) begin
        lane_next <= lane_after;
        last_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      screen_d <= queue_d[queue_read];
      screen_home <= head_home;
      screen_nbr <= queue_nbr[queue_read];
      screen_tag <= queue_tag[queue_read];
      screen_lane <= queue_lane[queue_read];
      screen_coef <= head_sel;
    end else if (load_beat) begin
      screen_d <= beat_d;
      screen_home <= beat_home;
      screen_nbr <= beat_nbr;
      screen_tag <= beat_tag;
      screen_lane <= lane_next;
      screen_coef <= beat_sel;
    end
    if (take_live) begin
      last_home <= beat_home;
    end
  end

  // WAITING PAIRS
  always_ff @(posedge clk) begin
    if (rst | ~pass_phase) begin
      wait_read <= '0;
      wait_write <= '0;
      for (int n = 0; n < L; n++) begin
        wait_count[n] <= '0;
      end
    end else begin
      for (int n = 0; n < L; n++) begin
        wait_count[n] <= wait_count_next[n];
        if (prep_start[n]) begin
          wait_read[n] <= ~wait_read[n];
        end
        if (complete[n]) begin
          wait_write[n] <= ~wait_write[n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      if (last_taken & (screen_lane == n[1:0])) begin
        wait_d[n][wait_write[n]] <= screen_d;
        wait_home[n][wait_write[n]] <= screen_home;
        wait_nbr[n][wait_write[n]] <= screen_nbr;
        wait_coef[n][wait_write[n]] <= screen_coef;
      end else if (take_none & (lane_next == n[1:0])) begin
        wait_d[n][wait_write[n]] <= beat_d;
        wait_home[n][wait_write[n]] <= beat_home;
        wait_nbr[n][wait_write[n]] <= beat_nbr;
        wait_coef[n][wait_write[n]] <= beat_sel;
      end
      if (complete[n]) begin
        wait_close[n][wait_write[n]] <= closing_now[n];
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
      prep_d[72*n +: 72] = wait_d[n][wait_read[n]];
      prep_home[7*n +: 7] = wait_home[n][wait_read[n]];
      prep_nbr[8*n +: 8] = wait_nbr[n][wait_read[n]];
      prep_coef_sel[n] = wait_coef[n][wait_read[n]];
      prep_pass[n] = in_force;
    end
  end

  // SCREENING UNIT
  assign scr_pair_load = load_queue | take_none;
  assign scr_pair_d = queue_empty ? beat_d : queue_d[queue_read];
  assign scr_pair_none = take_none;
  assign scr_pair_lane = queue_empty ? lane_next : queue_lane[queue_read];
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
  // A buffer is refilled once no pair at the port, queued, screening or
  // waiting uses its atom, and new rows can only land 12 cycles or more after
  // its last pair started. With no pair to serve, the atom after the newest
  // one is fetched ahead, since home atoms usually follow one another.
  logic [1:0] coef_in_use;
  logic       fetch_want;
  logic       fetch_guess;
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
                       (pair_valid & beat_live & (beat_home == coef_atom[b]));
      for (int n = 0; n < L; n++) begin
        for (int e = 0; e < 2; e++) begin
          coef_in_use[b] = coef_in_use[b] |
                           ((wait_count[n] > 2'(e)) & (wait_home[n][wait_read[n] ^ e[0]] == coef_atom[b]));
        end
      end
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        coef_in_use[b] = coef_in_use[b] | (queue_used[k] & (queue_home[k] == coef_atom[b]));
      end
      coef_in_use[b] = coef_have[b] & (coef_in_use[b] | (coef_hold[b] > REFILL_HOLD));
    end
  end

  always_comb begin
    logic [1:0] index;
    logic       covered;
    fetch_want = 1'b0;
    fetch_home = beat_home;
    for (int k = QUEUE_DEPTH - 1; k >= 0; k--) begin
      index = queue_read + 2'(k);
      covered = (coef_have[0] & (coef_atom[0] == queue_home[index])) | (coef_have[1] & (coef_atom[1] == queue_home[index]));
      if ((({1'b0, 2'(k)} < queue_count) | (queue_count == 3'd4)) & ~covered) begin
        fetch_want = 1'b1;
        fetch_home = queue_home[index];
      end
    end
    covered = (coef_have[0] & (coef_atom[0] == beat_home)) | (coef_have[1] & (coef_atom[1] == beat_home));
    if (!fetch_want && beat_known && beat_live && !covered) begin
      fetch_want = 1'b1;
    end
    if (coef_have == 2'b00) begin
      fetch_guess = ~fetch_want;
      fetch_home = fetch_want ? fetch_home : 7'd0;
    end else begin
      fetch_guess = ~fetch_want & coef_have[coef_newest] & (coef_atom[coef_newest] != 7'd127);
      if (fetch_guess) begin
        fetch_home = coef_atom[coef_newest] + 7'd1;
        covered = (coef_have[0] & (coef_atom[0] == fetch_home)) | (coef_have[1] & (coef_atom[1] == fetch_home));
        fetch_guess = ~covered;
      end
    end
  end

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
  assign fetch_start = in_force & ~fetch_busy & ~coef_in_use[fetch_target] &
                       (fetch_want | (fetch_guess & (fetch_target != coef_newest)));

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
      if ((wait_count[n] != 2'd0) & (wait_home[n][wait_read[n]] <= front_min)) begin
        front_min = wait_home[n][wait_read[n]];
        front_any = 1'b1;
      end
    end
    if (screen_valid & (screen_home <= front_min)) begin
      front_min = screen_home;
      front_any = 1'b1;
    end
    if (~queue_empty & (head_home <= front_min)) begin
      front_min = head_home;
      front_any = 1'b1;
    end
  end

  assign front_now = queue_empty & ~screen_valid & ~waiting_any & ~|prep_start;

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
