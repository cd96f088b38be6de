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
# Fabric resets over every cycle of a memory-window transfer, and both resets in scan test mode.
[[extra_bench]]
top = "meam_tile_reset_tb"
files = ["tb/meam_tile_reset_tb.sv"]
plusargs = ["+test=windows +seed=11", "+test=test_mode +seed=12"]

# The main bench with probes bound to the root clock gates and the radial table's macro. No root-gated clock may run
# while the tile is idle, and the macro may be enabled only for a lane read or a host transfer of the table.
[[extra_bench]]
top = "meam_tile_tb"
files = ["tb/meam_tile_tb.sv", "tb/tile_probe_pkg.sv", "tb/gate_probe.sv", "tb/radial_macro_probe.sv",
         "tb/tile_probe_monitor.sv", "tb/meam_tile_probes.sv"]
plusargs = ["+test=ahb +seed=21 +lanes=1", "+test=collisions +seed=22 +lanes=1"]

# COVERAGE
[[coverage.exclude]]
module = "tile_ctrl"
text = ["end else if (space_deriv | space_bank)"]
reason = "ahb_slave answers an address outside the register, table and bank spaces with ERROR itself, so no such address crosses to the core and the last else of access_error is never taken"

