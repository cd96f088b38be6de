// Pair sequencing of a density lane: stage valids, slot phase, pair fields and factors.
module lane_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        prep_start,
  input  logic [6:0]  prep_home,
  input  logic [7:0]  prep_nbr,
  input  logic        prep_coef_sel,
  input  logic        factor_valid,
  input  logic [23:0] factor,
  output logic [20:0] stage_valid,       // a pair is at this offset from its start
  output logic [1:0]  phase_next,        // slot of the next cycle
  output logic [11:1] coef_sel,          // buffer select of the pair at each offset
  output logic [6:0]  s13_home,
  output logic [6:0]  s17_home,
  output logic [7:0]  s17_nbr,
  output logic [23:0] factor_head,
  output logic        busy
);

  logic [20:1] valid;
  logic [1:0]  phase;
  logic [6:0]  s1_home;
  logic [7:0]  s1_nbr;
  logic [6:0]  s5_home;
  logic [7:0]  s5_nbr;
  logic [6:0]  s9_home;
  logic [7:0]  s9_nbr;
  logic [7:0]  s13_nbr;
  logic [1:0]  factor_count;
  logic [23:0] factor_queue [2];
  logic        factor_take;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[19:1], prep_start};
    end
  end

  assign stage_valid = {valid, prep_start};
  assign busy = |valid;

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
      s1_home <= prep_home;
      s1_nbr <= prep_nbr;
    end
    if (valid[4]) begin
      s5_home <= s1_home;
      s5_nbr <= s1_nbr;
    end
    if (valid[8]) begin
      s9_home <= s5_home;
      s9_nbr <= s5_nbr;
    end
    if (valid[12]) begin
      s13_home <= s9_home;
      s13_nbr <= s9_nbr;
    end
    if (valid[16]) begin
      s17_home <= s13_home;
      s17_nbr <= s13_nbr;
    end
  end

  // FACTOR QUEUE
  // A factor that arrives in the cycle it is taken bypasses the queue.
  assign factor_take = valid[13];
  assign factor_head = (factor_count == 2'd0) ? factor : factor_queue[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_count <= 2'd0;
    end else begin
      case ({factor_valid, factor_take})
        2'b10: factor_count <= factor_count + 2'd1;
        2'b01: factor_count <= factor_count - 2'd1;
        default: factor_count <= factor_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case ({factor_valid, factor_take})
      2'b10: begin
        if (factor_count == 2'd0) begin
          factor_queue[0] <= factor;
        end else begin
          factor_queue[1] <= factor;
        end
      end
      2'b01: begin
        factor_queue[0] <= factor_queue[1];
      end
      2'b11: begin
        if (factor_count == 2'd1) begin
          factor_queue[0] <= factor;
        end else if (factor_count == 2'd2) begin
          factor_queue[0] <= factor_queue[1];
          factor_queue[1] <= factor;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
