#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${1:-2}
shift || true
build=$root/build/ctrl/cases_L${lanes}

cases=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  cases="$cases $1"
  shift
done
[ "$1" = "--" ] && shift
cases=${cases:-workload}

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GL=$lanes --top-module tb_cases \
  -Mdir "$build" -o sim \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" "$root"/rtl/macros/*.sv \
  $(sed "s|^|$root/|" "$root/rtl/files.f") \
  "$root/tests/unit/ctrl/tb_cases.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
cd "$root"
for name in $cases; do
  log=$build/$name$(echo "$*" | tr -c 'a-z0-9\n' '_').log
  "$build/sim" +case=tests/cases/$name "$@" > "$log" 2>&1 || true
  grep -E "pass:|worst|lowest|^(PASS|FAIL)" "$log" | tail -12
  grep -q "^PASS" "$log" || status=1
done
exit $status
