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
