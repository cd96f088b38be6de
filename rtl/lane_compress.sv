// Carry-save reduction of many addend rows to two.
module lane_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] tree [LEVELS+1];

  assign tree[0] = rows;

  // TREE OF 3:2 COUNTERS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(COUNT);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign tree[level+1][2*group] = a ^ b ^ c;
      assign tree[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  // OUTPUT ROWS
  if (ROWS == 1) begin : g_one
    assign sum = tree[LEVELS][0];
    assign carry = '0;
  end else begin : g_two
    assign sum = tree[LEVELS][0];
    assign carry = tree[LEVELS][1];
  end

endmodule
