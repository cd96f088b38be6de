// Stand-in density lane: the lane's timing contract with simple exact arithmetic.
module density_lane
  import stand_in_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         prep_start,
  input  logic [71:0]  prep_d,
  input  logic         prep_pass,
  input  logic [6:0]   prep_home,
  input  logic [7:0]   prep_nbr,
  input  logic         prep_coef_sel,
  input  logic [1:0]   prep_entry,
  input  logic [575:0] coef0,
  input  logic [575:0] coef1,
  output logic         tbl_req,
  output logic [5:0]   tbl_idx,
  input  logic [255:0] tbl_rdata,
  input  logic         factor_next,
  input  logic [1:0]   factor_next_entry,
  input  logic [23:0]  factor,
  input  logic         flush,
  output logic         acc_valid,
  output logic [6:0]   acc_home,
  output logic [767:0] acc_data,
  input  logic         acc_ready,
  output logic         open_valid,
  output logic [6:0]   open_home,
  output logic         busy,
  output logic         frc_valid,
  output logic [7:0]   frc_nbr,
  output logic [119:0] frc_data,
  output logic         home_valid,
  output logic [6:0]   home_idx,
  output logic [119:0] home_data,
  output logic         acc_done
);

  typedef struct {
    logic [6:0]  home;
    logic [7:0]  nbr;
    logic [71:0] d;
    logic        pass;
    logic        sel;
    longint      start;
    logic [31:0] h;
    logic [23:0] s;
    bit          has_s;
    longint      s_time;
    logic [575:0] coef;
    logic [1:0]  entry;
  } pair_t;

  pair_t  pairs [$];
  longint cycle;

  // Factors in arrival order, each with its entry.
  logic [1:0]  factor_entry [$];
  logic [23:0] factor_value [$];
  logic        factor_here;
  logic [1:0]  here_entry;
  longint      back_last;

  logic [767:0] open_set;
  logic [767:0] closed_data [$];
  logic [6:0]   closed_home [$];
  logic         home_open;
  logic [6:0]   home_atom;
  logic [119:0] home_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs.delete();
      closed_data.delete();
      closed_home.delete();
      cycle <= 0;
      factor_entry.delete();
      factor_value.delete();
      factor_here <= 1'b0;
      back_last <= -100;
      tbl_req <= 1'b0;
      open_valid <= 1'b0;
      home_open <= 1'b0;
      frc_valid <= 1'b0;
      home_valid <= 1'b0;
      acc_done <= 1'b0;
      acc_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      tbl_req <= 1'b0;
      frc_valid <= 1'b0;
      home_valid <= 1'b0;
      acc_done <= 1'b0;

      if (acc_valid & acc_ready) begin
        void'(closed_data.pop_front());
        void'(closed_home.pop_front());
      end

      if (prep_start) begin
        pair_t p;
        p.home = prep_home;
        p.nbr = prep_nbr;
        p.d = prep_d;
        p.pass = prep_pass;
        p.sel = prep_coef_sel;
        p.start = cycle;
        p.has_s = 0;
        p.coef = prep_coef_sel ? coef1 : coef0;
        p.entry = prep_entry;
        if (pairs.size() != 0 && pairs[$].start > cycle - 4) begin
          $error("stand-in lane %0d: two starts in one frame", LANE);
        end
        pairs.push_back(p);
        tbl_req <= 1'b1;
        tbl_idx <= table_index(prep_d);
      end

      // Request one cycle after the start, row two cycles later.
      foreach (pairs[i]) begin
        if (pairs[i].start == cycle - 3) begin
          pairs[i].h = tbl_rdata[31:0];
        end
        if (pairs[i].pass && cycle > pairs[i].start && cycle < pairs[i].start + 12) begin
          if ((pairs[i].sel ? coef1 : coef0) != pairs[i].coef) begin
            $error("stand-in lane %0d: coefficient buffer changed within 12 cycles of the start", LANE);
          end
        end
      end

      // A factor is announced a cycle ahead with its entry.
      factor_here <= factor_next;
      here_entry <= factor_next_entry;
      if (factor_here) begin
        factor_entry.push_back(here_entry);
        factor_value.push_back(factor);
      end

      // Back end: the head factor at X once its entry is complete, one pair
      // every 3 cycles (density) or 2 (force). The results leave at X + 1,
      // three cycles before the lane's, so the latencies that this bench
      // prints are three cycles short; the latency test measures the lane's.
      if (factor_entry.size() != 0) begin
        int index;
        index = -1;
        foreach (pairs[i]) begin
          if (index < 0 && pairs[i].entry == factor_entry[0]) begin
            index = i;
          end
        end
        if (index < 0) begin
          $error("stand-in lane %0d: factor for entry %0d without a pair", LANE, factor_entry[0]);
          void'(factor_entry.pop_front());
          void'(factor_value.pop_front());
        end else if (cycle >= pairs[index].start + (pairs[index].pass ? 17 : 14) &&
                     cycle >= back_last + (pairs[index].pass ? 2 : 3)) begin
          pair_t p;
          p = pairs[index];
          pairs.delete(index);
          p.s = factor_value.pop_front();
          void'(factor_entry.pop_front());
          back_last <= cycle;
          if (!p.pass) begin
            if (open_valid && open_home != p.home) begin
              if (closed_data.size() != 0) begin
                $error("stand-in lane %0d: a third accumulator set is needed", LANE);
              end
              closed_data.push_back(open_set);
              closed_home.push_back(open_home);
            end
            if (!open_valid || open_home != p.home) begin
              for (int k = 0; k < 24; k++) begin
                open_set[32*k +: 32] <= density_word(p.s, p.h, p.nbr, p.d, k);
              end
            end else begin
              for (int k = 0; k < 24; k++) begin
                open_set[32*k +: 32] <= open_set[32*k +: 32] + density_word(p.s, p.h, p.nbr, p.d, k);
              end
            end
            open_valid <= 1'b1;
            open_home <= p.home;
            acc_done <= 1'b1;
            if ($test$plusargs("trace")) begin
              $display("lane %0d density home %0d nbr %0d s %h h %h", LANE, p.home, p.nbr, p.s, p.h);
            end
          end else begin
            logic [119:0] f;
            f = pair_force(p.s, p.h, p.d, p.coef[71:0]);
            if ($test$plusargs("trace")) begin
              $display("lane %0d force home %0d nbr %0d s %h h %h coef %h", LANE, p.home, p.nbr, p.s, p.h, p.coef[71:0]);
            end
            frc_valid <= 1'b1;
            frc_nbr <= p.nbr;
            frc_data <= f;
            if (home_open && home_atom != p.home) begin
              home_valid <= 1'b1;
              home_idx <= home_atom;
              home_data <= home_sum;
            end
            if (!home_open || home_atom != p.home) begin
              home_sum <= {40'd0 - f[119:80], 40'd0 - f[79:40], 40'd0 - f[39:0]};
            end else begin
              home_sum <= {home_sum[119:80] - f[119:80], home_sum[79:40] - f[79:40], home_sum[39:0] - f[39:0]};
            end
            home_open <= 1'b1;
            home_atom <= p.home;
          end
        end
      end

      if (flush) begin
        if (pairs.size() != 0 || factor_entry.size() != 0 || factor_here) begin
          $error("stand-in lane %0d: flush with pairs in flight", LANE);
        end
        if (open_valid) begin
          if (closed_data.size() > 1) begin
            $error("stand-in lane %0d: a third accumulator set is needed", LANE);
          end
          closed_data.push_back(open_set);
          closed_home.push_back(open_home);
          open_valid <= 1'b0;
        end
        if (home_open) begin
          home_valid <= 1'b1;
          home_idx <= home_atom;
          home_data <= home_sum;
          home_open <= 1'b0;
        end
      end

      // Outputs change only at the edge, as from registers.
      busy <= pairs.size() != 0 || factor_entry.size() != 0 || factor_here || factor_next;
      acc_valid <= closed_data.size() != 0;
      if (closed_data.size() != 0) begin
        acc_home <= closed_home[0];
        acc_data <= closed_data[0];
      end
    end
  end

endmodule
