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

  // Words taken by multiplier j in the additions of a pair, the first in the low field.
  function automatic logic [19:0] words(input int j);
    case (j)
      0: words = {5'd21, 5'd15, 5'd9, 5'd0};
      1: words = {5'd22, 5'd16, 5'd10, 5'd4};
      2: words = {5'd23, 5'd17, 5'd11, 5'd5};
      3: words = {5'd1, 5'd18, 5'd12, 5'd6};
      4: words = {5'd2, 5'd19, 5'd13, 5'd7};
      default: words = {5'd3, 5'd20, 5'd14, 5'd8};
    endcase
  endfunction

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
  for (genvar j = 0; j < 6; j++) begin : g_word
    localparam logic [19:0] WORDS = words(j);

    for (genvar n = 0; n < 4; n++) begin : g_addition
      assign acc_data[32*WORDS[5*n +: 5] +: 32] = closed[j][n];
    end
  end

endmodule
