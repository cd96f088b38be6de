// MEAM tile: angular densities, embedding terms and angular forces.
module meam_tile #(
  parameter int L = 1
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         pair_valid,
  output logic         pair_ready,
  input  logic [127:0] pair_data,
  input  logic         trip_valid,
  output logic         trip_ready,
  input  logic [127:0] trip_data,

  output logic         force_valid,
  input  logic         force_ready,
  output logic [127:0] force_data,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic rst;

  reset_sync u_reset (
    .clk      (clk_core),
    .rst_n_pin(rst_core_n),
    .test_mode(test_mode),
    .rst      (rst)
  );

  // CONTROL SIGNALS
  logic [2:0]   phase;
  logic [3:0]   step;
  logic [1:0]   frame;
  logic         hold;
  logic         atom_ok;
  logic         drain_ok;
  logic         cmd_fire;
  logic [3:0]   cmd_op;
  logic [3:0]   cmd_step;
  logic         cmd_wait_atom;
  logic         cmd_wait_drain;
  logic         step_ready;
  logic         front_empty;
  logic         count_pair;
  logic         count_triplet;
  logic [1:0]   count_discard;
  logic         flush;
  logic         closing;
  logic         step_clear;
  logic         drain_start;
  logic         atom_start;
  logic         atom_done;
  logic         commit_empty;
  logic         bank_idle;
  logic         force_taken;
  logic         east_ready;
  logic [11:0]  cmin;
  logic [11:0]  crange;
  logic [143:0] weights;

  logic         enable_screen;
  logic [L-1:0] enable_lane;
  logic         enable_radial;
  logic         enable_commit;
  logic         enable_atom;
  logic         enable_force;
  logic         clk_screen;
  logic         clk_radial;
  logic         clk_commit;
  logic         clk_atom;
  logic         clk_force;

  // HOST SIGNALS
  logic         host_req;
  logic         host_write;
  logic [15:0]  host_addr;
  logic [31:0]  host_wdata;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic         host_err;
  logic         radial_req;
  logic         atom_req;
  logic         commit_req;
  logic         mem_write;
  logic [15:0]  mem_addr;
  logic [31:0]  mem_wdata;
  logic         radial_ack;
  logic [31:0]  radial_rdata;
  logic         atom_ack;
  logic [31:0]  atom_rdata;
  logic         commit_ack;
  logic [31:0]  commit_rdata;

  // SCREENING SIGNALS
  logic         scr_pair_load;
  logic [71:0]  scr_pair_d;
  logic [1:0]   scr_pair_lane;
  logic         scr_trip_valid;
  logic [15:0]  scr_trip_rik2;
  logic [15:0]  scr_trip_rjk2;
  logic         scr_trip_last;
  logic         factor_valid;
  logic [23:0]  factor;
  logic [1:0]   factor_lane;

  // LANE SIGNALS
  logic [L-1:0]     prep_start;
  logic [72*L-1:0]  prep_d;
  logic [L-1:0]     prep_pass;
  logic [7*L-1:0]   prep_home;
  logic [8*L-1:0]   prep_nbr;
  logic [L-1:0]     prep_coef_sel;
  logic [2*L-1:0]   prep_entry;
  logic [575:0]     coef0;
  logic [575:0]     coef1;
  logic [L-1:0]     lane_factor_next;
  logic [1:0]       lane_factor_next_entry;
  logic [23:0]      lane_factor;
  logic [L-1:0]     tbl_req;
  logic [6*L-1:0]   tbl_idx;
  logic [255:0]     tbl_rdata;
  logic [L-1:0]     acc_valid;
  logic [7*L-1:0]   acc_home;
  logic [768*L-1:0] acc_data;
  logic [L-1:0]     acc_ready;
  logic [L-1:0]     open_valid;
  logic [7*L-1:0]   open_home;
  logic [L-1:0]     lane_busy;
  logic [L-1:0]     frc_valid;
  logic [8*L-1:0]   frc_nbr;
  logic [120*L-1:0] frc_data;
  logic [L-1:0]     home_valid;
  logic [7*L-1:0]   home_idx;
  logic [120*L-1:0] home_data;
  logic [L-1:0]     acc_done;

  // MEMORY SIGNALS
  logic         fetch_req;
  logic [7:0]   fetch_addr;
  logic [383:0] fetch_data;
  logic         au_req;
  logic         au_we;
  logic [7:0]   au_addr;
  logic [383:0] au_wdata;
  logic [383:0] au_rdata;
  logic         drain_valid;
  logic [127:0] drain_data;
  logic         pair_wr;
  logic [1:0]   pair_wr_lane;
  logic         front_valid;
  logic [6:0]   front_home;
  logic         last_valid;
  logic [6:0]   last_home;

  // ROOT CLOCK GATES
  clock_gate u_gate_screen (
    .clk        (clk_core),
    .enable     (enable_screen),
    .test_enable(scan_en),
    .gated_clk  (clk_screen)
  );

  clock_gate u_gate_radial (
    .clk        (clk_core),
    .enable     (enable_radial),
    .test_enable(scan_en),
    .gated_clk  (clk_radial)
  );

  clock_gate u_gate_commit (
    .clk        (clk_core),
    .enable     (enable_commit),
    .test_enable(scan_en),
    .gated_clk  (clk_commit)
  );

  clock_gate u_gate_atom (
    .clk        (clk_core),
    .enable     (enable_atom),
    .test_enable(scan_en),
    .gated_clk  (clk_atom)
  );

  clock_gate u_gate_force (
    .clk        (clk_core),
    .enable     (enable_force),
    .test_enable(scan_en),
    .gated_clk  (clk_force)
  );

  // CONTROL
  tile_ctrl #(
    .L(L)
  ) u_ctrl (
    .clk           (clk_core),
    .rst           (rst),
    .cmd_fire      (cmd_fire),
    .cmd_op        (cmd_op),
    .cmd_step      (cmd_step),
    .cmd_wait_atom (cmd_wait_atom),
    .cmd_wait_drain(cmd_wait_drain),
    .step_ready    (step_ready),
    .front_empty   (front_empty),
    .count_pair    (count_pair),
    .count_triplet (count_triplet),
    .count_discard (count_discard),
    .phase         (phase),
    .step          (step),
    .frame         (frame),
    .hold          (hold),
    .atom_ok       (atom_ok),
    .drain_ok      (drain_ok),
    .lane_busy     (lane_busy),
    .lane_open     (open_valid),
    .lane_acc      (acc_valid),
    .commit_empty  (commit_empty),
    .bank_idle     (bank_idle),
    .force_taken   (force_taken),
    .flush         (flush),
    .closing       (closing),
    .step_clear    (step_clear),
    .drain_start   (drain_start),
    .atom_start    (atom_start),
    .atom_done     (atom_done),
    .enable_screen (enable_screen),
    .enable_lane   (enable_lane),
    .enable_radial (enable_radial),
    .enable_commit (enable_commit),
    .enable_atom   (enable_atom),
    .enable_force  (enable_force),
    .cmin          (cmin),
    .crange        (crange),
    .weights       (weights),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata),
    .host_err      (host_err),
    .radial_req    (radial_req),
    .atom_req      (atom_req),
    .commit_req    (commit_req),
    .mem_write     (mem_write),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .radial_ack    (radial_ack),
    .radial_rdata  (radial_rdata),
    .atom_ack      (atom_ack),
    .atom_rdata    (atom_rdata),
    .commit_ack    (commit_ack),
    .commit_rdata  (commit_rdata)
  );

  // DISPATCH
  // The dispatch takes its reset at the first edge with rst high, and its
  // ready registers load at the edge before from terms formed while rst was
  // low. rst therefore also closes both ports after those registers, so that
  // no beat moves at an edge at which the dispatch is reset.
  logic dispatch_pair_ready;
  logic dispatch_trip_ready;

  assign pair_ready = dispatch_pair_ready & ~rst;
  assign trip_ready = dispatch_trip_ready & ~rst;

  lane_dispatch #(
    .L(L)
  ) u_dispatch (
    .clk              (clk_core),
    .rst              (rst),
    .pair_valid       (pair_valid),
    .pair_ready       (dispatch_pair_ready),
    .pair_data        (pair_data),
    .trip_valid       (trip_valid),
    .trip_ready       (dispatch_trip_ready),
    .trip_data        (trip_data),
    .phase            (phase),
    .step             (step),
    .frame            (frame),
    .hold             (hold),
    .atom_ok          (atom_ok),
    .drain_ok         (drain_ok),
    .cmd_fire         (cmd_fire),
    .cmd_op           (cmd_op),
    .cmd_step         (cmd_step),
    .cmd_wait_atom    (cmd_wait_atom),
    .cmd_wait_drain   (cmd_wait_drain),
    .step_ready       (step_ready),
    .front_empty      (front_empty),
    .count_pair       (count_pair),
    .count_triplet    (count_triplet),
    .count_discard    (count_discard),
    .scr_pair_load    (scr_pair_load),
    .scr_pair_d       (scr_pair_d),
    .scr_pair_lane    (scr_pair_lane),
    .scr_trip_valid   (scr_trip_valid),
    .scr_trip_rik2    (scr_trip_rik2),
    .scr_trip_rjk2    (scr_trip_rjk2),
    .scr_trip_last    (scr_trip_last),
    .factor_valid     (factor_valid),
    .factor           (factor),
    .factor_lane      (factor_lane),
    .prep_start       (prep_start),
    .prep_d           (prep_d),
    .prep_pass        (prep_pass),
    .prep_home        (prep_home),
    .prep_nbr         (prep_nbr),
    .prep_coef_sel    (prep_coef_sel),
    .prep_entry       (prep_entry),
    .coef0            (coef0),
    .coef1            (coef1),
    .lane_factor_next (lane_factor_next),
    .lane_factor_next_entry(lane_factor_next_entry),
    .lane_factor      (lane_factor),
    .fetch_req        (fetch_req),
    .fetch_addr       (fetch_addr),
    .fetch_data       (fetch_data),
    .front_valid      (front_valid),
    .front_home       (front_home),
    .last_valid       (last_valid),
    .last_home        (last_home)
  );

  // SCREENING
  screen_unit u_screen (
    .clk         (clk_screen),
    .rst         (rst),
    .cmin        (cmin),
    .crange      (crange),
    .pair_load   (scr_pair_load),
    .pair_d      (scr_pair_d),
    .pair_none   (1'b0),
    .pair_lane   (scr_pair_lane),
    .trip_valid  (scr_trip_valid),
    .trip_rik2   (scr_trip_rik2),
    .trip_rjk2   (scr_trip_rjk2),
    .trip_last   (scr_trip_last),
    .factor_valid(factor_valid),
    .factor      (factor),
    .factor_lane (factor_lane)
  );

  // LANES
  for (genvar n = 0; n < L; n++) begin : g_lane
    logic clk_lane;

    clock_gate u_gate (
      .clk        (clk_core),
      .enable     (enable_lane[n]),
      .test_enable(scan_en),
      .gated_clk  (clk_lane)
    );

    density_lane #(
      .LANE(n)
    ) u_lane (
      .clk          (clk_lane),
      .rst          (rst),
      .prep_start   (prep_start[n]),
      .prep_d       (prep_d[72*n +: 72]),
      .prep_pass    (prep_pass[n]),
      .prep_home    (prep_home[7*n +: 7]),
      .prep_nbr     (prep_nbr[8*n +: 8]),
      .prep_coef_sel(prep_coef_sel[n]),
      .prep_entry   (prep_entry[2*n +: 2]),
      .coef0        (coef0),
      .coef1        (coef1),
      .tbl_req      (tbl_req[n]),
      .tbl_idx      (tbl_idx[6*n +: 6]),
      .tbl_rdata    (tbl_rdata),
      .factor_next  (lane_factor_next[n]),
      .factor_next_entry(lane_factor_next_entry),
      .factor       (lane_factor),
      .flush        (flush),
      .acc_valid    (acc_valid[n]),
      .acc_home     (acc_home[7*n +: 7]),
      .acc_data     (acc_data[768*n +: 768]),
      .acc_ready    (acc_ready[n]),
      .open_valid   (open_valid[n]),
      .open_home    (open_home[7*n +: 7]),
      .busy         (lane_busy[n]),
      .frc_valid    (frc_valid[n]),
      .frc_nbr      (frc_nbr[8*n +: 8]),
      .frc_data     (frc_data[120*n +: 120]),
      .home_valid   (home_valid[n]),
      .home_idx     (home_idx[7*n +: 7]),
      .home_data    (home_data[120*n +: 120]),
      .acc_done     (acc_done[n])
    );
  end

  // RADIAL TABLE
  radial_table #(
    .L(L)
  ) u_radial (
    .clk      (clk_radial),
    .rst      (rst),
    .frame    (frame),
    .tbl_req  (tbl_req),
    .tbl_idx  (tbl_idx),
    .tbl_rdata(tbl_rdata),
    .mem_req  (radial_req),
    .mem_write(mem_write),
    .mem_addr (mem_addr),
    .mem_wdata(mem_wdata),
    .mem_ack  (radial_ack),
    .mem_rdata(radial_rdata)
  );

  // DENSITY COMMIT
  logic [L-1:0] lane_start;

  assign lane_start = prep_start & {L{phase == 3'd1}};

  density_commit #(
    .L(L)
  ) u_commit (
    .clk            (clk_commit),
    .rst            (rst),
    .density        (phase == 3'd1),
    .closing        (closing),
    .step_clear     (step_clear),
    .empty          (commit_empty),
    .acc_valid      (acc_valid),
    .acc_home       (acc_home),
    .acc_data       (acc_data),
    .acc_ready      (acc_ready),
    .open_valid     (open_valid),
    .open_home      (open_home),
    .acc_done       (acc_done),
    .lane_start     (lane_start),
    .lane_start_home(prep_home),
    .front_valid    (front_valid),
    .front_home     (front_home),
    .last_valid     (last_valid),
    .last_home      (last_home),
    .au_req         (au_req),
    .au_we          (au_we),
    .au_addr        (au_addr),
    .au_wdata       (au_wdata),
    .au_rdata       (au_rdata),
    .fetch_req      (fetch_req),
    .fetch_addr     (fetch_addr),
    .fetch_data     (fetch_data),
    .mem_req        (commit_req),
    .mem_addr       (mem_addr),
    .mem_ack        (commit_ack),
    .mem_rdata      (commit_rdata)
  );

  // PER-ATOM UNIT
  atom_unit u_atom (
    .clk       (clk_atom),
    .rst       (rst),
    .start     (atom_start),
    .done      (atom_done),
    .weights   (weights),
    .au_req    (au_req),
    .au_we     (au_we),
    .au_addr   (au_addr),
    .au_wdata  (au_wdata),
    .au_rdata  (au_rdata),
    .host_req  (atom_req),
    .host_write(mem_write),
    .host_addr (mem_addr),
    .host_wdata(mem_wdata),
    .host_ack  (atom_ack),
    .host_rdata(atom_rdata)
  );

  // FORCE BANK AND EAST PORT
  force_bank #(
    .L(L)
  ) u_bank (
    .clk         (clk_force),
    .rst         (rst),
    .step_clear  (step_clear),
    .drain_start (drain_start),
    .idle        (bank_idle),
    .frc_valid   (frc_valid),
    .frc_nbr     (frc_nbr),
    .frc_data    (frc_data),
    .home_valid  (home_valid),
    .home_idx    (home_idx),
    .home_data   (home_data),
    .out_valid   (drain_valid),
    .out_data    (drain_data),
    .east_valid  (force_valid),
    .east_ready  (east_ready),
    .pair_wr     (pair_wr),
    .pair_wr_lane(pair_wr_lane)
  );

  force_out u_force_out (
    .clk        (clk_force),
    .rst        (rst),
    .in_valid   (drain_valid),
    .in_ready   (east_ready),
    .in_data    (drain_data),
    .taken      (force_taken),
    .force_valid(force_valid),
    .force_ready(force_ready),
    .force_data (force_data)
  );

  // HOST INTERFACE
  // The slave samples every address phase, and a registered enable could not
  // open a gate in time for one, so the fabric side runs on clk_fab without a
  // root gate. Its load-enabled registers get register-level gates.
  logic        fab_rst;
  logic        cross_start;
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_done;
  logic [31:0] cross_rdata;
  logic        cross_err;

  ahb_slave u_ahb (
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .test_mode    (test_mode),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .fab_rst      (fab_rst),
    .cross_start  (cross_start),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_done   (cross_done),
    .cross_rdata  (cross_rdata),
    .cross_err    (cross_err)
  );

  cdc_ahb u_cdc (
    .clk_fab    (clk_fab),
    .rst_fab_n  (rst_fab_n),
    .fab_rst    (fab_rst),
    .cross_start(cross_start),
    .cross_write(cross_write),
    .cross_addr (cross_addr),
    .cross_wdata(cross_wdata),
    .cross_done (cross_done),
    .cross_rdata(cross_rdata),
    .cross_err  (cross_err),
    .clk_core   (clk_core),
    .rst        (rst),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .host_err   (host_err)
  );

endmodule
