include = "signoff/meam_tile.limits.toml"
design = "design.json"

[vars]
results = "build/meam_tile/results/asap7/meam_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The functional budgets stand in the locked limits. Shift mode keeps them, and the scan pins give the tester a
# quarter of their clock's period on each side.
[[timing.port]]
name = "pair_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "trip_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "force_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "rst_fab_n"
input_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "test_mode"
input_pct = [0, 25]

# DRIVERS AND LOADS
[[timing.port]]
name = ["pair_*", "trip_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "force_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst_core_n", "rst_fab_n", "scan_en", "test_mode", "scan_in*"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
load_ff = 5

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

# MACROS
# The kit ships no model for fakeram7_128x64 and fakeram7_64x256, and fakeregfile's model has the wrong ports.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset pin enters clk_core through reset_sync, two flops"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode takes the core reset straight from its pin, which the tester holds while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request"]
reason = "the AHB request level enters clk_core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.core_reset"]
reason = "the acknowledge level and the core reset state enter clk_fab through their own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_write*", "u_ahb.cross_addr*", "u_ahb.cross_wdata*"]
reason = "the transfer is held in clk_fab registers while the request is high, and the core copies it once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cross_rdata*", "u_cdc.response_err"]
reason = "the response is held in clk_core registers while the acknowledge is high, and the slave copies it once the synchronized acknowledge rises"

# UNREAD INPUTS
# The beats carry fields in fixed places, and the specification (Beats) says that bits not listed are ignored.
[[allow]]
what = "unread_input"
names = ["pair_data[101]", "pair_data[102]", "pair_data[103]", "pair_data[104]", "pair_data[105]", "pair_data[106]",
         "pair_data[107]", "pair_data[108]", "pair_data[109]", "pair_data[110]", "pair_data[111]", "pair_data[112]",
         "pair_data[113]", "pair_data[114]", "pair_data[115]", "pair_data[116]", "pair_data[117]", "pair_data[118]",
         "pair_data[119]", "pair_data[120]", "pair_data[121]", "pair_data[122]", "pair_data[123]", "pair_data[124]",
         "pair_data[125]"]
reason = "bits 125:101 of a pair or command beat hold no field (specification, Beats: pair and command beats)"

[[allow]]
what = "unread_input"
names = ["trip_data[45]", "trip_data[46]", "trip_data[47]", "trip_data[48]", "trip_data[49]", "trip_data[50]",
         "trip_data[51]", "trip_data[52]", "trip_data[53]", "trip_data[54]", "trip_data[55]", "trip_data[56]",
         "trip_data[57]", "trip_data[58]", "trip_data[59]", "trip_data[60]", "trip_data[61]", "trip_data[62]",
         "trip_data[63]", "trip_data[64]", "trip_data[65]", "trip_data[66]", "trip_data[67]", "trip_data[68]",
         "trip_data[69]", "trip_data[70]", "trip_data[71]", "trip_data[72]", "trip_data[73]", "trip_data[74]",
         "trip_data[75]", "trip_data[76]", "trip_data[77]", "trip_data[78]", "trip_data[79]", "trip_data[80]",
         "trip_data[81]", "trip_data[82]", "trip_data[83]", "trip_data[84]", "trip_data[85]", "trip_data[86]",
         "trip_data[87]", "trip_data[88]", "trip_data[89]", "trip_data[90]", "trip_data[91]", "trip_data[92]",
         "trip_data[93]", "trip_data[94]", "trip_data[95]", "trip_data[96]", "trip_data[97]", "trip_data[98]",
         "trip_data[99]", "trip_data[100]", "trip_data[101]", "trip_data[102]", "trip_data[103]", "trip_data[104]",
         "trip_data[105]", "trip_data[106]", "trip_data[107]", "trip_data[108]", "trip_data[109]", "trip_data[110]",
         "trip_data[111]", "trip_data[112]", "trip_data[113]", "trip_data[114]", "trip_data[115]", "trip_data[116]",
         "trip_data[117]", "trip_data[118]", "trip_data[119]", "trip_data[120]", "trip_data[121]", "trip_data[122]",
         "trip_data[123]", "trip_data[124]", "trip_data[125]", "trip_data[126]", "trip_data[127]"]
