// Stand-in screening unit: a simple exact factor, delivered 14 cycles after the last triplet.
module screen_unit
  import stand_in_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] cmin,
  input  logic [11:0] crange,
  input  logic        pair_load,
  input  logic [71:0] pair_d,
  input  logic        pair_none,
  input  logic [1:0]  pair_lane,
  input  logic        trip_valid,
  input  logic [15:0] trip_rik2,
  input  logic [15:0] trip_rjk2,
  input  logic        trip_last,
  output logic        factor_valid,
  output logic [23:0] factor,
  output logic [1:0]  factor_lane
);

  logic [23:0] sum;
  logic [1:0]  lane;
  logic        loaded;
  logic [13:0] delay_valid;
  logic [23:0] delay_factor [14];
  logic [1:0]  delay_lane [14];
  logic        finish;
  logic [23:0] finish_factor;
  logic [1:0]  finish_lane;

  always_comb begin
    finish = 1'b0;
    finish_factor = '0;
    finish_lane = lane;
    if (trip_valid & trip_last) begin
      finish = 1'b1;
      finish_factor = factor_step(sum, trip_rik2, trip_rjk2);
    end else if (pair_load & pair_none) begin
      finish = 1'b1;
      finish_factor = 24'h800000;
      finish_lane = pair_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      delay_valid <= '0;
    end else begin
      if (trip_valid & !loaded) begin
        $error("stand-in screen: triplet without a pair in screening");
      end
      if (pair_load & trip_valid & !trip_last) begin
        $error("stand-in screen: load while the pair in screening still takes triplets");
      end
      if (trip_valid) begin
        sum <= factor_step(sum, trip_rik2, trip_rjk2);
        if (trip_last) begin
          loaded <= 1'b0;
        end
      end
      if (pair_load & !pair_none) begin
        loaded <= 1'b1;
        sum <= '0;
        lane <= pair_lane;
      end
      delay_valid <= {delay_valid[12:0], finish};
      delay_factor[0] <= finish_factor;
      delay_lane[0] <= finish_lane;
      for (int k = 1; k < 14; k++) begin
        delay_factor[k] <= delay_factor[k - 1];
        delay_lane[k] <= delay_lane[k - 1];
      end
    end
  end

  // The factor of a triplet or load in cycle t leaves in cycle t + 14.
  assign factor_valid = delay_valid[13];
  assign factor = delay_factor[13];
  assign factor_lane = delay_lane[13];

endmodule
