// Phase machine, host registers and root clock-gate enables of the tile.
module tile_ctrl #(
  parameter int L = 2
) (
  input  logic           clk,
  input  logic           rst,

  // dispatch
  input  logic           cmd_fire,
  input  logic [3:0]     cmd_op,
  input  logic [3:0]     cmd_step,
  input  logic           cmd_wait_atom,
  input  logic           cmd_wait_drain,
  input  logic           step_ready,
  input  logic           front_empty,
  input  logic           count_pair,
  input  logic           count_triplet,
  input  logic [1:0]     count_discard,
  output logic [2:0]     phase,
  output logic [3:0]     step,
  output logic [1:0]     frame,
  output logic           hold,
  output logic           atom_ok,
  output logic           drain_ok,

  // lanes and memory units
  input  logic [L-1:0]   lane_busy,
  input  logic [L-1:0]   lane_open,
  input  logic [L-1:0]   lane_acc,
  input  logic           commit_empty,
  input  logic           bank_idle,
  input  logic           force_taken,
  output logic           flush,
  output logic           closing,
  output logic           step_clear,
  output logic           drain_start,
  output logic           atom_start,
  input  logic           atom_done,

  // root clock-gate enables
  output logic           enable_screen,
  output logic [L-1:0]   enable_lane,
  output logic           enable_radial,
  output logic           enable_commit,
  output logic           enable_atom,
  output logic           enable_force,

  // configuration
  output logic [11:0]    cmin,
  output logic [11:0]    crange,
  output logic [143:0]   weights,

  // host port
  input  logic           host_req,
  input  logic           host_write,
  input  logic [15:0]    host_addr,
  input  logic [31:0]    host_wdata,
  output logic           host_ack,
  output logic [31:0]    host_rdata,
  output logic           host_err,

  // memory windows
  output logic           radial_req,
  output logic           atom_req,
  output logic           commit_req,
  output logic           mem_write,
  output logic [15:0]    mem_addr,
  output logic [31:0]    mem_wdata,
  input  logic           radial_ack,
  input  logic [31:0]    radial_rdata,
  input  logic           atom_ack,
  input  logic [31:0]    atom_rdata,
  input  logic           commit_ack,
  input  logic [31:0]    commit_rdata
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] DENSITY = 3'd1;
  localparam logic [2:0] ATOM    = 3'd2;
  localparam logic [2:0] FORCE   = 3'd3;
  localparam logic [2:0] DRAIN   = 3'd4;
  localparam logic [2:0] DONE    = 3'd5;

  localparam logic [3:0] OP_STEP  = 4'd1;
  localparam logic [3:0] OP_ATOM  = 4'd2;
  localparam logic [3:0] OP_DRAIN = 4'd3;

  // PHASE MACHINE
  logic [2:0] phase_q;
  logic [2:0] phase_planned;
  logic [2:0] phase_next;
  logic [3:0] step_q;
  logic       atom_running;
  logic [7:0] drain_count;
  logic       start_step;
  logic       start_atom;
  logic       start_drain;
  logic       drain_end;
  logic       drain_last;

  assign start_step = cmd_fire & (cmd_op == OP_STEP) & ((phase_q == IDLE) | (phase_q == DONE));
  assign start_atom = cmd_fire & (cmd_op == OP_ATOM) & (phase_q == DENSITY);
  assign start_drain = cmd_fire & (cmd_op == OP_DRAIN) & (phase_q == FORCE);
  assign drain_end = (phase_q == DRAIN) & (drain_count == 8'd255);
  assign drain_last = drain_end & force_taken;

  // force_taken comes from the output stage at the east edge. It only ends the
  // drain, when no other phase change can happen, and enters the next phase
  // last.
  always_comb begin
    phase_planned = phase_q;
    if (start_step) begin
      phase_planned = DENSITY;
    end else if (start_atom) begin
      phase_planned = ATOM;
    end else if ((phase_q == ATOM) & atom_running & atom_done) begin
      phase_planned = FORCE;
    end else if (start_drain) begin
      phase_planned = DRAIN;
    end
  end

  assign phase_next = drain_last ? DONE : phase_planned;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= IDLE;
      step_q <= '0;
      atom_running <= 1'b0;
      drain_count <= '0;
      step_clear <= 1'b0;
      atom_start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      phase_q <= phase_next;
      step_clear <= start_step;
      atom_start <= start_atom;
      drain_start <= start_drain;
      if (start_step) begin
        step_q <= cmd_step;
      end
      if (atom_start) begin
        atom_running <= 1'b1;
      end else if (atom_done) begin
        atom_running <= 1'b0;
      end
      if (start_drain) begin
        drain_count <= '0;
      end else if ((phase_q == DRAIN) & force_taken) begin
        drain_count <= drain_count + 8'd1;
      end
    end
  end

  assign phase = phase_q;
  assign step = step_q;

  // FRAME COUNTER
  logic [1:0] frame_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= '0;
    end else begin
      frame_q <= frame_q + 2'd1;
    end
  end

  assign frame = frame_q;

  // END OF PASS
  // A waiting atom or drain command first lets the front end empty, then
  // flushes the lanes and waits for their last sets or home sums to land.
  // The closing sets and home sums show in the lane, commit and bank flags
  // from the cycle after the flush on, so two cycles of settling cover them.
  typedef enum logic [1:0] {
    END_RUN,
    END_SETTLE,
    END_READY
  } end_state_t;

  end_state_t end_state;
  logic [3:0] settle_count;
  logic       pass_phase;
  logic       end_wait;
  logic       lanes_quiet;
  logic       results_landed;

  assign pass_phase = (phase_q == DENSITY) | (phase_q == FORCE);
  assign end_wait = ((phase_q == DENSITY) & cmd_wait_atom) | ((phase_q == FORCE) & cmd_wait_drain);
  assign lanes_quiet = ~|lane_busy;
  assign results_landed = lanes_quiet & ~|lane_open & ~|lane_acc &
                          ((phase_q == DENSITY) ? commit_empty : bank_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      end_state <= END_RUN;
      settle_count <= '0;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (~pass_phase | cmd_fire) begin
        end_state <= END_RUN;
      end else begin
        case (end_state)
          END_RUN: begin
            if (end_wait & front_empty & lanes_quiet & ((phase_q == DENSITY) | bank_idle)) begin
              flush <= 1'b1;
              settle_count <= 4'd2;
              end_state <= END_SETTLE;
            end
          end
          END_SETTLE: begin
            if (settle_count != 4'd0) begin
              settle_count <= settle_count - 4'd1;
            end else if (results_landed) begin
              end_state <= END_READY;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign closing = end_state != END_RUN;
  assign atom_ok = (phase_q == DENSITY) & (end_state == END_READY);
  assign drain_ok = (phase_q == FORCE) & (end_state == END_READY);

  // HOST DECODE
  logic        hold_q;
  logic        held_q;
  logic        abort_q;
  logic [11:0] cmin_q;
  logic [11:0] crange_q;
  logic [15:0] weight_q [9];
  logic [31:0] count_pairs;
  logic [31:0] count_triplets;
  logic [31:0] count_discards;
  logic [31:0] count_steps;
  logic [31:0] count_forces;

  logic        addr_aligned;
  logic        space_register;
  logic        space_radial;
  logic        space_embed;
  logic        space_deriv;
  logic        space_bank;
  logic        is_ctrl;
  logic        is_status;
  logic        is_status_clear;
  logic        is_cmin;
  logic        is_crange;
  logic        is_weight;
  logic [3:0]  weight_index;
  logic        is_counter;
  logic        reg_mapped;
  logic        reg_read_only;
  logic        reg_needs_held;
  logic        access_error;
  logic        access_register;
  logic [31:0] register_value;

  assign addr_aligned = host_addr[1:0] == 2'b00;
  assign space_register = host_addr[15:8] == 8'h00;
  assign space_radial = host_addr[15:11] == 5'b00010;
  assign space_embed = host_addr[15:10] == 6'b001000;
  assign space_deriv = host_addr[15:11] == 5'b00110;
  assign space_bank = (host_addr[15:12] == 4'h4) | (host_addr[15:12] == 4'h5) | (host_addr[15:12] == 4'h6);

  assign is_ctrl = space_register & (host_addr[7:2] == 6'h00);
  assign is_status = space_register & (host_addr[7:2] == 6'h01);
  assign is_status_clear = space_register & (host_addr[7:2] == 6'h02);
  assign is_cmin = space_register & (host_addr[7:2] == 6'h04);
  assign is_crange = space_register & (host_addr[7:2] == 6'h05);
  assign weight_index = host_addr[5:2] - 4'd8;
  assign is_weight = space_register & (host_addr[7:2] >= 6'h08) & (host_addr[7:2] <= 6'h10);
  assign is_counter = space_register & (host_addr[7:2] >= 6'h20) & (host_addr[7:2] <= 6'h24);

  assign reg_mapped = is_ctrl | is_status | is_status_clear | is_cmin | is_crange | is_weight | is_counter;
  assign reg_read_only = is_status | is_counter;
  assign reg_needs_held = is_cmin | is_crange | is_weight;

  always_comb begin
    access_error = 1'b0;
    if (~addr_aligned) begin
      access_error = 1'b1;
    end else if (space_register) begin
      access_error = ~reg_mapped | (host_write & reg_read_only) | (host_write & reg_needs_held & ~held_q);
    end else if (space_radial | space_embed) begin
      access_error = ~held_q;
    end else if (space_deriv | space_bank) begin
      access_error = ~held_q | host_write;
    end else begin
      access_error = 1'b1;
    end
  end

  assign access_register = space_register | access_error;

  always_comb begin
    register_value = '0;
    case (host_addr[7:2])
      6'h00: register_value = {31'd0, hold_q};
      6'h01: register_value = {20'd0, step_q, 3'd0, phase_q, abort_q, held_q};
      6'h04: register_value = {20'd0, cmin_q};
      6'h05: register_value = {20'd0, crange_q};
      6'h20: register_value = count_pairs;
      6'h21: register_value = count_triplets;
      6'h22: register_value = count_discards;
      6'h23: register_value = count_steps;
      6'h24: register_value = count_forces;
      default: begin
        if (is_weight) begin
          register_value = {16'd0, weight_q[weight_index]};
        end
      end
    endcase
  end

  // HOST TRANSFERS
  logic host_waiting;
  logic host_register;
  logic host_memory;
  logic radial_pending;
  logic atom_pending;
  logic commit_pending;
  logic unit_ack;
  logic [31:0] unit_rdata;

  assign host_register = host_req & ~host_waiting & access_register;
  assign host_memory = host_req & ~host_waiting & ~access_register;
  assign unit_ack = (radial_pending & radial_ack) | (atom_pending & atom_ack) | (commit_pending & commit_ack);

  always_comb begin
    unit_rdata = commit_rdata;
    if (radial_pending) begin
      unit_rdata = radial_rdata;
    end else if (atom_pending) begin
      unit_rdata = atom_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_waiting <= 1'b0;
      radial_pending <= 1'b0;
      atom_pending <= 1'b0;
      commit_pending <= 1'b0;
      radial_req <= 1'b0;
      atom_req <= 1'b0;
      commit_req <= 1'b0;
      host_ack <= 1'b0;
      host_err <= 1'b0;
    end else begin
      radial_req <= host_memory & space_radial;
      atom_req <= host_memory & (space_embed | space_deriv);
      commit_req <= host_memory & space_bank;
      host_ack <= host_register | unit_ack;
      host_err <= host_register & access_error;
      if (host_memory) begin
        host_waiting <= 1'b1;
        radial_pending <= space_radial;
        atom_pending <= space_embed | space_deriv;
        commit_pending <= space_bank;
      end else if (unit_ack) begin
        host_waiting <= 1'b0;
        radial_pending <= 1'b0;
        atom_pending <= 1'b0;
        commit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_memory) begin
      mem_write <= host_write;
      mem_addr <= host_addr;
      mem_wdata <= host_wdata;
    end
    if (host_register) begin
      host_rdata <= register_value;
    end else if (unit_ack) begin
      host_rdata <= unit_rdata;
    end
  end

  // CONTROL AND CONFIGURATION REGISTERS
  // Each write strobe is decoded from the address on its own instead of
  // through access_error, which it agrees with for every mapped register, to
  // keep the error logic out of the enables of the 190 register flops.
  logic register_write;
  logic [8:0] weight_write;

  assign register_write = host_req & ~host_waiting & host_write & addr_aligned & space_register;

  always_comb begin
    for (int w = 0; w < 9; w++) begin
      weight_write[w] = register_write & held_q & (host_addr[7:2] == 6'(8 + w));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
      held_q <= 1'b0;
      abort_q <= 1'b1;
      cmin_q <= '0;
      crange_q <= '0;
      for (int w = 0; w < 9; w++) begin
        weight_q[w] <= '0;
      end
    end else begin
      held_q <= hold_q & ((phase_q == IDLE) | (phase_q == DONE)) & ~step_ready & ~cmd_fire;
      if (register_write & is_ctrl) begin
        hold_q <= host_wdata[0];
      end
      if (register_write & is_status_clear & host_wdata[1]) begin
        abort_q <= 1'b0;
      end
      if (register_write & held_q & is_cmin) begin
        cmin_q <= host_wdata[11:0];
      end
      if (register_write & held_q & is_crange) begin
        crange_q <= host_wdata[11:0];
      end
      for (int w = 0; w < 9; w++) begin
        if (weight_write[w]) begin
          weight_q[w] <= host_wdata[15:0];
        end
      end
    end
  end

  assign hold = hold_q;
  assign cmin = cmin_q;
  assign crange = crange_q;

  always_comb begin
    for (int w = 0; w < 9; w++) begin
      weights[16*w +: 16] = weight_q[w];
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      count_pairs <= '0;
      count_triplets <= '0;
      count_discards <= '0;
      count_steps <= '0;
      count_forces <= '0;
    end else begin
      count_pairs <= count_pairs + {31'd0, count_pair};
      count_triplets <= count_triplets + {31'd0, count_triplet};
      count_discards <= count_discards + {30'd0, count_discard};
      count_steps <= count_steps + {31'd0, start_step};
      if (force_taken) begin
        count_forces <= count_forces + 32'd1;
      end
    end
  end

  // ROOT CLOCK-GATE ENABLES
  // Each enable is a register with nothing between it and its gate, so it is
  // computed from next-cycle state. It is held high through reset. The enables
  // take the phase without the end of the drain, to keep the wire from the
  // east edge out of them. The force enable then stays high one cycle longer
  // after a drain.
  logic       pass_next;
  logic [3:0] linger_pass;
  logic [3:0] linger_radial;
  logic [3:0] linger_commit;
  logic [3:0] linger_atom;
  logic [3:0] linger_force;
  logic       radial_next;
  logic       commit_next;
  logic       atom_next;
  logic       force_next;

  assign pass_next = (phase_planned == DENSITY) | (phase_planned == FORCE);
  assign radial_next = pass_next | (host_memory & space_radial) | radial_pending;
  assign commit_next = (phase_planned == DENSITY) | (phase_planned == ATOM) | (phase_planned == FORCE) |
                       (host_memory & space_bank) | commit_pending;
  assign atom_next = (phase_planned == ATOM) | (host_memory & (space_embed | space_deriv)) | atom_pending;
  assign force_next = (phase_planned == FORCE) | (phase_planned == DRAIN) | start_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      linger_pass <= '0;
      linger_radial <= '0;
      linger_commit <= '0;
      linger_atom <= '0;
      linger_force <= '0;
      enable_screen <= 1'b1;
      enable_lane <= '1;
      enable_radial <= 1'b1;
      enable_commit <= 1'b1;
      enable_atom <= 1'b1;
      enable_force <= 1'b1;
    end else begin
      linger_pass <= pass_next ? 4'd15 : linger_pass - {3'd0, linger_pass != 4'd0};
      linger_radial <= radial_next ? 4'd15 : linger_radial - {3'd0, linger_radial != 4'd0};
      linger_commit <= commit_next ? 4'd15 : linger_commit - {3'd0, linger_commit != 4'd0};
      linger_atom <= atom_next ? 4'd15 : linger_atom - {3'd0, linger_atom != 4'd0};
      linger_force <= force_next ? 4'd15 : linger_force - {3'd0, linger_force != 4'd0};
      enable_screen <= pass_next | (linger_pass != 4'd0);
      enable_lane <= {L{pass_next | (linger_pass != 4'd0)}};
      enable_radial <= radial_next | (linger_radial != 4'd0);
      enable_commit <= commit_next | (linger_commit != 4'd0);
      enable_atom <= atom_next | (linger_atom != 4'd0);
      enable_force <= force_next | (linger_force != 4'd0);
    end
  end

endmodule
