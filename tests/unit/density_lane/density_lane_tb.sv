module density_lane_tb;

  parameter int LANE = 1;

  localparam int TABLE_OFFSET = 4;
  localparam int DENSITY_READY = 14;     // start to the earliest back-end cycle X
  localparam int FORCE_READY = 17;
  localparam int DENSITY_EVERY = 3;      // back-end cycles of a pair
  localparam int FORCE_EVERY = 2;
  localparam int RESULT_OFFSET = 4;      // X to acc_done and frc_valid

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         prep_start = 1'b0;
  logic [71:0]  prep_d = '0;
  logic         prep_pass = 1'b0;
  logic [6:0]   prep_home = '0;
  logic [7:0]   prep_nbr = '0;
  logic         prep_coef_sel = 1'b0;
  logic [1:0]   prep_entry = '0;
  logic [575:0] coef [2];
  logic         tbl_req;
  logic [5:0]   tbl_idx;
  logic [255:0] tbl_rdata = '0;
  logic         factor_next = 1'b0;
  logic [1:0]   factor_next_entry = '0;
  logic [23:0]  factor = '0;
  logic         flush = 1'b0;
  logic         acc_valid;
  logic [6:0]   acc_home;
  logic [767:0] acc_data;
  logic         acc_ready = 1'b0;
  logic         open_valid;
  logic [6:0]   open_home;
  logic         busy;
  logic         frc_valid;
  logic [7:0]   frc_nbr;
  logic [119:0] frc_data;
  logic         home_valid;
  logic [6:0]   home_idx;
  logic [119:0] home_data;
  logic         acc_done;

  density_lane #(
    .LANE(LANE)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .prep_start    (prep_start),
    .prep_d        (prep_d),
    .prep_pass     (prep_pass),
    .prep_home     (prep_home),
    .prep_nbr      (prep_nbr),
    .prep_coef_sel (prep_coef_sel),
    .prep_entry    (prep_entry),
    .coef0         (coef[0]),
    .coef1         (coef[1]),
    .tbl_req       (tbl_req),
    .tbl_idx       (tbl_idx),
    .tbl_rdata     (tbl_rdata),
    .factor_next   (factor_next),
    .factor_next_entry (factor_next_entry),
    .factor        (factor),
    .flush         (flush),
    .acc_valid     (acc_valid),
    .acc_home      (acc_home),
    .acc_data      (acc_data),
    .acc_ready     (acc_ready),
    .open_valid    (open_valid),
    .open_home     (open_home),
    .busy          (busy),
    .frc_valid     (frc_valid),
    .frc_nbr       (frc_nbr),
    .frc_data      (frc_data),
    .home_valid    (home_valid),
    .home_idx      (home_idx),
    .home_data     (home_data),
    .acc_done      (acc_done)
  );

  always #1 clk = ~clk;

  // VECTORS
  logic [255:0] table_rows [64];
  logic [767:0] expected_words;
  int           kind_q [$];
  logic         pass_q [$];
  logic [6:0]   home_q [$];
  logic [7:0]   nbr_q [$];
  logic [71:0]  d_q [$];
  logic [23:0]  s_q [$];
  int           delay_q [$];
  int           gap_q [$];
  logic [575:0] coef_q [$];
  logic [6:0]   set_home_q [$];
  logic [767:0] set_data_q [$];
  logic [7:0]   force_nbr_q [$];
  logic [119:0] force_data_q [$];
  logic [6:0]   home_idx_q [$];
  logic [119:0] home_data_q [$];

  string dir;

  task automatic read_vectors();
    int fd;
    int kind;
    int pass_value;
    int home;
    int nbr;
    logic [71:0] d;
    logic [23:0] s;
    int delay;
    int gap;
    logic [575:0] words;
    logic [767:0] set_words;
    logic [119:0] force_words;

    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "density_lane_tb: no +vectors directory");
    end
    $readmemh({dir, "/table.hex"}, table_rows);

    fd = $fopen({dir, "/pairs.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "density_lane_tb: cannot open pairs.txt");
    end
    while ($fscanf(fd, "%d %d %d %d %h %h %d %d %h", kind, pass_value, home, nbr, d, s, delay, gap, words) == 9) begin
      kind_q.push_back(kind);
      pass_q.push_back(pass_value[0]);
      home_q.push_back(home[6:0]);
      nbr_q.push_back(nbr[7:0]);
      d_q.push_back(d);
      s_q.push_back(s);
      delay_q.push_back(delay);
      gap_q.push_back(gap);
      coef_q.push_back(words);
    end
    $fclose(fd);

    fd = $fopen({dir, "/sets.txt"}, "r");
    while (fd != 0 && $fscanf(fd, "%d %h", home, set_words) == 2) begin
      set_home_q.push_back(home[6:0]);
      set_data_q.push_back(set_words);
    end
    $fclose(fd);

    fd = $fopen({dir, "/forces.txt"}, "r");
    while (fd != 0 && $fscanf(fd, "%d %h", nbr, force_words) == 2) begin
      force_nbr_q.push_back(nbr[7:0]);
      force_data_q.push_back(force_words);
    end
    $fclose(fd);

    fd = $fopen({dir, "/homes.txt"}, "r");
    while (fd != 0 && $fscanf(fd, "%d %h", home, force_words) == 2) begin
      home_idx_q.push_back(home[6:0]);
      home_data_q.push_back(force_words);
    end
    $fclose(fd);

    if (kind_q.size() == 0) begin
      $fatal(1, "density_lane_tb: no pairs read");
    end
  endtask

  // STIMULUS STATE
  int           cycle = 0;
  int           errors = 0;
  int           item = 0;
  int           gap_left = -1;
  int           flush_wait = -1;
  int           buf_atom [2] = '{-1, -1};
  int           buf_last [2] = '{-100, -100};
  int           coef_busy_until = 0;
  int           factor_cycle_q [$];
  logic [23:0]  factor_value_q [$];
  logic [1:0]   factor_entry_q [$];
  int           entry_free_at [4] = '{0, 0, 0, 0};
  int           next_entry = 0;
  int           last_x = -100;
  int           last_factor = -100;
  int           density_x_q [$];
  int           force_x_q [$];
  int           row_cycle_q [$];
  logic [255:0] row_value_q [$];
  int           table_start_q [$];
  logic [6:0]   density_home_q [$];
  int           acc_wait = 0;
  bit           acc_taken = 0;
  int           results_timed = 0;
  logic [71:0]  front_d = '0;
  bit           front_check = 0;
  int           fronts_checked = 0;
  int           clamps_checked = 0;
  int           sets_checked = 0;
  int           forces_checked = 0;
  int           homes_checked = 0;
  bit           finished = 0;

  function automatic logic [255:0] noise256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [575:0] noise576();
    logic [575:0] value;
    for (int w = 0; w < 18; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  // DRIVE ON THE FALLING EDGE
  always @(negedge clk) begin
    cycle <= cycle + 1;
    prep_start <= 1'b0;
    flush <= 1'b0;
    factor_next <= 1'b0;
    factor <= 24'($urandom);
    factor_next_entry <= 2'($urandom);
    tbl_rdata <= noise256();

    if (cycle == 6) begin
      rst <= 1'b0;
    end

    // coefficient buffers are junk while no force pair can read them
    if (cycle > coef_busy_until) begin
      coef[0] <= noise576();
      coef[1] <= noise576();
      buf_atom[0] <= -1;
      buf_atom[1] <= -1;
    end

    // a factor is announced with its entry a cycle before its value comes
    foreach (factor_cycle_q[k]) begin
      if (k < 2 && factor_cycle_q[k] == cycle + 1) begin
        factor_next <= 1'b1;
        factor_next_entry <= factor_entry_q[k];
      end
    end
    if (factor_cycle_q.size() != 0 && factor_cycle_q[0] == cycle) begin
      factor <= factor_value_q[0];
      void'(factor_cycle_q.pop_front());
      void'(factor_value_q.pop_front());
      void'(factor_entry_q.pop_front());
    end

    if (row_cycle_q.size() != 0 && row_cycle_q[0] == cycle) begin
      tbl_rdata <= row_value_q[0];
      void'(row_cycle_q.pop_front());
      void'(row_value_q.pop_front());
    end

    if (acc_taken) begin
      acc_ready <= 1'b0;
      acc_wait <= $urandom_range(0, 2);
    end else if (acc_valid) begin
      if (acc_wait == 0) begin
        acc_ready <= 1'b1;
      end else begin
        acc_ready <= 1'b0;
        acc_wait <= acc_wait - 1;
      end
    end else begin
      acc_ready <= 1'b0;
    end

    if (cycle > 8 && !finished) begin
      if (item >= kind_q.size()) begin
        if (!busy && factor_cycle_q.size() == 0 && !acc_valid) begin
          finished <= 1;
        end
      end else if (kind_q[item] == 1) begin
        if (busy || factor_cycle_q.size() != 0) begin
          flush_wait <= -1;
        end else if (flush_wait < 0) begin
          flush_wait <= $urandom_range(0, 3);
        end else if (flush_wait == 0) begin
          flush <= 1'b1;
          flush_wait <= -1;
          item <= item + 1;
        end else begin
          flush_wait <= flush_wait - 1;
        end
      end else if ((cycle % 4) == LANE) begin
        if (gap_left < 0) begin
          gap_left <= gap_q[item];
        end else if (gap_left > 0) begin
          gap_left <= gap_left - 1;
        end else begin
          start_pair();
        end
      end
    end
  end

  // Entries are used in turn and factors come in start order, so a pair
  // starts only when the entry of the pair four back is free 12 cycles later.
  // The back end then starts at X = max(s + ready, factor, previous X + every).
  task automatic start_pair();
    int  sel;
    bit  ready;
    int  x;
    int  every;
    int  arrival;

    ready = cycle + 12 >= entry_free_at[next_entry];
    sel = 0;
    if (pass_q[item]) begin
      if (buf_atom[0] == int'(home_q[item])) begin
        sel = 0;
      end else if (buf_atom[1] == int'(home_q[item])) begin
        sel = 1;
      end else begin
        sel = (buf_last[0] <= buf_last[1]) ? 0 : 1;
        if (cycle - buf_last[sel] >= 12) begin
          coef[sel] <= coef_q[item];
          coef[1-sel] <= (cycle - buf_last[1-sel] >= 12) ? noise576() : coef[1-sel];
          buf_atom[sel] <= int'(home_q[item]);
        end else begin
          ready = 0;
        end
      end
    end
    if (ready) begin
      prep_start <= 1'b1;
      prep_d <= d_q[item];
      prep_pass <= pass_q[item];
      prep_home <= home_q[item];
      prep_nbr <= nbr_q[item];
      prep_coef_sel <= sel[0];
      prep_entry <= 2'(next_entry);
      every = pass_q[item] ? FORCE_EVERY : DENSITY_EVERY;
      arrival = cycle + delay_q[item];
      if (arrival <= last_factor) begin
        arrival = last_factor + 1;
      end
      last_factor = arrival;
      x = cycle + (pass_q[item] ? FORCE_READY : DENSITY_READY);
      if (arrival > x) begin
        x = arrival;
      end
      if (last_x + every > x) begin
        x = last_x + every;
      end
      last_x = x;
      entry_free_at[next_entry] = x + every;
      factor_entry_q.push_back(2'(next_entry));
      next_entry = (next_entry + 1) % 4;
      if (pass_q[item]) begin
        buf_last[sel] <= cycle;
        coef_busy_until <= cycle + 12;
        force_x_q.push_back(x);
      end else begin
        density_x_q.push_back(x);
        density_home_q.push_back(home_q[item]);
      end
      table_start_q.push_back(cycle);
      factor_cycle_q.push_back(arrival);
      factor_value_q.push_back(s_q[item]);
      gap_left <= -1;
      item <= item + 1;
    end
  endtask

  // e = SATSYM_s16(RNE(d, 4)), for pairs past the table too, whose results are zero
  function automatic logic [15:0] front_scale(logic [23:0] d);
    int value;
    int rounded;
    int rest;
    value = int'($signed(d));
    rounded = value >>> 4;
    rest = value & 15;
    if (rest > 8 || (rest == 8 && (rounded & 1) != 0)) begin
      rounded++;
    end
    if (rounded > 32767) begin
      rounded = 32767;
    end
    if (rounded < -32767) begin
      rounded = -32767;
    end
    return 16'(rounded);
  endfunction

  // CHECK ON THE RISING EDGE
  always @(posedge clk) begin
    if (!rst) begin
      // the unit vector leaves its register one cycle after the start
      if (front_check) begin
        for (int axis = 0; axis < 3; axis++) begin
          if (dut.u_front.s1_e[16*axis +: 16] != front_scale(front_d[24*axis +: 24])) begin
            errors++;
            $display("density_lane_tb: unit vector axis %0d is %h for displacement %h, expected %h", axis,
                     dut.u_front.s1_e[16*axis +: 16], front_d[24*axis +: 24], front_scale(front_d[24*axis +: 24]));
          end
          if ($signed(front_d[24*axis +: 24]) <= -24'sd524280) begin
            clamps_checked++;
          end
        end
        fronts_checked++;
      end
      front_check <= prep_start;
      front_d <= prep_d;

      if (tbl_req) begin
        if (table_start_q.size() == 0 || table_start_q[0] + TABLE_OFFSET != cycle - 1 || ((cycle - 1) % 4) != LANE) begin
          errors++;
          $display("density_lane_tb: table read in cycle %0d out of its slot", cycle - 1);
        end
        if (table_start_q.size() != 0) begin
          void'(table_start_q.pop_front());
        end
        row_cycle_q.push_back(cycle + 1);
        row_value_q.push_back(table_rows[tbl_idx]);
      end

      if (acc_done) begin
        if (density_x_q.size() == 0) begin
          errors++;
          $display("density_lane_tb: acc_done with no density pair");
        end else begin
          if (cycle - 1 != density_x_q[0] + RESULT_OFFSET) begin
            errors++;
            $display("density_lane_tb: acc_done in cycle %0d, expected X + %0d = %0d", cycle - 1, RESULT_OFFSET,
                     density_x_q[0] + RESULT_OFFSET);
          end
          results_timed++;
          if (!open_valid || open_home != density_home_q[0]) begin
            errors++;
            $display("density_lane_tb: open set %0d/%0d while adding atom %0d", open_valid, open_home, density_home_q[0]);
          end
          void'(density_x_q.pop_front());
          void'(density_home_q.pop_front());
        end
      end

      if (acc_valid && acc_ready) begin
        if (set_data_q.size() == 0) begin
          errors++;
          $display("density_lane_tb: unexpected set for atom %0d", acc_home);
        end else begin
          if (acc_home != set_home_q[0] || acc_data != set_data_q[0]) begin
            errors++;
            if (errors < 6) begin
              $display("density_lane_tb: set %0d atom %0d, expected atom %0d", sets_checked, acc_home, set_home_q[0]);
              expected_words = set_data_q[0];
              for (int k = 0; k < 24; k++) begin
                if (acc_data[32*k +: 32] != expected_words[32*k +: 32]) begin
                  $display("  word %0d: %h, expected %h", k, acc_data[32*k +: 32], expected_words[32*k +: 32]);
                end
              end
            end
          end
          void'(set_home_q.pop_front());
          void'(set_data_q.pop_front());
          sets_checked++;
        end
      end
      acc_taken <= acc_valid && acc_ready;

      if (frc_valid) begin
        if (force_x_q.size() == 0) begin
          errors++;
          $display("density_lane_tb: frc_valid with no force pair");
        end else begin
          if (cycle - 1 != force_x_q[0] + RESULT_OFFSET) begin
            errors++;
            $display("density_lane_tb: frc_valid in cycle %0d, expected X + %0d = %0d", cycle - 1, RESULT_OFFSET,
                     force_x_q[0] + RESULT_OFFSET);
          end
          results_timed++;
          void'(force_x_q.pop_front());
        end
        if (force_data_q.size() == 0) begin
          errors++;
          $display("density_lane_tb: unexpected force");
        end else begin
          if (frc_nbr != force_nbr_q[0] || frc_data != force_data_q[0]) begin
            errors++;
            if (errors < 6) begin
              $display("density_lane_tb: force %0d nbr %0d %h, expected nbr %0d %h",
                       forces_checked, frc_nbr, frc_data, force_nbr_q[0], force_data_q[0]);
            end
          end
          void'(force_nbr_q.pop_front());
          void'(force_data_q.pop_front());
          forces_checked++;
        end
      end

      if (home_valid) begin
        if (home_data_q.size() == 0) begin
          errors++;
          $display("density_lane_tb: unexpected home sum");
        end else begin
          if (home_idx != home_idx_q[0] || home_data != home_data_q[0]) begin
            errors++;
            if (errors < 6) begin
              $display("density_lane_tb: home sum %0d atom %0d %h, expected atom %0d %h",
                       homes_checked, home_idx, home_data, home_idx_q[0], home_data_q[0]);
            end
          end
          void'(home_idx_q.pop_front());
          void'(home_data_q.pop_front());
          homes_checked++;
        end
      end
    end
  end

  // RUN
  initial begin
    read_vectors();
    wait (finished);
    repeat (4) @(posedge clk);
    if (set_data_q.size() != 0 || force_data_q.size() != 0 || home_data_q.size() != 0) begin
      errors++;
      $display("density_lane_tb: %0d sets, %0d forces, %0d home sums never seen",
               set_data_q.size(), force_data_q.size(), home_data_q.size());
    end
    $display("density_lane_tb: %0d results at X + %0d, X = max(start + %0d or %0d, factor, previous X + %0d or %0d)",
             results_timed, RESULT_OFFSET, DENSITY_READY, FORCE_READY, DENSITY_EVERY, FORCE_EVERY);
    $display("density_lane_tb: unit vector of %0d pairs checked, %0d axes clamped at the lower bound", fronts_checked, clamps_checked);
    if (clamps_checked == 0) begin
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "density_lane_tb: FAIL, %0d errors", errors);
    end
    $display("density_lane_tb: PASS, %0d cycles, %0d sets, %0d forces, %0d home sums checked",
             cycle, sets_checked, forces_checked, homes_checked);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "density_lane_tb: FAIL, timeout");
  end

endmodule