reason = "bits 127:45 of a triplet beat hold no field (specification, Beats: triplet beat)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and answers IDLE and BUSY alike, so only HTRANS[1] is read (interface, AHB slave)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# BENCHES
# Fabric resets over every cycle of a memory-window transfer, and both resets in scan test mode. The clocks' phase
# follows the seed, and seed 11 alone misses a crossing that acknowledges a dropped request.
[[extra_bench]]
top = "meam_tile_reset_tb"
files = ["tb/meam_tile_reset_tb.sv"]
plusargs = ["+test=windows +seed=11", "+test=windows +seed=2", "+test=test_mode +seed=12"]

# The main bench with probes bound to the root clock gates, the radial table's macro and each lane's factor order. No
# root-gated clock may run while the tile is idle, the macro may be enabled only for a lane read or a host transfer of
# the table, and no factor may be pushed into a full factor order without a pop.
[[extra_bench]]
top = "meam_tile_tb"
files = ["tb/meam_tile_tb.sv", "tb/tile_probe_pkg.sv", "tb/gate_probe.sv", "tb/radial_macro_probe.sv",
         "tb/factor_order_probe.sv", "tb/tile_probe_monitor.sv", "tb/meam_tile_probes.sv"]
plusargs = ["+test=ahb +seed=21 +lanes=1", "+test=collisions +seed=22 +lanes=1", "+test=burst +seed=23 +lanes=1"]

# COVERAGE
[[coverage.exclude]]
module = "tile_ctrl"
text = ["end else if (space_deriv | space_bank)"]
reason = "ahb_slave answers an address outside the register, table and bank spaces with ERROR itself, so no such address crosses to the core and the last else of access_error is never taken"

[[coverage.exclude]]
module = "lane_dispatch"
text = ["if (~lane_is(screen_lane_if[c][k], n)) begin", "if (lane_is(screen_lane_if[c][k], n)) begin",
        "if (lane_is(none_lane, n)) begin",
        "if (lane_is(ready_lane, n)) begin", "if (lane_is(q_lane[p], n)) begin"]
reason = "lane_is is constant true with one lane (ONE_LANE), the product's lane count, so these branches for a pair of another lane are taken only with two lanes or more, which the control unit test builds outside the coverage runs"

