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
  logic                  pass_next;
  logic                  new_atom_next;
  logic                  adding_next;
  logic [5:0][3:0][31:0] chain;
  logic [5:0][3:0][31:0] turned;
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

  assign pass_next = prep_start ? prep_pass : force_pass;

  // SET CONTROL
  // A pair of another atom closes the open set one cycle before its first
  // words arrive, in the cycle of the last addition of the previous pair.
  // The atom compare is made a cycle early and registered. Starts are a frame
  // apart, so the open set and the pair's atom do not change between stage 13
  // and stage 14, and only a flush can close the set in between.
  assign new_atom_next = ~pass_next & stage_valid[13] & (~(open_valid & ~flush) | (open_home != s13_home));
  assign close = open_valid & (new_atom | flush);

  always_ff @(posedge clk) begin
    if (rst) begin
      new_atom <= 1'b0;
      adding <= 1'b0;
    end else begin
      new_atom <= new_atom_next;
      adding <= adding_next;
    end
  end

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
  assign adding_next = ~pass_next & (stage_valid[14] | stage_valid[15] | stage_valid[16] | stage_valid[17]);

  // The chains are never cleared. The four additions of a pair that opens a
  // set take zero in place of the head, and they replace all four words.
  for (genvar j = 0; j < 6; j++) begin : g_add
    logic             fresh;
    logic [31:0]      head;
    logic [3:0][31:0] chain_next;

    (* keep *)
    always_ff @(posedge clk) begin
      if (stage_valid[14]) begin
        fresh <= new_atom;
      end
    end

    assign head = fresh ? 32'd0 : chain[j][0];

    lane_sum #(
      .ROWS(4),
      .WIDTH(32)
    ) u_total (
      .rows  ({head, density_rows[j]}),
      .total (total[j])
    );

    assign turned[j] = {total[j], chain[j][3:1]};

    always_ff @(posedge clk) begin
      if (adding) begin
        chain[j] <= turned[j];
      end
    end

    // A set that closes takes the chain as it will be after this cycle's
    // addition. Each pair of words has its own copy of the adding flag, so
    // that no flag drives all 768 closed flops.
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic turning;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          turning <= 1'b0;
        end else begin
          turning <= adding_next;
        end
      end

      assign chain_next[2*h +: 2] = turning ? turned[j][2*h +: 2] : chain[j][2*h +: 2];
    end

    always_ff @(posedge clk) begin
      if (close) begin
        closed[j] <= chain_next;
      end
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
