// Open density set of a lane and the closed set waiting for the commit.
module lane_density_sets (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [20:0]           stage_valid,
  input  logic                  prep_start,
  input  logic                  prep_pass,
  input  logic [6:0]            s13_home,
  input  logic                  flush,
  input  logic [5:0][2:0][31:0] density_rows,
  output logic                  acc_valid,
  output logic [6:0]            acc_home,
  output logic [767:0]          acc_data,
  input  logic                  acc_ready,
  output logic                  open_valid,
  output logic [6:0]            open_home,
  output logic                  acc_done
);

  // Word taken by multiplier j at its n-th addition of a pair.
  localparam int WORD [6][4] = '{
    '{0, 9, 15, 21}, '{4, 10, 16, 22}, '{5, 11, 17, 23},
    '{6, 12, 18, 1}, '{7, 13, 19, 2}, '{8, 14, 20, 3}};

  logic                  force_pass;
  logic [5:0][3:0][31:0] chain;
  logic [5:0][3:0][31:0] chain_next;
  logic [5:0][3:0][31:0] closed;
  logic [5:0][31:0]      total;
  logic                  adding;
  logic                  new_atom;
  logic                  close;

  always_ff @(posedge clk) begin
    if (prep_start) begin
      force_pass <= prep_pass;
    end
  end

  // SET CONTROL
  // A pair of another atom closes the open set one cycle before its first
  // words arrive, in the cycle of the last addition of the previous pair.
  assign new_atom = ~force_pass & stage_valid[14] & (~open_valid | (open_home != s13_home));
  assign close = open_valid & (new_atom | flush);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      if (new_atom) begin
        open_valid <= 1'b1;
      end else if (flush) begin
        open_valid <= 1'b0;
      end
      if (close) begin
        acc_valid <= 1'b1;
      end else if (acc_ready) begin
        acc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_atom) begin
      open_home <= s13_home;
    end
    if (close) begin
      acc_home <= open_home;
    end
  end

  // ACCUMULATION
  // Each multiplier owns a chain of four words that turns by one word per
  // addition, so the word being added is always at the head.
  assign adding = ~force_pass & (stage_valid[15] | stage_valid[16] | stage_valid[17] | stage_valid[18]);

  for (genvar j = 0; j < 6; j++) begin : g_add
    lane_sum #(
      .ROWS(4),
      .WIDTH(32)
    ) u_total (
      .rows  ({chain[j][0], density_rows[j]}),
      .total (total[j])
    );

    assign chain_next[j] = adding ? {total[j], chain[j][3:1]} : chain[j];
  end

  // A closing set moves to the closed copy, and a new atom starts the open
  // chains from zero; that also clears what they held before reset.
  always_ff @(posedge clk) begin
    if (close) begin
      closed <= chain_next;
    end
    if (new_atom) begin
      chain <= '0;
    end else if (adding) begin
      chain <= chain_next;
    end
  end

  assign acc_done = ~force_pass & stage_valid[18];

  // CLOSED SET OUTPUT
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      for (int n = 0; n < 4; n++) begin
        acc_data[32*WORD[j][n] +: 32] = closed[j][n];
      end
    end
  end

endmodule