# BEGIN POWER FEED
# Generated by scripts/power_sources.py from the DEF of run meam_tile4; edit the generator, not these lines.
# The chip's M8 straps of each net every 20 um (VDD from y = 10 um, VSS 10 um above), fed where they cross the block's M7 pins.
[power]
sources.VDD = [["M7", 9.452, 10.0], ["M7", 9.452, 30.0], ["M7", 9.452, 50.0], ["M7", 9.452, 70.0], ["M7", 9.452, 90.0], ["M7", 9.452, 110.0], ["M7", 9.452, 130.0], ["M7", 9.452, 150.0], ["M7", 9.452, 170.0], ["M7", 20.252, 10.0], ["M7", 20.252, 30.0], ["M7", 20.252, 50.0], ["M7", 20.252, 70.0], ["M7", 20.252, 90.0], ["M7", 20.252, 110.0], ["M7", 20.252, 130.0], ["M7", 20.252, 150.0], ["M7", 20.252, 170.0], ["M7", 31.052, 10.0], ["M7", 31.052, 30.0], ["M7", 31.052, 50.0], ["M7", 31.052, 70.0], ["M7", 31.052, 90.0], ["M7", 31.052, 110.0], ["M7", 31.052, 130.0], ["M7", 31.052, 150.0], ["M7", 31.052, 170.0], ["M7", 41.852, 10.0], ["M7", 41.852, 30.0], ["M7", 41.852, 50.0], ["M7", 41.852, 70.0], ["M7", 41.852, 90.0], ["M7", 41.852, 110.0], ["M7", 41.852, 130.0], ["M7", 41.852, 150.0], ["M7", 41.852, 170.0], ["M7", 52.652, 10.0], ["M7", 52.652, 30.0], ["M7", 52.652, 50.0], ["M7", 52.652, 70.0], ["M7", 52.652, 90.0], ["M7", 52.652, 110.0], ["M7", 52.652, 130.0], ["M7", 52.652, 150.0], ["M7", 52.652, 170.0], ["M7", 63.452, 10.0], ["M7", 63.452, 30.0], ["M7", 63.452, 50.0], ["M7", 63.452, 70.0], ["M7", 63.452, 90.0], ["M7", 63.452, 110.0], ["M7", 63.452, 130.0], ["M7", 63.452, 150.0], ["M7", 63.452, 170.0], ["M7", 74.252, 10.0], ["M7", 74.252, 30.0], ["M7", 74.252, 50.0], ["M7", 74.252, 70.0], ["M7", 74.252, 90.0], ["M7", 74.252, 110.0], ["M7", 74.252, 130.0], ["M7", 74.252, 150.0], ["M7", 74.252, 170.0], ["M7", 85.052, 10.0], ["M7", 85.052, 30.0], ["M7", 85.052, 50.0], ["M7", 85.052, 70.0], ["M7", 85.052, 90.0], ["M7", 85.052, 110.0], ["M7", 85.052, 130.0], ["M7", 85.052, 150.0], ["M7", 85.052, 170.0], ["M7", 95.852, 10.0], ["M7", 95.852, 30.0], ["M7", 95.852, 50.0], ["M7", 95.852, 70.0], ["M7", 95.852, 90.0], ["M7", 95.852, 110.0], ["M7", 95.852, 130.0], ["M7", 95.852, 150.0], ["M7", 95.852, 170.0], ["M7", 106.652, 10.0], ["M7", 106.652, 30.0], ["M7", 106.652, 50.0], ["M7", 106.652, 70.0], ["M7", 106.652, 90.0], ["M7", 106.652, 110.0], ["M7", 106.652, 130.0], ["M7", 106.652, 150.0], ["M7", 106.652, 170.0], ["M7", 117.452, 10.0], ["M7", 117.452, 30.0], ["M7", 117.452, 50.0], ["M7", 117.452, 70.0], ["M7", 117.452, 90.0], ["M7", 117.452, 110.0], ["M7", 117.452, 130.0], ["M7", 117.452, 150.0], ["M7", 117.452, 170.0], ["M7", 128.252, 10.0], ["M7", 128.252, 30.0], ["M7", 128.252, 50.0], ["M7", 128.252, 70.0], ["M7", 128.252, 90.0], ["M7", 128.252, 110.0], ["M7", 128.252, 130.0], ["M7", 128.252, 150.0], ["M7", 128.252, 170.0], ["M7", 139.052, 10.0], ["M7", 139.052, 30.0], ["M7", 139.052, 50.0], ["M7", 139.052, 70.0], ["M7", 139.052, 90.0], ["M7", 139.052, 110.0], ["M7", 139.052, 130.0], ["M7", 139.052, 150.0], ["M7", 139.052, 170.0], ["M7", 149.852, 10.0], ["M7", 149.852, 30.0], ["M7", 149.852, 50.0], ["M7", 149.852, 70.0], ["M7", 149.852, 90.0], ["M7", 149.852, 110.0], ["M7", 149.852, 130.0], ["M7", 149.852, 150.0], ["M7", 149.852, 170.0], ["M7", 160.652, 10.0], ["M7", 160.652, 30.0], ["M7", 160.652, 50.0], ["M7", 160.652, 70.0], ["M7", 160.652, 90.0], ["M7", 160.652, 110.0], ["M7", 160.652, 130.0], ["M7", 160.652, 150.0], ["M7", 160.652, 170.0], ["M7", 171.452, 10.0], ["M7", 171.452, 30.0], ["M7", 171.452, 50.0], ["M7", 171.452, 70.0], ["M7", 171.452, 90.0], ["M7", 171.452, 110.0], ["M7", 171.452, 130.0], ["M7", 171.452, 150.0], ["M7", 171.452, 170.0], ["M7", 182.252, 10.0], ["M7", 182.252, 30.0], ["M7", 182.252, 50.0], ["M7", 182.252, 70.0], ["M7", 182.252, 90.0], ["M7", 182.252, 110.0], ["M7", 182.252, 130.0], ["M7", 182.252, 150.0], ["M7", 182.252, 170.0], ["M7", 193.052, 10.0], ["M7", 193.052, 30.0], ["M7", 193.052, 50.0], ["M7", 193.052, 70.0], ["M7", 193.052, 90.0], ["M7", 193.052, 110.0], ["M7", 193.052, 130.0], ["M7", 193.052, 150.0], ["M7", 193.052, 170.0], ["M7", 203.852, 10.0], ["M7", 203.852, 30.0], ["M7", 203.852, 50.0], ["M7", 203.852, 70.0], ["M7", 203.852, 90.0], ["M7", 203.852, 110.0], ["M7", 203.852, 130.0], ["M7", 203.852, 150.0], ["M7", 203.852, 170.0], ["M7", 214.652, 10.0], ["M7", 214.652, 30.0], ["M7", 214.652, 50.0], ["M7", 214.652, 70.0], ["M7", 214.652, 90.0], ["M7", 214.652, 110.0], ["M7", 214.652, 130.0], ["M7", 214.652, 150.0], ["M7", 214.652, 170.0], ["M7", 225.452, 10.0], ["M7", 225.452, 30.0], ["M7", 225.452, 50.0], ["M7", 225.452, 70.0], ["M7", 225.452, 90.0], ["M7", 225.452, 110.0], ["M7", 225.452, 130.0], ["M7", 225.452, 150.0], ["M7", 225.452, 170.0], ["M7", 236.252, 10.0], ["M7", 236.252, 30.0], ["M7", 236.252, 50.0], ["M7", 236.252, 70.0], ["M7", 236.252, 90.0], ["M7", 236.252, 110.0], ["M7", 236.252, 130.0], ["M7", 236.252, 150.0], ["M7", 236.252, 170.0], ["M7", 247.052, 10.0], ["M7", 247.052, 30.0], ["M7", 247.052, 50.0], ["M7", 247.052, 70.0], ["M7", 247.052, 90.0], ["M7", 247.052, 110.0], ["M7", 247.052, 130.0], ["M7", 247.052, 150.0], ["M7", 247.052, 170.0], ["M7", 257.852, 10.0], ["M7", 257.852, 30.0], ["M7", 257.852, 50.0], ["M7", 257.852, 70.0], ["M7", 257.852, 90.0], ["M7", 257.852, 110.0], ["M7", 257.852, 130.0], ["M7", 257.852, 150.0], ["M7", 257.852, 170.0], ["M7", 268.652, 10.0], ["M7", 268.652, 30.0], ["M7", 268.652, 50.0], ["M7", 268.652, 70.0], ["M7", 268.652, 90.0], ["M7", 268.652, 110.0], ["M7", 268.652, 130.0], ["M7", 268.652, 150.0], ["M7", 268.652, 170.0], ["M7", 279.452, 10.0], ["M7", 279.452, 30.0], ["M7", 279.452, 50.0], ["M7", 279.452, 70.0], ["M7", 279.452, 90.0], ["M7", 279.452, 110.0], ["M7", 279.452, 130.0], ["M7", 279.452, 150.0], ["M7", 279.452, 170.0]]
sources.VSS = [["M7", 4.052, 20.0], ["M7", 4.052, 40.0], ["M7", 4.052, 60.0], ["M7", 4.052, 80.0], ["M7", 4.052, 100.0], ["M7", 4.052, 120.0], ["M7", 4.052, 140.0], ["M7", 4.052, 160.0], ["M7", 4.052, 180.0], ["M7", 14.852, 20.0], ["M7", 14.852, 40.0], ["M7", 14.852, 60.0], ["M7", 14.852, 80.0], ["M7", 14.852, 100.0], ["M7", 14.852, 120.0], ["M7", 14.852, 140.0], ["M7", 14.852, 160.0], ["M7", 14.852, 180.0], ["M7", 25.652, 20.0], ["M7", 25.652, 40.0], ["M7", 25.652, 60.0], ["M7", 25.652, 80.0], ["M7", 25.652, 100.0], ["M7", 25.652, 120.0], ["M7", 25.652, 140.0], ["M7", 25.652, 160.0], ["M7", 25.652, 180.0], ["M7", 36.452, 20.0], ["M7", 36.452, 40.0], ["M7", 36.452, 60.0], ["M7", 36.452, 80.0], ["M7", 36.452, 100.0], ["M7", 36.452, 120.0], ["M7", 36.452, 140.0], ["M7", 36.452, 160.0], ["M7", 36.452, 180.0], ["M7", 47.252, 20.0], ["M7", 47.252, 40.0], ["M7", 47.252, 60.0], ["M7", 47.252, 80.0], ["M7", 47.252, 100.0], ["M7", 47.252, 120.0], ["M7", 47.252, 140.0], ["M7", 47.252, 160.0], ["M7", 47.252, 180.0], ["M7", 58.052, 20.0], ["M7", 58.052, 40.0], ["M7", 58.052, 60.0], ["M7", 58.052, 80.0], ["M7", 58.052, 100.0], ["M7", 58.052, 120.0], ["M7", 58.052, 140.0], ["M7", 58.052, 160.0], ["M7", 58.052, 180.0], ["M7", 68.852, 20.0], ["M7", 68.852, 40.0], ["M7", 68.852, 60.0], ["M7", 68.852, 80.0], ["M7", 68.852, 100.0], ["M7", 68.852, 120.0], ["M7", 68.852, 140.0], ["M7", 68.852, 160.0], ["M7", 68.852, 180.0], ["M7", 79.652, 20.0], ["M7", 79.652, 40.0], ["M7", 79.652, 60.0], ["M7", 79.652, 80.0], ["M7", 79.652, 100.0], ["M7", 79.652, 120.0], ["M7", 79.652, 140.0], ["M7", 79.652, 160.0], ["M7", 79.652, 180.0], ["M7", 90.452, 20.0], ["M7", 90.452, 40.0], ["M7", 90.452, 60.0], ["M7", 90.452, 80.0], ["M7", 90.452, 100.0], ["M7", 90.452, 120.0], ["M7", 90.452, 140.0], ["M7", 90.452, 160.0], ["M7", 90.452, 180.0], ["M7", 101.252, 20.0], ["M7", 101.252, 40.0], ["M7", 101.252, 60.0], ["M7", 101.252, 80.0], ["M7", 101.252, 100.0], ["M7", 101.252, 120.0], ["M7", 101.252, 140.0], ["M7", 101.252, 160.0], ["M7", 101.252, 180.0], ["M7", 112.052, 20.0], ["M7", 112.052, 40.0], ["M7", 112.052, 60.0], ["M7", 112.052, 80.0], ["M7", 112.052, 100.0], ["M7", 112.052, 120.0], ["M7", 112.052, 140.0], ["M7", 112.052, 160.0], ["M7", 112.052, 180.0], ["M7", 122.852, 20.0], ["M7", 122.852, 40.0], ["M7", 122.852, 60.0], ["M7", 122.852, 80.0], ["M7", 122.852, 100.0], ["M7", 122.852, 120.0], ["M7", 122.852, 140.0], ["M7", 122.852, 160.0], ["M7", 122.852, 180.0], ["M7", 133.652, 20.0], ["M7", 133.652, 40.0], ["M7", 133.652, 60.0], ["M7", 133.652, 80.0], ["M7", 133.652, 100.0], ["M7", 133.652, 120.0], ["M7", 133.652, 140.0], ["M7", 133.652, 160.0], ["M7", 133.652, 180.0], ["M7", 144.452, 20.0], ["M7", 144.452, 40.0], ["M7", 144.452, 60.0], ["M7", 144.452, 80.0], ["M7", 144.452, 100.0], ["M7", 144.452, 120.0], ["M7", 144.452, 140.0], ["M7", 144.452, 160.0], ["M7", 144.452, 180.0], ["M7", 155.252, 20.0], ["M7", 155.252, 40.0], ["M7", 155.252, 60.0], ["M7", 155.252, 80.0], ["M7", 155.252, 100.0], ["M7", 155.252, 120.0], ["M7", 155.252, 140.0], ["M7", 155.252, 160.0], ["M7", 155.252, 180.0], ["M7", 166.052, 20.0], ["M7", 166.052, 40.0], ["M7", 166.052, 60.0], ["M7", 166.052, 80.0], ["M7", 166.052, 100.0], ["M7", 166.052, 120.0], ["M7", 166.052, 140.0], ["M7", 166.052, 160.0], ["M7", 166.052, 180.0], ["M7", 176.852, 20.0], ["M7", 176.852, 40.0], ["M7", 176.852, 60.0], ["M7", 176.852, 80.0], ["M7", 176.852, 100.0], ["M7", 176.852, 120.0], ["M7", 176.852, 140.0], ["M7", 176.852, 160.0], ["M7", 176.852, 180.0], ["M7", 187.652, 20.0], ["M7", 187.652, 40.0], ["M7", 187.652, 60.0], ["M7", 187.652, 80.0], ["M7", 187.652, 100.0], ["M7", 187.652, 120.0], ["M7", 187.652, 140.0], ["M7", 187.652, 160.0], ["M7", 187.652, 180.0], ["M7", 198.452, 20.0], ["M7", 198.452, 40.0], ["M7", 198.452, 60.0], ["M7", 198.452, 80.0], ["M7", 198.452, 100.0], ["M7", 198.452, 120.0], ["M7", 198.452, 140.0], ["M7", 198.452, 160.0], ["M7", 198.452, 180.0], ["M7", 209.252, 20.0], ["M7", 209.252, 40.0], ["M7", 209.252, 60.0], ["M7", 209.252, 80.0], ["M7", 209.252, 100.0], ["M7", 209.252, 120.0], ["M7", 209.252, 140.0], ["M7", 209.252, 160.0], ["M7", 209.252, 180.0], ["M7", 220.052, 20.0], ["M7", 220.052, 40.0], ["M7", 220.052, 60.0], ["M7", 220.052, 80.0], ["M7", 220.052, 100.0], ["M7", 220.052, 120.0], ["M7", 220.052, 140.0], ["M7", 220.052, 160.0], ["M7", 220.052, 180.0], ["M7", 230.852, 20.0], ["M7", 230.852, 40.0], ["M7", 230.852, 60.0], ["M7", 230.852, 80.0], ["M7", 230.852, 100.0], ["M7", 230.852, 120.0], ["M7", 230.852, 140.0], ["M7", 230.852, 160.0], ["M7", 230.852, 180.0], ["M7", 241.652, 20.0], ["M7", 241.652, 40.0], ["M7", 241.652, 60.0], ["M7", 241.652, 80.0], ["M7", 241.652, 100.0], ["M7", 241.652, 120.0], ["M7", 241.652, 140.0], ["M7", 241.652, 160.0], ["M7", 241.652, 180.0], ["M7", 252.452, 20.0], ["M7", 252.452, 40.0], ["M7", 252.452, 60.0], ["M7", 252.452, 80.0], ["M7", 252.452, 100.0], ["M7", 252.452, 120.0], ["M7", 252.452, 140.0], ["M7", 252.452, 160.0], ["M7", 252.452, 180.0], ["M7", 263.252, 20.0], ["M7", 263.252, 40.0], ["M7", 263.252, 60.0], ["M7", 263.252, 80.0], ["M7", 263.252, 100.0], ["M7", 263.252, 120.0], ["M7", 263.252, 140.0], ["M7", 263.252, 160.0], ["M7", 263.252, 180.0], ["M7", 274.052, 20.0], ["M7", 274.052, 40.0], ["M7", 274.052, 60.0], ["M7", 274.052, 80.0], ["M7", 274.052, 100.0], ["M7", 274.052, 120.0], ["M7", 274.052, 140.0], ["M7", 274.052, 160.0], ["M7", 274.052, 180.0]]
# END POWER FEED
