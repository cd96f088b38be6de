rtl/meam_tables_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_64x256.sv
rtl/sram_256x128.sv
rtl/sram_128x64.sv
rtl/sram_256x64.sv
rtl/sram_rf_128x64.sv
rtl/stream_skid.sv
rtl/force_out.sv
rtl/screen_normalize.sv
rtl/screen_square.sv
rtl/screen_unit.sv
rtl/lane_booth.sv
rtl/lane_recode.sv
rtl/lane_booth_digits.sv
rtl/lane_compress.sv
rtl/lane_control.sv
rtl/lane_cubic.sv
rtl/lane_density_sets.sv
rtl/lane_front.sv
rtl/lane_gradient.sv
rtl/lane_monomial.sv
rtl/lane_quadratic.sv
rtl/lane_radial.sv
rtl/lane_round.sv
rtl/lane_rne.sv
rtl/lane_rne_low.sv
rtl/lane_scale.sv
rtl/lane_sum.sv
rtl/density_lane.sv
rtl/radial_table.sv
rtl/lane_dispatch.sv
rtl/density_commit.sv
rtl/force_bank.sv
rtl/atom_unit.sv
rtl/tile_ctrl.sv
rtl/ahb_slave.sv
rtl/cdc_ahb.sv
rtl/meam_tile.sv
