// Force records: read, add and write-back of lane forces, then the drain.
module force_bank #(
  parameter int L = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             step_clear,
  input  logic             drain_start,
  output logic             idle,

  // lanes
  input  logic [L-1:0]     frc_valid,
  input  logic [8*L-1:0]   frc_nbr,
  input  logic [120*L-1:0] frc_data,
  input  logic [L-1:0]     home_valid,
  input  logic [7*L-1:0]   home_idx,
  input  logic [120*L-1:0] home_data,

  // drain, into the east stage, with the stage's registered valid and ready
  output logic             out_valid,
  output logic [127:0]     out_data,
  input  logic             east_valid,
  input  logic             east_ready,

  // probes
  output logic             pair_wr,
  output logic [1:0]       pair_wr_lane
);

  localparam int SOURCES = 2 * L;

  // One bit of the record bitmap, picked by a row and a column one-hot, so
  // that no atom bit selects 128 places.
  function automatic logic record_bit(input logic [255:0] bits, input logic [7:0] atom);
    logic [15:0] row;
    logic [15:0] column;
    logic [15:0] row_hit;
    for (int k = 0; k < 16; k++) begin
      row[k] = atom[7:4] == 4'(k);
      column[k] = atom[3:0] == 4'(k);
    end
    for (int r = 0; r < 16; r++) begin
      row_hit[r] = row[r] & |(bits[16 * r +: 16] & column);
    end
    return |row_hit;
  endfunction

  // SOURCES
  // Source 2n is lane n's pair force on j, source 2n+1 its home sum. Pair
  // forces never wait: each lane gives one only in its own slot of the frame,
  // so no two meet, and they go ahead of the home sums, which take turns in
  // the free cycles. Each source has one holding register, since a lane gives
  // at most one update of each kind per four cycles. The home sums of a flush
  // come only when the bank is idle.
  logic [SOURCES-1:0] in_valid;
  logic [7:0]   in_atom [SOURCES];
  logic [119:0] in_data [SOURCES];
  logic [SOURCES-1:0] held_valid;
  logic [7:0]   held_atom [SOURCES];
  logic [119:0] held_data [SOURCES];
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [$clog2(SOURCES)-1:0] last_grant;

  always_comb begin
    for (int n = 0; n < L; n++) begin
      in_valid[2*n] = frc_valid[n];
      in_atom[2*n] = frc_nbr[8*n +: 8];
      in_data[2*n] = frc_data[120*n +: 120];
      in_valid[2*n + 1] = home_valid[n];
      in_atom[2*n + 1] = {1'b0, home_idx[7*n +: 7]};
      in_data[2*n + 1] = home_data[120*n +: 120];
    end
    request = held_valid | in_valid;
  end

  // Pair forces first, then home sums round-robin from the one after the last.
  always_comb begin
    int unsigned index;
    logic found;
    grant = '0;
    found = 1'b0;
    for (int n = 0; n < L; n++) begin
      if (!found && request[2*n]) begin
        grant[2*n] = 1'b1;
        found = 1'b1;
      end
    end
    for (int k = 1; k <= SOURCES; k++) begin
      index = (int'(last_grant) + k) % SOURCES;
      if (!found && (index % 2 == 1) && request[index]) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
      last_grant <= '0;
    end else begin
      for (int s = 1; s < SOURCES; s += 2) begin
        if (grant[s]) begin
          last_grant <= s[$clog2(SOURCES)-1:0];
        end
      end
      held_valid <= (held_valid & ~grant) | (in_valid & ~(grant & ~held_valid));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (in_valid[s] & (grant[s] | ~held_valid[s])) begin
        held_atom[s] <= in_atom[s];
        held_data[s] <= in_data[s];
      end
    end
  end

  // S0 SELECT AND READ
  logic         s0_valid;
  logic [7:0]   s0_atom;
  logic [119:0] s0_data;
  logic         s0_pair;
  logic [1:0]   s0_lane;

  always_comb begin
    s0_valid = |grant;
    s0_atom = '0;
    s0_data = '0;
    s0_pair = 1'b0;
    s0_lane = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        s0_atom = held_valid[s] ? held_atom[s] : in_atom[s];
        s0_data = held_valid[s] ? held_data[s] : in_data[s];
        s0_pair = (s % 2) == 0;
        s0_lane = 2'(s / 2);
      end
    end
  end

  // S1 MACRO READ, ADDRESS COMPARE
  logic         s1_valid;
  logic [7:0]   s1_atom;
  logic [119:0] s1_data;
  logic         s1_pair;
  logic [1:0]   s1_lane;

  // S2 ADD AND WRITE
  logic         s2_valid;
  logic [7:0]   s2_atom;
  logic [119:0] s2_data;
  logic         s2_pair;
  logic [1:0]   s2_lane;
  logic [3:0]   base_pick [2];  // s3 sum, s4 sum, macros 0 and 1, macros 2 and 3

  // S3 AND S4 FORWARDING
  logic         s3_valid;
  logic [7:0]   s3_atom;
  logic [119:0] s3_sum;
  logic [119:0] s4_sum;

  logic [255:0] recorded;
  logic         forward_s3;
  logic         forward_s4;
  logic         read_kept;
  logic [3:0]   base_next;
  logic [119:0] s2_base;
  logic [119:0] s2_sum;
  logic [119:0] read_record;
  logic         read_enable;
  logic [7:0]   read_atom;
  logic         read_half_d1;
  logic         read_half_d2;
  logic [63:0]  rdata [4];
  logic [119:0] read_low;
  logic [119:0] read_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // The sum is written in the cycle it is formed. A read misses the writes of
  // the two updates issued just before it, so their sums are forwarded.
  // The base of the sum is chosen in S1 as a one-hot select, so that S2 has
  // only an AND-OR in front of the adders.
  assign forward_s3 = s2_valid & (s2_atom == s1_atom);
  assign forward_s4 = s3_valid & (s3_atom == s1_atom);
  assign read_kept = ~forward_s3 & ~forward_s4 & record_bit(recorded, s1_atom);
  assign base_next = {read_kept & read_half_d1, read_kept & ~read_half_d1, ~forward_s3 & forward_s4, forward_s3};

  always_ff @(posedge clk) begin
    s1_atom <= s0_atom;
    s1_data <= s0_data;
    s1_pair <= s0_pair;
    s1_lane <= s0_lane;
    s2_atom <= s1_atom;
    s2_data <= s1_data;
    s2_pair <= s1_pair;
    s2_lane <= s1_lane;
    s3_atom <= s2_atom;
    s3_sum <= s2_sum;
    s4_sum <= s3_sum;
  end

  // Two copies of the select, one for bits 59:0 and one for bits 119:60, so
  // that none drives all 120 bits. The second loads only with an update, so
  // that synthesis does not merge them; the base is used only with one.
  always_ff @(posedge clk) begin
    base_pick[0] <= base_next;
    if (s1_valid) begin
      base_pick[1] <= base_next;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      s2_base[60*h +: 60] = (s3_sum[60*h +: 60] & {60{base_pick[h][0]}}) |
                            (s4_sum[60*h +: 60] & {60{base_pick[h][1]}}) |
                            (read_low[60*h +: 60] & {60{base_pick[h][2]}}) |
                            (read_high[60*h +: 60] & {60{base_pick[h][3]}});
    end
    for (int c = 0; c < 3; c++) begin
      s2_sum[40*c +: 40] = s2_base[40*c +: 40] + s2_data[40*c +: 40];
    end
  end

  assign pair_wr = s2_valid & s2_pair;
  assign pair_wr_lane = s2_lane;

  // DRAIN
  // Reads go out only against free places in the east stage, so read data
  // never has to stall. The drain then moves two beats every four cycles.
  // The beats in the stage are counted from its valid and ready registers
  // instead of from force_ready, which arrives late at the east edge. A full
  // stage has its ready low. So does an empty stage in the first cycle after
  // a reset, when no drain runs.
  logic       draining;
  logic [8:0] drain_atom;
  logic [2:0] outstanding;
  logic       drain_issue;
  logic [1:0] drain_return;
  logic [7:0] drain_atom_d1;
  logic [7:0] drain_atom_d2;
  logic       drain_kept_d1;
  logic       drain_kept_d2;

  assign outstanding = {2'd0, east_valid} + {2'd0, ~east_ready} + {2'd0, drain_return[0]} + {2'd0, drain_return[1]};
  assign drain_issue = draining & (outstanding < 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      drain_atom <= '0;
      drain_return <= '0;
    end else begin
      if (drain_start) begin
        draining <= 1'b1;
        drain_atom <= '0;
      end else if (drain_issue) begin
        drain_atom <= drain_atom + 9'd1;
        if (drain_atom == 9'd255) begin
          draining <= 1'b0;
        end
      end
      drain_return <= {drain_return[0], drain_issue};
    end
  end

  always_ff @(posedge clk) begin
    drain_atom_d1 <= drain_atom[7:0];
    drain_atom_d2 <= drain_atom_d1;
    drain_kept_d1 <= record_bit(recorded, drain_atom[7:0]);
    drain_kept_d2 <= drain_kept_d1;
  end

  assign out_valid = drain_return[1];
  assign out_data = {drain_kept_d2 ? read_record : 120'd0, drain_atom_d2};

  // RECORD VALID BITS
  // A drained record's bit is cleared in the cycle after its read, from the
  // delayed atom, so that drain_issue does not drive all 256 bits. No update
  // runs during the drain. Set and clear are decoded by row and column.
  logic [15:0] set_row;
  logic [15:0] set_column;
  logic [15:0] clear_row;
  logic [15:0] clear_column;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      set_row[k] = s2_valid & (s2_atom[7:4] == 4'(k));
      set_column[k] = s2_atom[3:0] == 4'(k);
      clear_row[k] = drain_return[0] & (drain_atom_d1[7:4] == 4'(k));
      clear_column[k] = drain_atom_d1[3:0] == 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        if (rst | step_clear) begin
          recorded[16 * r + c] <= 1'b0;
        end else if (clear_row[r] & clear_column[c]) begin
          recorded[16 * r + c] <= 1'b0;
        end else if (set_row[r] & set_column[c]) begin
          recorded[16 * r + c] <= 1'b1;
        end
      end
    end
  end

  assign idle = ~|held_valid & ~|in_valid & ~s1_valid & ~s2_valid & ~draining;

  // MACROS
  // Word 0 of atom a sits in macro {a[7], 0}, word 1 in {a[7], 1}.
  // The read address follows draining rather than drain_issue, so that the
  // east stage's registers reach only the read enables. No update runs
  // during the drain.
  assign read_enable = s0_valid | drain_issue;
  assign read_atom = draining ? drain_atom[7:0] : s0_atom;

  always_ff @(posedge clk) begin
    read_half_d1 <= read_atom[7];
    read_half_d2 <= read_half_d1;
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic HALF = 1'(m / 2);
    localparam int WORD = m % 2;
    sram_rf_128x64 u_macro (
      .clk  (clk),
      .ren  (read_enable & (read_atom[7] == HALF)),
      .raddr(read_atom[6:0]),
      .rdata(rdata[m]),
      .wen  (s2_valid & (s2_atom[7] == HALF)),
      .waddr(s2_atom[6:0]),
      .wdata(WORD == 0 ? s2_sum[63:0] : {8'd0, s2_sum[119:64]}),
      .wmask(WORD == 0 ? {64{1'b1}} : {8'd0, {56{1'b1}}})
    );
  end

  assign read_low = {rdata[1][55:0], rdata[0]};
  assign read_high = {rdata[3][55:0], rdata[2]};
  assign read_record = read_half_d2 ? read_high : read_low;

endmodule
