// Square of a signed value in carry-save form, from its folded partial products.
module screen_square #(
  parameter int BITS = 16,            // operand width, signed, above -2^(BITS-1)
  parameter int WIDTH = 32            // result modulo 2^WIDTH
) (
  input  logic signed [BITS-1:0] value,
  input  logic                   negative_copy,  // the sign of value again, from a copy or the same bit
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  localparam int MAGNITUDE = BITS - 1;
  localparam int ROWS = MAGNITUDE / 2 + 2;

  // A negative value is squared through its one's complement v, with
  // value^2 = v^2 + 2v + 1, so no carry chain forms the magnitude.
  logic                       negative;
  logic [MAGNITUDE-1:0]       folded;
  logic [ROWS-1:0][WIDTH-1:0] rows;

  assign negative = value[BITS-1];

  // The upper half of the fold and the 2v + 1 row read the sign from
  // negative_copy, so that a caller can give it a register copy and halve the
  // sign register's loads; it must equal value[BITS-1].
  for (genvar bit_index = 0; bit_index < MAGNITUDE; bit_index++) begin : g_fold
    if (bit_index < MAGNITUDE / 2) begin : g_low
      assign folded[bit_index] = value[bit_index] ^ negative;
    end else begin : g_high
      assign folded[bit_index] = value[bit_index] ^ negative_copy;
    end
  end

  // PARTIAL PRODUCTS BY COLUMN
  // Column c holds v[c/2] for even c and v[i] v[c-1-i] for every i < c-1-i.
  // Its bits fill the first rows, so no row is longer than it needs to be.
  for (genvar column = 0; column < WIDTH; column++) begin : g_column
    localparam int DIAGONAL = (((column % 2) == 0) && ((column / 2) < MAGNITUDE)) ? 1 : 0;
    localparam int FIRST = (column > MAGNITUDE) ? column - MAGNITUDE : 0;
    localparam int LAST = (column >= 2) ? (column - 2) / 2 : -1;

    for (genvar row = 0; row < ROWS - 1; row++) begin : g_row
      localparam int PAIR = FIRST + row - DIAGONAL;

      if ((DIAGONAL == 1) && (row == 0)) begin : g_diagonal
        assign rows[row][column] = folded[column / 2];
      end else if ((PAIR >= FIRST) && (PAIR <= LAST)) begin : g_pair
        assign rows[row][column] = folded[PAIR] & folded[column - 1 - PAIR];
      end else begin : g_empty
        assign rows[row][column] = 1'b0;
      end
    end

    // 2v + 1 of a negative value
    if (column == 0) begin : g_one
      assign rows[ROWS-1][column] = negative_copy;
    end else if (column <= MAGNITUDE) begin : g_double
      assign rows[ROWS-1][column] = negative_copy & folded[column - 1];
    end else begin : g_none
      assign rows[ROWS-1][column] = 1'b0;
    end
  end

  lane_compress #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
