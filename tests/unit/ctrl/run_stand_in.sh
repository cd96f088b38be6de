#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${1:-2}
mode=${2:-0}
if [ $# -ge 2 ]; then shift 2; else shift $#; fi
seeds=${*:-1}
build=$root/build/ctrl/stand_in_L${lanes}_M${mode}
here=$root/tests/unit/ctrl

mkdir -p "$build"
verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  -GL=$lanes -GMODE=$mode --top-module tb_stand_in -Mdir "$build" -o sim \
  "$here/stand_in/stand_in_pkg.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" \
  "$root"/rtl/macros/*.sv \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/clock_gate.sv" "$root"/rtl/sram_*.sv \
  "$root/rtl/stream_skid.sv" "$root/rtl/force_out.sv" "$root/rtl/radial_table.sv" "$root/rtl/tile_ctrl.sv" \
  "$root/rtl/lane_dispatch.sv" "$root/rtl/density_commit.sv" "$root/rtl/force_bank.sv" \
  "$root/rtl/ahb_slave.sv" "$root/rtl/cdc_ahb.sv" "$root/rtl/meam_tile.sv" \
  "$here/stand_in/screen_unit.sv" \
  "$here/stand_in/density_lane.sv" \
  "$here/stand_in/atom_unit.sv" \
  "$here/tb_stand_in.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
for seed in $seeds; do
  timeout 600 "$build/sim" +verilator+seed+$seed +seed=$seed > "$build/run_$seed.log" 2>&1 || true
  grep -E "^(PASS|FAIL)" "$build/run_$seed.log" | tail -1
  grep -q "^PASS" "$build/run_$seed.log" || status=1
done
exit $status
