{
  "top": "meam_tile",
  "files": [
    "rtl/meam_tables_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_rf_128x64.sv",
    "rtl/stream_skid.sv",
    "rtl/force_out.sv",
    "rtl/screen_normalize.sv",
    "rtl/screen_square.sv",
    "rtl/screen_unit.sv",
    "rtl/lane_booth.sv",
    "rtl/lane_recode.sv",
    "rtl/lane_booth_digits.sv",
    "rtl/lane_compress.sv",
    "rtl/lane_control.sv",
    "rtl/lane_cubic.sv",
    "rtl/lane_density_sets.sv",
    "rtl/lane_front.sv",
    "rtl/lane_gradient.sv",
    "rtl/lane_monomial.sv",
    "rtl/lane_quadratic.sv",
    "rtl/lane_radial.sv",
    "rtl/lane_round.sv",
    "rtl/lane_rne.sv",
    "rtl/lane_rne_low.sv",
    "rtl/lane_scale.sv",
    "rtl/lane_sum.sv",
    "rtl/density_lane.sv",
    "rtl/radial_table.sv",
    "rtl/lane_dispatch.sv",
    "rtl/density_commit.sv",
    "rtl/force_bank.sv",
    "rtl/atom_unit.sv",
    "rtl/tile_ctrl.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_ahb.sv",
    "rtl/meam_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "meam_tile_tb",
    "files": [
      "tb/meam_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +lanes=1",
      "+test=small +seed=1 +lanes=1",
      "+test=collisions +seed=2 +lanes=1",
      "+test=stale +seed=3 +lanes=1",
      "+test=backpressure +seed=4 +lanes=1",
      "+test=ahb +seed=5 +lanes=1",
      "+test=reset_core +seed=6 +lanes=1",
      "+test=reset_ports +seed=12 +lanes=1",
      "+test=reset_fab +seed=7 +lanes=1",
      "+test=reset_both +seed=8 +lanes=1",
      "+test=reset_min +seed=9 +lanes=1 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=burst +seed=10 +lanes=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/meam_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
