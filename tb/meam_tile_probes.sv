`timescale 1ns/1ps

// The clock and radial-table probes sit on kit cells and macros, whose
// instances keep their pins in the RTL and in the flattened design that the
// mutant runs simulate.
bind meam_tile_tb tile_probe_monitor u_probe_monitor (
  .clk_core     (clk_core),
  .clk_fab      (clk_fab),
  .rst_core_n   (rst_core_n),
  .rst_fab_n    (rst_fab_n),
  .pair_valid   (pair_valid),
  .pair_ready   (pair_ready),
  .pair_data    (pair_data),
  .trip_valid   (trip_valid),
  .force_valid  (force_valid),
  .force_ready  (force_ready),
  .ahb_hsel     (ahb_hsel),
  .ahb_htrans   (ahb_htrans),
  .ahb_hready   (ahb_hready),
  .ahb_hwrite   (ahb_hwrite),
  .ahb_haddr    (ahb_haddr),
  .ahb_hresp    (ahb_hresp),
  .run_end      (run_end)
);

bind ICGx1_ASAP7_75t_R gate_probe u_probe (
  .GCLK(GCLK)
);

bind fakeram7_64x256 radial_macro_probe u_probe (
  .clk  (clk),
  .ce_in(ce_in),
  .we_in(we_in)
);

// The factor order has no cell to probe, so this probe binds to the RTL module
// and is absent from the flattened design of the mutant runs.
bind lane_control factor_order_probe #(
  .DEPTH(FACTOR_DEPTH)
) u_order_probe (
  .clk         (clk),
  .rst         (rst),
  .force_pass  (force_pass),
  .factor_here (factor_here),
  .pop         (pop),
  .factor_count(factor_count)
);
