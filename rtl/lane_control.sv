// Pair sequencing of a density lane: front-end stage valids, result entries, factor order and back-end start.
module lane_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        prep_start,
  input  logic        prep_pass,
  input  logic [1:0]  prep_entry,
  input  logic [6:0]  prep_home,
  input  logic [7:0]  prep_nbr,
  input  logic        prep_coef_sel,
  input  logic        factor_next,       // a factor arrives in the next cycle
  input  logic [1:0]  factor_next_entry,
  input  logic [23:0] factor,
  output logic [17:0] stage_valid,       // a pair is at this offset from its start
  output logic [1:0]  phase_next,        // slot of the next cycle
  output logic [11:1] coef_sel,          // buffer select of the pair at each offset
  output logic        force_pass,
  output logic [1:0]  s9_entry,
  output logic [1:0]  s13_entry,
  output logic [1:0]  s17_entry,
  output logic        back_start,        // first back-end cycle X of a pair
  output logic        back_start_next,   // X is the next cycle
  output logic [23:0] factor_head,       // its factor, recoded at X
  output logic [1:0]  head_entry_next,   // its entry, in the cycle before X
  output logic [6:0]  head_home,         // its home atom, at X
  output logic [4:1]  back_valid,        // back-end pair at X + n
  output logic [6:0]  back_home,
  output logic [7:0]  back_nbr,
  output logic        busy
);

  localparam int FACTOR_DEPTH = 4;

  logic [1:0]  head_entry;               // entry of the pair at X
  logic [17:1] valid;
  logic [1:0]  phase;
  logic [1:0]  s1_entry;
  logic [1:0]  s5_entry;
  logic [6:0]  s1_home;
  logic [7:0]  s1_nbr;
  logic [6:0]  s5_home;
  logic [7:0]  s5_nbr;
  logic [6:0]  s9_home;
  logic [7:0]  s9_nbr;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[16:1], prep_start};
    end
  end

  assign stage_valid = {valid, prep_start};

  always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
  end

  // SLOT PHASE
  // Every start falls in the same frame slot, so one phase serves all pairs in flight.
  assign phase_next = prep_start ? 2'd1 : phase + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase_next;
    end
  end

  // COEFFICIENT SELECT BY OFFSET
  always_ff @(posedge clk) begin
    coef_sel <= {coef_sel[10:1], prep_coef_sel};
  end

  // PAIR FIELDS
  always_ff @(posedge clk) begin
    if (prep_start) begin
      s1_entry <= prep_entry;
      s1_home <= prep_home;
      s1_nbr <= prep_nbr;
    end
    if (valid[4]) begin
      s5_entry <= s1_entry;
      s5_home <= s1_home;
      s5_nbr <= s1_nbr;
    end
    if (valid[8]) begin
      s9_entry <= s5_entry;
      s9_home <= s5_home;
      s9_nbr <= s5_nbr;
    end
    if (valid[12]) begin
      s13_entry <= s9_entry;
    end
    if (valid[16]) begin
      s17_entry <= s13_entry;
    end
  end

  // RESULT ENTRIES
  // An entry is complete at offset 14 (density) or 17 (force), when its last
  // words or its z component have been written. It is taken at X.
  logic [3:0] entry_ready;
  logic [3:0] entry_ready_next;
  logic [6:0] entry_home [4];
  logic [7:0] entry_nbr  [4];
  logic       ready_now;

  assign ready_now = force_pass ? valid[16] : valid[13];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_ready_next[e] = (entry_ready[e] & ~(back_start & (head_entry == e[1:0]))) |
                            (ready_now & (s13_entry == e[1:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_ready <= '0;
    end else begin
      entry_ready <= entry_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (valid[12] & (s9_entry == e[1:0])) begin
        entry_home[e] <= s9_home;
        entry_nbr[e] <= s9_nbr;
      end
    end
  end

  // FACTOR ORDER
  // Factors arrive in commit order, each with its entry, announced a cycle
  // ahead. A factor that arrives in the cycle the back end takes it bypasses
  // the list. The back end's start and the head's entry are decided a cycle
  // ahead and registered, since they select the operands of every multiplier.
  logic        factor_here;              // the announced factor arrives now
  logic [1:0]  here_entry;
  logic [2:0]  factor_count;             // factors held, not counting one arriving now
  logic [2:0]  count_next;
  logic [23:0] order_factor [FACTOR_DEPTH];
  logic [1:0]  order_entry  [FACTOR_DEPTH];
  logic [1:0]  first_entry_next;         // the list's first entry in the next cycle
  logic        head_bypass;              // the head is the factor arriving now
  logic        pop;
  logic [1:0]  back_wait;                // back-end cycles left of the pair in it
  logic [1:0]  back_wait_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_here <= 1'b0;
    end else begin
      factor_here <= factor_next;
    end
  end

  always_ff @(posedge clk) begin
    here_entry <= factor_next_entry;
  end

  assign factor_head = head_bypass ? factor : order_factor[0];
  assign head_home = entry_home[head_entry];
  assign pop = back_start & (factor_count != 3'd0);
  assign count_next = factor_count + {2'b00, factor_here} - {2'b00, back_start};

  always_comb begin
    if (pop) begin
      first_entry_next = (factor_count == 3'd1) ? here_entry : order_entry[1];
    end else begin
      first_entry_next = (factor_count == 3'd0) ? here_entry : order_entry[0];
    end
  end

  assign head_entry_next = (count_next == 3'd0) ? factor_next_entry : first_entry_next;
  assign back_wait_next = back_start ? (force_pass ? 2'd1 : 2'd2) : ((back_wait == 2'd0) ? 2'd0 : back_wait - 2'd1);
  assign back_start_next = (back_wait_next == 2'd0) & ((count_next != 3'd0) | factor_next) &
                           entry_ready_next[head_entry_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_count <= 3'd0;
      back_start <= 1'b0;
      back_wait <= 2'd0;
      back_valid <= '0;
    end else begin
      factor_count <= count_next;
      back_start <= back_start_next;
      back_wait <= back_wait_next;
      back_valid <= {back_valid[3:1], back_start};
    end
  end

  always_ff @(posedge clk) begin
    head_entry <= head_entry_next;
    head_bypass <= count_next == 3'd0;
  end

  // The list moves forward when its head is taken, and a new factor goes to
  // the first place that is free after the move.
  always_ff @(posedge clk) begin
    for (int k = 0; k < FACTOR_DEPTH; k++) begin
      if (factor_here & (factor_count == 3'(k) + {2'b00, pop})) begin
        order_factor[k] <= factor;
        order_entry[k] <= here_entry;
      end
    end
    for (int k = 0; k < FACTOR_DEPTH - 1; k++) begin
      if (pop & ~(factor_here & (factor_count == 3'(k + 1)))) begin
        order_factor[k] <= order_factor[k + 1];
        order_entry[k] <= order_entry[k + 1];
      end
    end
  end

  // BACK END
  // A density pair takes three back-end cycles and a force pair two.
  always_ff @(posedge clk) begin
    if (back_start) begin
      back_home <= head_home;
      back_nbr <= entry_nbr[head_entry];
    end
  end

  assign busy = (|valid) | (|back_valid) | (factor_count != 3'd0) | factor_here | (back_wait != 2'd0) | (|entry_ready);

endmodule
