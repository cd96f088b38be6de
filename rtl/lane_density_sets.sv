// Open density set of a lane and the closed set waiting for the commit.
module lane_density_sets (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  force_pass,
  input  logic                  back_start,
  input  logic [4:1]            back_valid,
  input  logic [6:0]            head_home,
  input  logic [6:0]            back_home,
  input  logic                  flush,
  input  logic [7:0][2:0][31:0] density_rows,
  output logic                  acc_valid,
  output logic [6:0]            acc_home,
  output logic [767:0]          acc_data,
  input  logic                  acc_ready,
  output logic                  open_valid,
  output logic [6:0]            open_home,
  output logic                  acc_done
);

  // Words taken by multiplier j in the additions of a pair, the first in the low field.
  function automatic logic [14:0] words(input int j);
    case (j)
      0: words = {5'd19, 5'd11, 5'd0};
      1: words = {5'd20, 5'd12, 5'd4};
      2: words = {5'd21, 5'd13, 5'd5};
      3: words = {5'd22, 5'd14, 5'd6};
      4: words = {5'd23, 5'd15, 5'd7};
      5: words = {5'd1, 5'd16, 5'd8};
      6: words = {5'd2, 5'd17, 5'd9};
      default: words = {5'd3, 5'd18, 5'd10};
    endcase
  endfunction

  logic                  new_atom_next;
  logic                  adding_next;
  logic [7:0][2:0][31:0] chain;
  logic [7:0][2:0][31:0] turned;
  logic [7:0][2:0][31:0] closed;
  logic [7:0][31:0]      total;
  logic                  adding;
  logic                  new_atom;
  logic                  close;

  // SET CONTROL
  // A pair of another atom closes the open set at X + 1, one cycle before
  // its first words arrive, and in the cycle of the last addition of the
  // previous pair at the latest. The atom is compared at X and registered.
  assign new_atom_next = ~force_pass & back_start & (~(open_valid & ~flush) | (open_home != head_home));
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
      open_home <= back_home;
    end
    if (close) begin
      acc_home <= open_home;
    end
  end

  // ACCUMULATION
  // Each multiplier owns a chain of three words that turns by one word per
  // addition, so the word being added is always at the head.
  assign adding_next = ~force_pass & (back_valid[1] | back_valid[2] | back_valid[3]);

  // The chains are never cleared. The three additions of a pair that opens a
  // set take zero in place of the head, and they replace all three words.
  for (genvar j = 0; j < 8; j++) begin : g_add
    logic             fresh;
    logic [31:0]      head;
    logic [2:0][31:0] chain_next;

    (* keep *)
    always_ff @(posedge clk) begin
      if (back_valid[1]) begin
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

    assign turned[j] = {total[j], chain[j][2:1]};

    always_ff @(posedge clk) begin
      if (adding) begin
        chain[j] <= turned[j];
      end
    end

    // A set that closes takes the chain as it will be after this cycle's
    // addition. Each chain has its own copy of the adding flag, so that no
    // flag drives all 768 closed flops.
    logic turning;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        turning <= 1'b0;
      end else begin
        turning <= adding_next;
      end
    end

    assign chain_next = turning ? turned[j] : chain[j];

    always_ff @(posedge clk) begin
      if (close) begin
        closed[j] <= chain_next;
      end
    end
  end

  assign acc_done = ~force_pass & back_valid[4];

  // CLOSED SET OUTPUT
  for (genvar j = 0; j < 8; j++) begin : g_word
    localparam logic [14:0] WORDS = words(j);

    for (genvar n = 0; n < 3; n++) begin : g_addition
      assign acc_data[32*WORDS[5*n +: 5] +: 32] = closed[j][n];
    end
  end

endmodule
