`timescale 1ns/1ps

module tile_probe_monitor (
  input logic         clk_core,
  input logic         clk_fab,
  input logic         rst_core_n,
  input logic         rst_fab_n,
  input logic         pair_valid,
  input logic         pair_ready,
  input logic [127:0] pair_data,
  input logic         trip_valid,
  input logic         force_valid,
  input logic         force_ready,
  input logic         ahb_hsel,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hready,
  input logic         ahb_hwrite,
  input logic [15:0]  ahb_haddr,
  input logic         ahb_hresp,
  input logic         run_end
);

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_DENSITY = 1;
  localparam int PHASE_ATOM = 2;
  localparam int PHASE_FORCE = 3;
  localparam int PHASE_DRAIN = 4;
  localparam int PHASE_DONE = 5;

  localparam int IDLE_SETTLE = 64;     // cycles before the idle tile is judged
  localparam int RESET_SETTLE = 64;    // cycles after a reset before the radial table is judged
  localparam int READ_SETTLE = 2;      // cycles that the last lane read is allowed to lag

  longint core_cycle = 0;
  int phase = PHASE_IDLE;
  int drain_beats = 0;
  bit lanes_read = 1'b0;
  int lanes_read_linger = 0;
  int quiet_cycles = 0;
  int reset_cycles = 0;
  longint idle_cycles = 0;
  longint idle_from = 0;
  longint idle_total = 0;

  bit memory_busy = 1'b0;
  bit data_phase = 1'b0;
  bit data_write = 1'b0;
  bit data_radial = 1'b0;
  bit data_judged = 1'b0;
  longint enables_at_start = 0;
  longint radial_judged = 0;

  // PHASE AND IDLE
  // The phase follows the commands taken, as the tile must. Lanes read the
  // radial table only in the density and force passes, and both end only when
  // every pair of the pass has left the lanes.
  always @(posedge clk_core) begin
    logic [1:0] kind;
    logic [3:0] op;
    bit quiet;

    core_cycle++;
    kind = pair_data[127:126];
    op = pair_data[3:0];
    if (!rst_core_n) begin
      phase = PHASE_IDLE;
      lanes_read = 1'b0;
      drain_beats = 0;
    end else begin
      if (pair_valid && pair_ready) begin
        if (kind == 2'd1 && op == 4'd1) begin
          phase = PHASE_DENSITY;
          lanes_read = 1'b1;
        end else if (kind == 2'd1 && op == 4'd2) begin
          phase = PHASE_ATOM;
          lanes_read = 1'b0;
        end else if (kind == 2'd1 && op == 4'd3) begin
          phase = PHASE_DRAIN;
          lanes_read = 1'b0;
          drain_beats = 0;
        end else if (phase == PHASE_ATOM) begin
          phase = PHASE_FORCE;
          lanes_read = 1'b1;
        end
      end
      if (phase == PHASE_DRAIN && force_valid && force_ready) begin
        drain_beats++;
        if (drain_beats == 256) phase = PHASE_DONE;
      end
    end

    // reset settling
    if (!rst_core_n || !rst_fab_n) begin
      reset_cycles = 0;
    end else if (reset_cycles < RESET_SETTLE) begin
      reset_cycles++;
    end

    // lane reads
    if (lanes_read) begin
      lanes_read_linger = READ_SETTLE;
    end else if (lanes_read_linger > 0) begin
      lanes_read_linger--;
    end
    tile_probe_pkg::judge_radial = reset_cycles >= RESET_SETTLE && lanes_read_linger == 0;

    // idle tile: IDLE or DONE, streams empty, no memory-window transfer and no reset
    quiet = rst_core_n && rst_fab_n && !pair_valid && !trip_valid && !force_valid && !memory_busy &&
            (phase == PHASE_IDLE || phase == PHASE_DONE);
    if (!quiet) begin
      if (idle_cycles > 0) begin
        $display("probes: tile idle for %0d cycles from core cycle %0d with every root clock stopped, %0d radial-table transfers judged so far",
                 idle_cycles, idle_from, radial_judged);
      end
      quiet_cycles = 0;
      idle_cycles = 0;
    end else if (quiet_cycles < IDLE_SETTLE) begin
      quiet_cycles++;
    end else begin
      if (idle_cycles == 0) idle_from = core_cycle;
      idle_cycles++;
      idle_total++;
    end
    tile_probe_pkg::judge_gates = quiet_cycles >= IDLE_SETTLE;
  end

  // HOST TRANSFERS
  // Each host transfer of the radial table reads its row once, and a write
  // writes it back once. The data phase ends only after the core has
  // answered, so every enable of the transfer falls before it.
  always @(posedge clk_fab) begin
    longint used;
    int expected;

    if (!rst_fab_n) begin
      data_phase = 1'b0;
      memory_busy = 1'b0;
      tile_probe_pkg::host_radial = 1'b0;
    end else begin
      if (data_phase && ahb_hready) begin
        used = tile_probe_pkg::radial_host_enables - enables_at_start;
        expected = ahb_hresp ? 0 : (data_write ? 2 : 1);
        data_judged = data_judged && tile_probe_pkg::judge_radial;
        if (data_radial && data_judged) begin
          radial_judged++;
          if (used != expected)
            $error("radial table macro enabled %0d times for a transfer (write %b, response %b), expected %0d", used, data_write, ahb_hresp, expected);
        end
        data_phase = 1'b0;
        memory_busy = 1'b0;
        tile_probe_pkg::host_radial = 1'b0;
      end
      if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
        data_phase = 1'b1;
        data_write = ahb_hwrite;
        data_radial = ahb_haddr[15:11] == 5'b00010;
        data_judged = tile_probe_pkg::judge_radial;
        memory_busy = ahb_haddr[15:8] != 8'h00;
        enables_at_start = tile_probe_pkg::radial_host_enables;
        tile_probe_pkg::host_radial = data_radial;
      end else if (data_phase) begin
        data_judged = data_judged && tile_probe_pkg::judge_radial;
      end
    end
  end

  // A check that judged nothing has not run. It is judged before the bench's
  // verdict, because an error in a final block comes after BENCH PASS and
  // leaves the exit code at 0.
  always @(posedge run_end) begin
    $display("probes: %0d idle clk_core cycles and %0d radial-table transfers judged", idle_total, radial_judged);
    if (idle_total == 0) $error("probes: the tile was never idle long enough to judge its root clocks");
    if (radial_judged == 0) $error("probes: no host transfer of the radial table was judged");

    // factor order
    if (tile_probe_pkg::order_probes == 0) begin
      $display("probes: no lane_control instance, factor order not judged");
    end else begin
      $display("probes: factor orders %0d, factors %0d, most held %0d (force pass) and %0d (density pass), pushes into a full order with a pop %0d",
               tile_probe_pkg::order_probes, tile_probe_pkg::order_factors, tile_probe_pkg::order_force_most,
               tile_probe_pkg::order_density_most, tile_probe_pkg::order_full_pushes);
      if (tile_probe_pkg::order_factors == 0) $error("probes: no factor reached a factor order");
    end
  end

endmodule
