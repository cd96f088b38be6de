// Screening factor of each pair from its triplets, one triplet per cycle.
module screen_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] cmin,
  input  logic [11:0] crange,
  input  logic        pair_load,
  input  logic [71:0] pair_d,
  input  logic        pair_none,
  input  logic [1:0]  pair_lane,
  input  logic        trip_valid,
  input  logic [15:0] trip_rik2,
  input  logic [15:0] trip_rjk2,
  input  logic        trip_last,
  output logic        factor_valid,
  output logic [23:0] factor,
  output logic [1:0]  factor_lane
);

  import meam_tables_pkg::*;

  typedef struct packed {
    logic       first;                // opens its pair
    logic       last;                 // closes its pair
    logic       none;                 // stands for a pair without third atoms
    logic [1:0] lane;
  } entry_t;

  // TABLES
  logic [11:0] log_base [32];
  logic [7:0]  log_step [32];
  logic [16:0] screen_base [64];
  logic [11:0] screen_step [64];
  logic [23:0] power_base [32];
  logic [17:0] power_step [32];

  for (genvar k = 0; k < 32; k++) begin : g_log_table
    assign log_base[k] = 12'(lv_entry(k));
    assign log_step[k] = 8'(lv_entry(k + 1) - lv_entry(k));
    assign power_base[k] = 24'(ev_entry(k));
    assign power_step[k] = 18'(ev_entry(k) - ev_entry(k + 1));
  end

  for (genvar k = 0; k < 64; k++) begin : g_screen_table
    assign screen_base[k] = 17'(gv_entry(k));
    assign screen_step[k] = 12'(gv_entry(k + 1) - gv_entry(k));
  end

  // PAIR FRONT END
  // The pair registers feed the triplet stages directly. A value that is k
  // register levels after pair_load serves stage k - 1, so it changes exactly
  // after the previous pair's last triplet, which may share the load cycle,
  // has left that stage.
  logic               p1_load;
  logic               p2_load;
  logic               p3_load;
  logic [2:0][15:0]   p1_scaled;
  logic [2:0]         p1_negative;       // copy of each axis's sign bit for half of its square
  logic [31:0]        p2_r2n_sum;
  logic [31:0]        p2_r2n_carry;
  logic [17:0]        p3_r_rounded;
  logic [17:16]       p3_r_over;         // copy of bits 17:16 for bits 15:8 of R
  logic [34:0]        p4_r2_sum;
  logic [34:0]        p4_r2_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_load <= 1'b0;
      p2_load <= 1'b0;
      p3_load <= 1'b0;
    end else begin
      p1_load <= pair_load;
      p2_load <= p1_load;
      p3_load <= p2_load;
    end
  end

  logic [5:0][31:0] square_rows;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic signed [23:0] displacement;
    logic signed [24:0] biased;
    logic signed [20:0] rounded;
    logic signed [15:0] clamped;

    // Q8.16 to Q1.15 in units of 8 angstroms
    assign displacement = pair_d[24*axis +: 24];
    assign biased = 25'(displacement) + 25'sd7 + 25'(pair_d[24*axis + 4]);
    assign rounded = biased[24:4];

    always_comb begin
      if (rounded > 21'sd32767) begin
        clamped = 16'sd32767;
      end else if (rounded < -21'sd32767) begin
        clamped = -16'sd32767;
      end else begin
        clamped = rounded[15:0];
      end
    end

    // Loaded in every cycle: only the square reads it, and p2 takes the
    // square under p1_load, when this register holds the pair just loaded.
    // So the late pair_load does not reach these 48 registers.
    always_ff @(posedge clk) begin
      p1_scaled[axis] <= clamped;
    end

    // The sign bit drives the folding of every magnitude bit and the 2v + 1
    // row: 17 to 19 sinks after routing in run meam_tile13, against 16. The
    // upper half of the fold and the row take this copy instead.
    (* keep *) always_ff @(posedge clk) begin
      p1_negative[axis] <= clamped[15];
    end

    screen_square #(.BITS(16), .WIDTH(32)) u_square (
      .value (p1_scaled[axis]),
      .negative_copy (p1_negative[axis]),
      .sum   (square_rows[2*axis]),
      .carry (square_rows[2*axis + 1])
    );
  end

  logic [31:0] r2n_sum;
  logic [31:0] r2n_carry;

  lane_compress #(.ROWS(6), .WIDTH(32)) u_r2n (
    .rows  (square_rows),
    .sum   (r2n_sum),
    .carry (r2n_carry)
  );

  always_ff @(posedge clk) begin
    if (p1_load) begin
      p2_r2n_sum <= r2n_sum;
      p2_r2n_carry <= r2n_carry;
    end
  end

  // R = min(RNE(r2n, 14), 65535)
  // The sum takes 8192 in, so it rounds half up. On a tie, found from the low
  // bits alone, rounding to even only clears bit 14.
  logic [2:0][31:0] half_rows;
  logic [31:0]      half_sum;
  logic [31:0]      half_carry;
  logic [31:0]      r2n_half_up;
  logic [13:0]      r2n_low;
  logic             r2n_tie;
  logic [17:0]      r_rounded;

  assign half_rows[0] = p2_r2n_sum;
  assign half_rows[1] = p2_r2n_carry;
  assign half_rows[2] = 32'd8192;

  lane_compress #(.ROWS(3), .WIDTH(32)) u_half (
    .rows  (half_rows),
    .sum   (half_sum),
    .carry (half_carry)
  );

  assign r2n_half_up = half_sum + half_carry;
  assign r2n_low = p2_r2n_sum[13:0] + p2_r2n_carry[13:0];
  assign r2n_tie = (r2n_low == 14'd8192);
  assign r_rounded = {r2n_half_up[31:15], r2n_half_up[14] & ~r2n_tie};

  logic [34:0] r2_sum;
  logic [34:0] r2_carry;

  // R saturates where it is used, which keeps the rounding stage short.
  logic [15:0] r;

  assign r[7:0] = (p3_r_rounded[17:16] != 2'b0) ? 8'hFF : p3_r_rounded[7:0];
  assign r[15:8] = (p3_r_over != 2'b0) ? 8'hFF : p3_r_rounded[15:8];

  screen_square #(.BITS(17), .WIDTH(35)) u_r2 (
    .value ({1'b0, r}),
    .negative_copy (1'b0),
    .sum   (r2_sum),
    .carry (r2_carry)
  );

  (* keep *) always_ff @(posedge clk) begin
    if (p2_load) begin
      p3_r_rounded <= r_rounded;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (p2_load) begin
      p3_r_over <= r_rounded[17:16];
    end
  end

  always_ff @(posedge clk) begin
    if (p3_load) begin
      p4_r2_sum <= r2_sum;
      p4_r2_carry <= r2_carry;
    end
  end

  // PAIR IN SCREENING
  logic       pair_first;
  logic [1:0] pair_lane_held;
  logic       none_entry;
  logic       entry_valid;

  assign none_entry = pair_load & pair_none;
  assign entry_valid = trip_valid | none_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_first <= 1'b0;
    end else if (pair_load) begin
      pair_first <= 1'b1;
    end else if (trip_valid) begin
      pair_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_load) begin
      pair_lane_held <= pair_lane;
    end
  end

  // STAGE 0: TRIPLET REGISTER
  // A pair without third atoms enters as one entry that adds nothing, so its
  // factor comes out as 1.0 at the same depth as any other.
  logic               s0_valid;
  entry_t             s0_entry;
  logic signed [16:0] s0_diff;           // A - B
  logic [16:0]        s0_total;          // A + B

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= entry_valid;
    end
  end

  // The entry and the triplet's sums are loaded in every cycle, so the late
  // triplet valid from the port's tag compare reaches only s0_valid. Stage 1
  // reads them under s0_valid.
  always_ff @(posedge clk) begin
    s0_entry.first <= pair_first | none_entry;
    s0_entry.last <= trip_last | none_entry;
    s0_entry.none <= none_entry;
    s0_entry.lane <= none_entry ? pair_lane : pair_lane_held;
    s0_diff <= $signed({1'b0, trip_rik2}) - $signed({1'b0, trip_rjk2});
    s0_total <= {1'b0, trip_rik2} + {1'b0, trip_rjk2};
  end

  // STAGE 1: E = (A - B)^2
  logic [31:0] e_sum;
  logic [31:0] e_carry;

  screen_square #(.BITS(17), .WIDTH(32)) u_e (
    .value (s0_diff),
    .negative_copy (s0_diff[16]),
    .sum   (e_sum),
    .carry (e_carry)
  );

  logic        s1_valid;
  entry_t      s1_entry;
  logic [31:0] s1_e;
  logic [16:0] s1_total;
  logic [16:0] s1_total_middle;         // copy for partial-product bits 11:6
  logic [16:0] s1_total_high;           // copy for partial-product bits 17:12

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_entry <= s0_entry;
      s1_e <= e_sum + e_carry;
    end
  end

  // Each third of a partial product takes its digit selects from its own copy
  // of the multiplier.
  (* keep *) always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_total <= s0_total;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_total_middle <= s0_total;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_total_high <= s0_total;
    end
  end

  // STAGE 2: R(A + B)
  logic [33:0] rs_sum;
  logic [33:0] rs_carry;

  lane_booth #(.MCAND(17), .BOOTH(18), .WIDTH(34), .SELECT_COPIES(3)) u_rs (
    .alternate  (1'b0),
    .mcand      ({1'b0, r}),
    .multiplier ({1'b0, s1_total_high, 1'b0, s1_total_middle, 1'b0, s1_total}),
    .sum        (rs_sum),
    .carry      (rs_carry)
  );

  logic        s2_valid;
  entry_t      s2_entry;
  logic [31:0] s2_e;
  logic [33:0] s2_rs_sum;
  logic [33:0] s2_rs_carry;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_entry <= s1_entry;
      s2_e <= s1_e;
      s2_rs_sum <= rs_sum;
      s2_rs_carry <= rs_carry;
    end
  end

  // STAGE 3: D = R^2 - E AND N = 2R(A + B) - E - R^2
  logic [3:0][32:0] d_rows;
  logic [32:0]      d_sum;
  logic [32:0]      d_carry;
  logic [5:0][34:0] n_rows;
  logic [34:0]      n_sum;
  logic [34:0]      n_carry;

  assign d_rows[0] = p4_r2_sum[32:0];
  assign d_rows[1] = p4_r2_carry[32:0];
  assign d_rows[2] = ~{1'b0, s2_e};
  assign d_rows[3] = 33'd1;

  assign n_rows[0] = {s2_rs_sum, 1'b0};
  assign n_rows[1] = {s2_rs_carry, 1'b0};
  assign n_rows[2] = ~{3'b0, s2_e};
  assign n_rows[3] = ~p4_r2_sum;
  assign n_rows[4] = ~p4_r2_carry;
  assign n_rows[5] = 35'd3;

  lane_compress #(.ROWS(4), .WIDTH(33)) u_d (
    .rows  (d_rows),
    .sum   (d_sum),
    .carry (d_carry)
  );

  lane_compress #(.ROWS(6), .WIDTH(35)) u_n (
    .rows  (n_rows),
    .sum   (n_sum),
    .carry (n_carry)
  );

  logic        s3_valid;
  entry_t      s3_entry;
  logic [32:0] s3_d;
  logic [34:0] s3_n_sum;
  logic [34:0] s3_n_carry;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_entry <= s2_entry;
      s3_d <= d_sum + d_carry;
      s3_n_sum <= n_sum;
      s3_n_carry <= n_carry;
    end
  end

  // STAGE 4: CMIN D AND CRANGE D
  logic [46:0] cmin_sum;
  logic [46:0] cmin_carry;
  logic [46:0] crange_sum;
  logic [46:0] crange_carry;

  lane_booth #(.MCAND(33), .BOOTH(14), .WIDTH(47)) u_cmin (
    .alternate  (1'b0),
    .mcand      (s3_d),
    .multiplier ({2'b0, cmin}),
    .sum        (cmin_sum),
    .carry      (cmin_carry)
  );

  lane_booth #(.MCAND(33), .BOOTH(14), .WIDTH(47)) u_crange (
    .alternate  (1'b0),
    .mcand      (s3_d),
    .multiplier ({2'b0, crange}),
    .sum        (crange_sum),
    .carry      (crange_carry)
  );

  logic        s4_valid;
  entry_t      s4_entry;
  logic        s4_outside;              // D <= 0
  logic [34:0] s4_n;
  logic [46:0] s4_cmin_sum;
  logic [46:0] s4_cmin_carry;
  logic [46:0] s4_crange_sum;
  logic [46:0] s4_crange_carry;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_entry <= s3_entry;
      s4_outside <= s3_d[32] | (s3_d == 33'b0);
      s4_n <= s3_n_sum + s3_n_carry;
      s4_cmin_sum <= cmin_sum;
      s4_cmin_carry <= cmin_carry;
      s4_crange_sum <= crange_sum;
      s4_crange_carry <= crange_carry;
    end
  end

  // STAGE 5: P = 256 N - CMIN D AND Q = CRANGE D
  logic [3:0][46:0] p_rows;
  logic [46:0]      p_sum;
  logic [46:0]      p_carry;
  logic [46:0]      p_full;
  logic [46:0]      q_full;

  assign p_rows[0] = {{4{s4_n[34]}}, s4_n, 8'b0};
  assign p_rows[1] = ~s4_cmin_sum;
  assign p_rows[2] = ~s4_cmin_carry;
  assign p_rows[3] = 47'd2;

  lane_compress #(.ROWS(4), .WIDTH(47)) u_p (
    .rows  (p_rows),
    .sum   (p_sum),
    .carry (p_carry)
  );

  assign p_full = p_sum + p_carry;
  assign q_full = s4_crange_sum + s4_crange_carry;

  logic        s5_valid;
  entry_t      s5_entry;
  logic        s5_outside;
  logic [45:0] s5_p;
  logic [43:0] s5_q;

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_entry <= s4_entry;
      s5_outside <= s4_outside;
      s5_p <= p_full[45:0];
      s5_q <= q_full[43:0];
    end
  end

  // STAGE 6: CLASSIFY AND NORMALIZE
  // Only P > 0 is compared with Q, and then P <= 256 N < 2^42 and Q < 2^44.
  logic        screened;
  logic        below;                   // P < Q
  logic [5:0]  p_position;
  logic [4:0]  p_index;
  logic [9:0]  p_fraction;
  logic [5:0]  q_position;
  logic [4:0]  q_index;
  logic [9:0]  q_fraction;

  assign screened = s5_p[45] | (s5_p == 46'b0);
  assign below = (s5_p[43:0] < s5_q);

  screen_normalize u_p_normalize (
    .value    (s5_p[43:0]),
    .position (p_position),
    .index    (p_index),
    .fraction (p_fraction)
  );

  screen_normalize u_q_normalize (
    .value    (s5_q),
    .position (q_position),
    .index    (q_index),
    .fraction (q_fraction)
  );

  logic       s6_valid;
  entry_t     s6_entry;
  logic       s6_zero;
  logic       s6_log;
  logic [5:0] s6_p_position;
  logic [4:0] s6_p_index;
  logic [1:0] s6_p_base_index;           // copy of bits 1:0 for base bits 11:6
  logic [1:0] s6_p_step_index;           // copy of bits 1:0 for step bits 3:0
  logic [1:0] s6_p_step_index_high;      // copy of bits 1:0 for step bits 7:4
  logic [9:0] s6_p_fraction;
  logic [5:0] s6_q_position;
  logic [4:0] s6_q_index;
  logic [1:0] s6_q_base_index;
  logic [1:0] s6_q_step_index;
  logic [1:0] s6_q_step_index_high;
  logic [9:0] s6_q_fraction;

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_entry <= s5_entry;
      s6_zero <= ~s5_entry.none & ~s5_outside & screened;
      s6_log <= ~s5_entry.none & ~s5_outside & ~screened & below;
      s6_p_position <= p_position;
      s6_p_fraction <= p_fraction;
      s6_q_position <= q_position;
      s6_q_fraction <= q_fraction;
    end
  end

  // The low index bits select in every bit of both tables of a logarithm, so
  // each half of each table takes its own copy of them.
  (* keep *) always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_p_index <= p_index;
      s6_q_index <= q_index;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_p_step_index <= p_index[1:0];
      s6_q_step_index <= q_index[1:0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_p_step_index_high <= p_index[1:0];
      s6_q_step_index_high <= q_index[1:0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_p_base_index <= p_index[1:0];
      s6_q_base_index <= q_index[1:0];
    end
  end

  // STAGE 7: LOG TABLE AND SLOPES
  logic [7:0]  p_step;
  logic [7:0]  q_step;
  logic [11:0] p_base;
  logic [11:0] q_base;

  assign p_step[3:0] = log_step[{s6_p_index[4:2], s6_p_step_index}][3:0];
  assign p_step[7:4] = log_step[{s6_p_index[4:2], s6_p_step_index_high}][7:4];
  assign q_step[3:0] = log_step[{s6_q_index[4:2], s6_q_step_index}][3:0];
  assign q_step[7:4] = log_step[{s6_q_index[4:2], s6_q_step_index_high}][7:4];
  assign p_base[5:0] = log_base[s6_p_index][5:0];
  assign p_base[11:6] = log_base[{s6_p_index[4:2], s6_p_base_index}][11:6];
  assign q_base[5:0] = log_base[s6_q_index][5:0];
  assign q_base[11:6] = log_base[{s6_q_index[4:2], s6_q_base_index}][11:6];

  logic [17:0] p_slope_sum;
  logic [17:0] p_slope_carry;
  logic [17:0] q_slope_sum;
  logic [17:0] q_slope_carry;

  lane_booth #(.MCAND(9), .BOOTH(12), .WIDTH(18)) u_p_slope (
    .alternate  (1'b0),
    .mcand      ({1'b0, p_step}),
    .multiplier ({2'b0, s6_p_fraction}),
    .sum        (p_slope_sum),
    .carry      (p_slope_carry)
  );

  lane_booth #(.MCAND(9), .BOOTH(12), .WIDTH(18)) u_q_slope (
    .alternate  (1'b0),
    .mcand      ({1'b0, q_step}),
    .multiplier ({2'b0, s6_q_fraction}),
    .sum        (q_slope_sum),
    .carry      (q_slope_carry)
  );

  logic        s7_valid;
  entry_t      s7_entry;
  logic        s7_zero;
  logic        s7_log;
  logic [5:0]  s7_p_position;
  logic [11:0] s7_p_log;
  logic [17:0] s7_p_slope_sum;
  logic [17:0] s7_p_slope_carry;
  logic [5:0]  s7_q_position;
  logic [11:0] s7_q_log;
  logic [17:0] s7_q_slope_sum;
  logic [17:0] s7_q_slope_carry;

  // The table outputs go straight into their own registers. Yosys 0.69 lost
  // the driver of a table output that was merged with other bits into one
  // enabled register.
  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_entry <= s6_entry;
      s7_zero <= s6_zero;
      s7_log <= s6_log;
      s7_p_position <= s6_p_position;
      s7_p_log <= p_base;
      s7_p_slope_sum <= p_slope_sum;
      s7_p_slope_carry <= p_slope_carry;
      s7_q_position <= s6_q_position;
      s7_q_log <= q_base;
      s7_q_slope_sum <= q_slope_sum;
      s7_q_slope_carry <= q_slope_carry;
    end
  end

  // STAGE 8: LOG2(P) AND LOG2(Q)
  logic [17:0] p_slope;
  logic [17:0] q_slope;
  logic        p_up;
  logic        q_up;

  assign p_slope = s7_p_slope_sum + s7_p_slope_carry;
  assign q_slope = s7_q_slope_sum + s7_q_slope_carry;
  assign p_up = (p_slope[9:0] > 10'd512) | ((p_slope[9:0] == 10'd512) & p_slope[10]);
  assign q_up = (q_slope[9:0] > 10'd512) | ((q_slope[9:0] == 10'd512) & q_slope[10]);

  logic        s8_valid;
  entry_t      s8_entry;
  logic        s8_zero;
  logic        s8_log;
  logic [17:0] s8_p_log2;
  logic [17:0] s8_q_log2;

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      s8_entry <= s7_entry;
      s8_zero <= s7_zero;
      s8_log <= s7_log;
      s8_p_log2 <= {s7_p_position, s7_p_log} + {10'b0, p_slope[17:10]} + {17'b0, p_up};
      s8_q_log2 <= {s7_q_position, s7_q_log} + {10'b0, q_slope[17:10]} + {17'b0, q_up};
    end
  end

  // STAGE 9: U AND LOG2 FC TABLE
  logic [18:0] u_full;
  logic        u_large;
  logic [15:0] u;
  logic        g_log;

  assign u_full = {1'b0, s8_q_log2} - {1'b0, s8_p_log2};
  assign u_large = ~u_full[18] & (u_full[17:16] != 2'b0);
  assign u = u_full[18] ? 16'b0 : u_full[15:0];
  assign g_log = s8_log & ~u_large;

  logic        s9_valid;
  entry_t      s9_entry;
  logic        s9_zero;
  logic        s9_log;
  logic [5:0]  s9_g_index;
  logic [5:0]  s9_g_index_lower;        // copy for base bits 3:2
  logic [5:0]  s9_g_index_middle;       // copy for base bits 9:4
  logic [5:0]  s9_g_index_high;         // copy for base bits 16:10
  logic [11:0] s9_g_step;
  logic [9:0]  s9_g_fraction;
  logic [9:0]  s9_g_fraction_middle;    // copy for partial-product bits 9:5
  logic [9:0]  s9_g_fraction_high;      // copy for partial-product bits 13:10

  always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_entry <= s8_entry;
      s9_zero <= s8_zero | (s8_log & u_large);
      s9_log <= g_log;
      s9_g_step <= g_log ? screen_step[u[15:10]] : 12'b0;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_g_fraction <= u[9:0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_g_fraction_middle <= u[9:0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_g_fraction_high <= u[9:0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_g_index <= u[15:10];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_g_index_lower <= u[15:10];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_g_index_middle <= u[15:10];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s8_valid) begin
      s9_g_index_high <= u[15:10];
    end
  end

  // STAGE 10: G = BASE + RNE(STEP FRACTION, 10)
  // g leaves in two rows and a rounding bit for the carry of the next adder.
  // The bits of the product below 1024 only decide that bit and a carry.
  logic [30:0]      g_slope_sum;
  logic [30:0]      g_slope_carry;
  logic [10:0]      g_low;
  logic             g_odd;
  logic             g_up;
  logic [3:0][20:0] g_rows;
  logic [20:0]      g_sum;
  logic [20:0]      g_carry;

  // The rows stay 31 bits wide, so that their upper parts are exact modulo
  // the 21-bit sum.
  lane_booth #(.MCAND(13), .BOOTH(12), .WIDTH(31), .SELECT_COPIES(3)) u_g_slope (
    .alternate  (1'b0),
    .mcand      ({1'b0, s9_g_step}),
    .multiplier ({2'b0, s9_g_fraction_high, 2'b0, s9_g_fraction_middle, 2'b0, s9_g_fraction}),
    .sum        (g_slope_sum),
    .carry      (g_slope_carry)
  );

  assign g_low = {1'b0, g_slope_sum[9:0]} + {1'b0, g_slope_carry[9:0]};
  assign g_odd = g_slope_sum[10] ^ g_slope_carry[10] ^ g_low[10];
  assign g_up = (g_low[9:0] > 10'd512) | ((g_low[9:0] == 10'd512) & g_odd);

  assign g_rows[0] = g_slope_sum[30:10];
  assign g_rows[1] = g_slope_carry[30:10];
  // Each part of the base is read with its own copy of the index. The low
  // bits of the table take more logic, so the parts grow toward the top.
  logic [16:0] base;

  assign base[1:0] = screen_base[s9_g_index][1:0];
  assign base[3:2] = screen_base[s9_g_index_lower][3:2];
  assign base[9:4] = screen_base[s9_g_index_middle][9:4];
  assign base[16:10] = screen_base[s9_g_index_high][16:10];
  assign g_rows[2] = {4'b0, s9_log ? base : 17'b0};
  assign g_rows[3] = {20'b0, g_low[10]};

  lane_compress #(.ROWS(4), .WIDTH(21)) u_g (
    .rows  (g_rows),
    .sum   (g_sum),
    .carry (g_carry)
  );

  logic        s10_valid;
  entry_t      s10_entry;
  logic        s10_zero;
  logic        s10_first_high;          // copy of the first flag for sum bits 19:10
  logic [20:0] s10_g_sum;
  logic [20:0] s10_g_carry;
  logic        s10_g_up;

  (* keep *) always_ff @(posedge clk) begin
    if (s9_valid) begin
      s10_entry <= s9_entry;
      s10_zero <= s9_zero;
      s10_g_sum <= g_sum;
      s10_g_carry <= g_carry;
      s10_g_up <= g_up;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s9_valid) begin
      s10_first_high <= s9_entry.first;
    end
  end

  // STAGE 11: EXACT SUM
  // The sum does not saturate in the loop. A carry out of bit 19 is kept as
  // a flag instead, which gives the same factor of 0 as the saturated sum.
  logic        s11_valid;
  entry_t      s11_entry;
  logic [19:0] s11_sum;
  logic [3:0]  s11_shift;               // copy of sum bits 16:14 and 12 for bits 18:7 of 2^(n + 6)
  logic [3:0]  s11_shift_high;          // the same for bits 30:19
  logic        s11_overflow;
  logic        s11_zero;

  logic [19:0]      sum_before;
  logic [2:0][20:0] sum_rows;
  logic [20:0]      sum_row_sum;
  logic [20:0]      sum_row_carry;
  logic [20:0]      sum_after;

  assign sum_before[9:0] = s10_entry.first ? 10'b0 : s11_sum[9:0];
  assign sum_before[19:10] = s10_first_high ? 10'b0 : s11_sum[19:10];

  assign sum_rows[0] = {1'b0, sum_before};
  assign sum_rows[1] = s10_g_sum;
  assign sum_rows[2] = s10_g_carry;

  lane_compress #(.ROWS(3), .WIDTH(21)) u_accumulate (
    .rows  (sum_rows),
    .sum   (sum_row_sum),
    .carry (sum_row_carry)
  );

  assign sum_after = sum_row_sum + sum_row_carry + {20'b0, s10_g_up};

  always_ff @(posedge clk) begin
    if (s10_valid) begin
      s11_entry <= s10_entry;
      s11_overflow <= (s11_overflow & ~s10_entry.first) | sum_after[20];
      s11_zero <= (s11_zero & ~s10_entry.first) | s10_zero;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s10_valid) begin
      s11_sum <= sum_after[19:0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s10_valid) begin
      s11_shift <= {sum_after[16:14], sum_after[12]};
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s10_valid) begin
      s11_shift_high <= {sum_after[16:14], sum_after[12]};
    end
  end

  // STAGE 12: EXPONENT TABLE AND MANTISSA
  // The rows hold m + 2^(n-1) at 128 times the scale, with m = base -
  // RNE(slope, 7). The rounding bit of the slope goes on as the carry of the
  // next adder.
  logic [4:0]       power_index;
  logic [4:0]       power_shift;
  logic [4:0]       half_shift;
  logic [4:0]       half_shift_high;
  logic [30:0]      power_half;
  logic [30:0]      power_slope_sum;
  logic [30:0]      power_slope_carry;
  logic [7:0]       power_low;
  logic [4:0][30:0] mantissa_rows;
  logic [30:0]      mantissa_sum;
  logic [30:0]      mantissa_carry;

  assign power_index = s11_sum[11:7];
  assign power_shift = s11_sum[16:12];
  assign half_shift = {s11_shift[3:1], s11_sum[13], s11_shift[0]};
  assign half_shift_high = {s11_shift_high[3:1], s11_sum[13], s11_shift_high[0]};

  // 2^(n + 6), or 0 for n = 0
  always_comb begin
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (bit_index < 19) begin
        power_half[bit_index] = (half_shift != 5'd0) && (6'(bit_index) == {1'b0, half_shift} + 6'd6);
      end else begin
        power_half[bit_index] = (half_shift_high != 5'd0) && (6'(bit_index) == {1'b0, half_shift_high} + 6'd6);
      end
    end
  end

  lane_booth #(.MCAND(19), .BOOTH(8), .WIDTH(31)) u_power_slope (
    .alternate  (1'b0),
    .mcand      ({1'b0, power_step[power_index]}),
    .multiplier ({1'b0, s11_sum[6:0]}),
    .sum        (power_slope_sum),
    .carry      (power_slope_carry)
  );

  assign power_low = power_slope_sum[7:0] + power_slope_carry[7:0];

  assign mantissa_rows[0] = {power_base[power_index], 7'b0};
  assign mantissa_rows[1] = ~power_slope_sum;
  assign mantissa_rows[2] = ~power_slope_carry;
  assign mantissa_rows[3] = 31'd65;
  assign mantissa_rows[4] = power_half;

  lane_compress #(.ROWS(5), .WIDTH(31)) u_mantissa (
    .rows  (mantissa_rows),
    .sum   (mantissa_sum),
    .carry (mantissa_carry)
  );

  logic [5:0]  shift_sum;

  assign shift_sum = {1'b0, power_shift} + 6'd7;

  logic        s12_valid;
  logic [1:0]  s12_lane;
  logic        s12_over;
  logic        s12_exact;               // shift of zero
  logic [5:0]  s12_shift;               // n + 7
  logic [5:4]  s12_shift_middle;        // copy of bits 5:4 for result bits 15:8
  logic [5:4]  s12_shift_high;          // copy of bits 5:4 for result bits 23:16
  logic [30:0] s12_tie_mask;            // bits n + 6 to 7
  logic [30:0] s12_mantissa_sum;
  logic [30:0] s12_mantissa_carry;
  logic        s12_mantissa_in;

  always_ff @(posedge clk) begin
    if (s11_valid & s11_entry.last) begin
      s12_lane <= s11_entry.lane;
      s12_over <= s11_zero | s11_overflow | (s11_sum >= 20'd98304);
      s12_exact <= (power_shift == 5'd0);
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        s12_tie_mask[bit_index] <= (bit_index >= 7) && (6'(bit_index) < {1'b0, power_shift} + 6'd7);
      end
      s12_mantissa_sum <= mantissa_sum;
      s12_mantissa_carry <= mantissa_carry;
      s12_mantissa_in <= ~power_low[7];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s11_valid & s11_entry.last) begin
      s12_shift <= shift_sum;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s11_valid & s11_entry.last) begin
      s12_shift_middle <= shift_sum[5:4];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (s11_valid & s11_entry.last) begin
      s12_shift_high <= shift_sum[5:4];
    end
  end

  // STAGE 13: FACTOR = RNE(m, n)
  // m + 2^(n-1) is shifted down by n, then a tie clears bit 0, which turns
  // rounding half up into rounding half to even. The tie shows as zeros in
  // bits n - 1 to 0 of m + 2^(n-1).
  logic [30:0] rounded_scaled;
  logic [30:0] rounded_shifted;
  logic [30:0] rounded_shifted_middle;
  logic [30:0] rounded_shifted_high;
  logic        rounding_tie;
  logic [23:0] rounded_factor;

  assign rounded_scaled = s12_mantissa_sum + s12_mantissa_carry + {30'b0, s12_mantissa_in};
  assign rounded_shifted = rounded_scaled >> s12_shift;
  assign rounded_shifted_middle = rounded_scaled >> {s12_shift_middle, s12_shift[3:0]};
  assign rounded_shifted_high = rounded_scaled >> {s12_shift_high, s12_shift[3:0]};
  assign rounding_tie = ~s12_exact & ((rounded_scaled & s12_tie_mask) == 31'b0);
  assign rounded_factor = {rounded_shifted_high[23:16], rounded_shifted_middle[15:8], rounded_shifted[7:1],
                           rounded_shifted[0] & ~rounding_tie};

  logic        s13_valid;
  logic [1:0]  s13_lane;
  logic [23:0] s13_factor;

  always_ff @(posedge clk) begin
    if (s12_valid) begin
      s13_lane <= s12_lane;
      s13_factor <= s12_over ? 24'b0 : rounded_factor;
    end
  end

  assign factor_valid = s13_valid;
  assign factor = s13_factor;
  assign factor_lane = s13_lane;

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      s10_valid <= s9_valid;
      s11_valid <= s10_valid;
      s12_valid <= s11_valid & s11_entry.last;
      s13_valid <= s12_valid;
    end
  end

endmodule
