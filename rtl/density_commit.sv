// Density banks: atom commit in the density pass, then atom, fetch and host access.
module density_commit #(
  parameter int L = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             density,
  input  logic             closing,
  input  logic             step_clear,
  output logic             empty,

  // lanes
  input  logic [L-1:0]     acc_valid,
  input  logic [7*L-1:0]   acc_home,
  input  logic [768*L-1:0] acc_data,
  output logic [L-1:0]     acc_ready,
  input  logic [L-1:0]     open_valid,
  input  logic [7*L-1:0]   open_home,
  input  logic [L-1:0]     acc_done,
  input  logic [L-1:0]     lane_start,
  input  logic [7*L-1:0]   lane_start_home,

  // pairs not yet started
  input  logic             front_valid,
  input  logic [6:0]       front_home,
  input  logic             last_valid,
  input  logic [6:0]       last_home,

  // atom unit
  input  logic             au_req,
  input  logic             au_we,
  input  logic [7:0]       au_addr,
  input  logic [383:0]     au_wdata,
  output logic [383:0]     au_rdata,

  // coefficient fetch
  input  logic             fetch_req,
  input  logic [7:0]       fetch_addr,
  output logic [383:0]     fetch_data,

  // host
  input  logic             mem_req,
  input  logic [15:0]      mem_addr,
  output logic             mem_ack,
  output logic [31:0]      mem_rdata
);

  localparam int FLIGHT_DEPTH = 8;

  // PAIRS IN FLIGHT PER LANE
  // Each lane's started pairs are kept until their last words are added. The
  // lane's open or closed set shows the atom from the next cycle on.
  logic [6:0] flight_home [L][FLIGHT_DEPTH];
  logic [2:0] flight_read [L];
  logic [2:0] flight_write [L];
  logic [3:0] flight_count [L];
  logic [L-1:0] flight_any;
  logic [6:0]   flight_head [L];

  always_ff @(posedge clk) begin
    if (rst | ~density) begin
      for (int n = 0; n < L; n++) begin
        flight_read[n] <= '0;
        flight_write[n] <= '0;
        flight_count[n] <= '0;
      end
    end else begin
      for (int n = 0; n < L; n++) begin
        if (lane_start[n]) begin
          flight_write[n] <= flight_write[n] + 3'd1;
        end
        if (acc_done[n]) begin
          flight_read[n] <= flight_read[n] + 3'd1;
        end
        flight_count[n] <= flight_count[n] + {3'd0, lane_start[n]} - {3'd0, acc_done[n]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      if (lane_start[n]) begin
        flight_home[n][flight_write[n]] <= lane_start_home[7*n +: 7];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < L; n++) begin
      flight_any[n] = flight_count[n] != 4'd0;
      flight_head[n] = flight_home[n][flight_read[n]];
    end
  end

  // TARGET ATOM
  // The commit works on the oldest atom held by any lane, so a lane never
  // waits with two closed sets for an atom behind another lane's open one.
  logic [6:0] lane_oldest [L];
  logic [L-1:0] lane_holds;
  logic       oldest_valid;
  logic [6:0] oldest_home;

  always_comb begin
    oldest_valid = 1'b0;
    oldest_home = 7'h7f;
    for (int n = 0; n < L; n++) begin
      lane_holds[n] = acc_valid[n] | open_valid[n] | flight_any[n];
      lane_oldest[n] = acc_valid[n] ? acc_home[7*n +: 7] : (open_valid[n] ? open_home[7*n +: 7] : flight_head[n]);
      if (lane_holds[n] & (lane_oldest[n] <= oldest_home)) begin
        oldest_home = lane_oldest[n];
        oldest_valid = 1'b1;
      end
    end
  end

  // SUM OF CLOSED SETS
  // A closed set is taken in one cycle, staged, and added in the next, so the
  // sum holds an atom one cycle after its last set is taken. Row 0 is written
  // in the cycle after the atom completes and row 1 in the cycle after that,
  // straight from the sum, which the first set of the next atom replaces only
  // at the end of that cycle.
  logic [767:0] sum_q;
  logic         sum_valid;
  logic         sum_busy;
  logic [6:0]   sum_atom;
  logic         complete;
  logic         row0_valid;
  logic         row1_valid;
  logic [6:0]   row_atom;
  logic [6:0]   target;
  logic         target_open;

  logic         target_ok;
  logic [L-1:0] match;
  logic [L-1:0] offer;
  logic [L-1:0] take;
  logic         sum_valid_next;
  logic         sum_busy_next;
  logic [L-1:0] lane_may_add;
  logic         front_may_add;
  logic         complete_next;

  assign target_ok = density & target_open;

  // One closed set is added per cycle, from the lowest lane that offers one.
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int n = 0; n < L; n++) begin
      match[n] = acc_valid[n] & (acc_home[7*n +: 7] == target);
      offer[n] = target_ok & match[n];
      take[n] = offer[n] & ~taken;
      taken = taken | offer[n];
      lane_may_add[n] = (match[n] & ~take[n]) |
                        (open_valid[n] & (open_home[7*n +: 7] == target)) |
                        (flight_any[n] & (flight_head[n] == target));
    end
  end

  assign acc_ready = take;

  assign sum_valid_next = sum_busy | (|take);
  assign front_may_add = (front_valid & (front_home == target)) | (last_valid & (last_home == target) & ~closing);
  assign complete_next = density & sum_valid_next & ~complete & ~|lane_may_add & ~front_may_add;
  assign sum_busy_next = ~rst & sum_valid_next & ~complete_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      complete <= 1'b0;
      row0_valid <= 1'b0;
      row1_valid <= 1'b0;
      target_open <= 1'b0;
    end else begin
      sum_valid <= sum_valid_next;
      complete <= complete_next;
      row0_valid <= complete;
      row1_valid <= row0_valid;
      target_open <= sum_busy_next | (density & oldest_valid & ~complete_next);
    end
  end

  // The next target is formed a cycle early, so the lane compares start from flops.
  always_ff @(posedge clk) begin
    sum_busy <= sum_busy_next;
    sum_atom <= target;
    if (~sum_busy_next) begin
      target <= oldest_home;
    end
    if (complete) begin
      row_atom <= sum_atom;
    end
  end

  // STAGED SET
  // The stage picks its lane by the match alone, which agrees with take
  // whenever a set is taken, so the wide select skips the take logic.
  logic [767:0] stage_data;
  logic [767:0] pick_data;

  always_comb begin
    logic picked;
    picked = 1'b0;
    pick_data = acc_data[767:0];
    for (int n = 0; n < L; n++) begin
      if (match[n] & ~picked) begin
        pick_data = acc_data[768*n +: 768];
      end
      picked = picked | match[n];
    end
  end

  always_ff @(posedge clk) begin
    if (|acc_valid) begin
      stage_data <= pick_data;
    end
  end

  // SUM WORDS
  // Each word has its own copy of the stage flags, so that no flag drives all
  // 768 sum flops. The keep on the process stops synthesis from merging them.
  for (genvar k = 0; k < 24; k++) begin : g_word
    logic word_valid;
    logic word_first;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        word_valid <= 1'b0;
      end else begin
        word_valid <= |take;
      end
      word_first <= ~sum_busy;
    end

    always_ff @(posedge clk) begin
      if (word_valid) begin
        sum_q[32*k +: 32] <= (word_first ? 32'd0 : sum_q[32*k +: 32]) + stage_data[32*k +: 32];
      end
    end
  end

  // WRITTEN ATOMS
  logic [127:0] written;

  always_ff @(posedge clk) begin
    if (rst | step_clear) begin
      written <= '0;
    end else if (complete) begin
      written[sum_atom] <= 1'b1;
    end
  end

  // Row 1 is still written in the first empty cycle. The per-atom unit reaches
  // the banks no sooner than four cycles later, and host reads wait for the row.
  assign empty = ~sum_valid & ~row0_valid & ~|flight_any;

  // BANK PORTS
  logic         host_pending;
  logic         host_issue;
  logic         bank_ce;
  logic         bank_we;
  logic [7:0]   bank_addr;
  logic [383:0] bank_wdata;
  logic [383:0] bank_rdata;

  assign host_issue = host_pending & ~row0_valid & ~row1_valid & ~au_req & ~fetch_req;

  always_comb begin
    bank_ce = 1'b1;
    bank_we = 1'b0;
    bank_addr = {mem_addr[11:4]};
    bank_wdata = au_wdata;
    if (row0_valid) begin
      bank_we = 1'b1;
      bank_addr = {row_atom, 1'b0};
      for (int b = 0; b < 3; b++) begin
        bank_wdata[128*b +: 128] = sum_q[32*(8*b) +: 128];
      end
    end else if (row1_valid) begin
      bank_we = 1'b1;
      bank_addr = {row_atom, 1'b1};
      for (int b = 0; b < 3; b++) begin
        bank_wdata[128*b +: 128] = sum_q[32*(8*b + 4) +: 128];
      end
    end else if (au_req) begin
      bank_we = au_we;
      bank_addr = au_addr;
    end else if (fetch_req) begin
      bank_addr = fetch_addr;
    end else begin
      bank_ce = host_issue;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk  (clk),
      .ce   (bank_ce),
      .we   (bank_we),
      .addr (bank_addr),
      .wdata(bank_wdata[128*b +: 128]),
      .rdata(bank_rdata[128*b +: 128])
    );
  end

  // READ RETURN
  logic [1:0] host_return;
  logic [1:0] mask_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending <= 1'b0;
      host_return <= '0;
      mem_ack <= 1'b0;
    end else begin
      if (mem_req) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_return <= {host_return[0], host_issue};
      mem_ack <= host_return[1];
    end
  end

  // The host word is picked by a balanced AND-OR of a one-hot decode, since
  // mem_addr arrives late from the tile control.
  logic [11:0] word_pick;
  logic [31:0] word_term [12];
  logic [31:0] host_word;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      for (int w = 0; w < 4; w++) begin
        word_pick[4*b + w] = (mem_addr[13:12] == b[1:0]) & (mem_addr[3:2] == w[1:0]);
        word_term[4*b + w] = bank_rdata[128*b + 32*w +: 32] & {32{word_pick[4*b + w]}};
      end
    end
    host_word = ((word_term[0] | word_term[1]) | (word_term[2] | word_term[3])) |
                ((word_term[4] | word_term[5]) | (word_term[6] | word_term[7])) |
                ((word_term[8] | word_term[9]) | (word_term[10] | word_term[11]));
  end

  always_ff @(posedge clk) begin
    mask_return <= {mask_return[0], written[au_addr[7:1]]};
    if (host_return[1] & (mem_addr[13:12] != 2'd3)) begin
      mem_rdata <= host_word;
    end
  end

  assign au_rdata = mask_return[1] ? bank_rdata : '0;
  assign fetch_data = bank_rdata;

endmodule
