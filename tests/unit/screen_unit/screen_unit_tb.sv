// Cycle-exact check of screen_unit against vectors from the reference model.
module screen_unit_tb;

  logic        clk;
  logic        rst;
  logic [11:0] cmin;
  logic [11:0] crange;
  logic        pair_load;
  logic [71:0] pair_d;
  logic        pair_none;
  logic [1:0]  pair_lane;
  logic        trip_valid;
  logic [15:0] trip_rik2;
  logic [15:0] trip_rjk2;
  logic        trip_last;
  logic        factor_valid;
  logic [23:0] factor;
  logic [1:0]  factor_lane;

  screen_unit u_screen (
    .clk          (clk),
    .rst          (rst),
    .cmin         (cmin),
    .crange       (crange),
    .pair_load    (pair_load),
    .pair_d       (pair_d),
    .pair_none    (pair_none),
    .pair_lane    (pair_lane),
    .trip_valid   (trip_valid),
    .trip_rik2    (trip_rik2),
    .trip_rjk2    (trip_rjk2),
    .trip_last    (trip_last),
    .factor_valid (factor_valid),
    .factor       (factor),
    .factor_lane  (factor_lane)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // VECTOR FIELDS
  logic        next_rst;
  logic [11:0] next_cmin;
  logic [11:0] next_crange;
  logic        next_load;
  logic [71:0] next_d;
  logic        next_none;
  logic [1:0]  next_lane;
  logic        next_valid;
  logic [15:0] next_a;
  logic [15:0] next_b;
  logic        next_last;
  logic        expect_valid;
  logic [23:0] expect_factor;
  logic [1:0]  expect_lane;

  string  path;
  integer file;
  integer fields;
  integer cycle;
  integer factors;
  integer errors;

  initial begin
    rst = 1'b1;
    pair_load = 1'b0;
    trip_valid = 1'b0;
    cycle = 0;
    factors = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "screen_unit_tb: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "screen_unit_tb: cannot open %s", path);
    end

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       next_rst, next_cmin, next_crange, next_load, next_d, next_none, next_lane,
                       next_valid, next_a, next_b, next_last, expect_valid, expect_factor, expect_lane);
      if (fields != 14) begin
        $fatal(1, "screen_unit_tb: line %0d has %0d fields", cycle + 1, fields);
      end
      @(negedge clk);

      // compare the registered outputs of this cycle
      if (expect_valid) begin
        factors++;
      end
      if ((factor_valid !== expect_valid) || (expect_valid && ((factor !== expect_factor) || (factor_lane !== expect_lane)))) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH cycle %0d: factor_valid %b factor %06h lane %0d, expected %b %06h %0d",
                   cycle, factor_valid, factor, factor_lane, expect_valid, expect_factor, expect_lane);
        end
      end

      // inputs of this cycle
      rst = next_rst;
      cmin = next_cmin;
      crange = next_crange;
      pair_load = next_load;
      pair_d = next_d;
      pair_none = next_none;
      pair_lane = next_lane;
      trip_valid = next_valid;
      trip_rik2 = next_a;
      trip_rjk2 = next_b;
      trip_last = next_last;
      cycle++;
    end
    $fclose(file);

    $display("screen_unit_tb: %0d cycles, %0d factors checked, %0d errors", cycle, factors, errors);
    if (errors != 0) begin
      $fatal(1, "screen_unit_tb: FAIL");
    end
    $display("screen_unit_tb: PASS");
    $finish;
  end

endmodule
