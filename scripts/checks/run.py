#!/usr/bin/env python3
import os
import subprocess
import sys
import time

environment = os.environ
results = environment.get("FLOW_RESULTS", "build/meam_tile/results/asap7/meam_tile/base")
logs = environment.get("CHECK_LOGS", "build/checks")
floorplan = environment.get("FLOORPLAN_DB", os.path.join(results, "2_floorplan.odb"))
routed = environment.get("CHECK_LAYOUT", "routed") == "routed"
if routed:
    database = environment.get("LAYOUT_DB", os.path.join(results, "6_final.odb"))
    parasitics = environment.get("LAYOUT_SPEF", os.path.join(results, "6_final.spef"))
else:
    database = environment.get("LAYOUT_DB", os.path.join(results, "3_place.odb"))
    parasitics = ""
session = ["openroad", "-no_init", "-exit"]
python = [sys.executable]

# CHECKS
checks = {
    "stage_slack": (session + ["scripts/checks/stage_slack.tcl"],
                    {"CHECK_DB": database, "CHECK_SDC": "constraints/func.sdc", "CHECK_SPEF": parasitics,
                     "CHECK_LIMIT_PS": "150"}),
    "fanout": (session + ["scripts/checks/fanout.tcl"],
               {"CHECK_DB": database, "CHECK_FANOUT_LIMIT": "16"}),
    "slvt_share": (session + ["scripts/checks/slvt_share.tcl"],
                   {"CHECK_DB": database, "CHECK_SLVT_LIMIT": "25"}),
    "utilization": (session + ["scripts/checks/utilization.tcl"],
                    {"CHECK_DB": floorplan, "CHECK_CELL_DB": environment.get("SYNTH_DB", os.path.join(results, "1_synth.odb")),
                     "CHECK_UTIL_TARGET": "52", "CHECK_UTIL_TOLERANCE": "1"}),
    "clock_slew": (python + ["scripts/checks/clock_slew.py", "--db", database,
                             "--mode", "func=constraints/func.sdc", "--mode", "shift=constraints/shift.sdc",
                             "--corner", f"SS={parasitics}", "--corner", f"FF={parasitics}"], {}),
    "idle_power": (python + ["scripts/checks/idle_power.py", "--db", database, "--sdc", "constraints/func.sdc",
                             "--spef", parasitics, "--corner", "TT", "--corner", "SS",
                             "--scope", environment.get("ACTIVITY_SCOPE", "activity_tb/dut"),
                             "--workload", environment.get("WORKLOAD_ACTIVITY", "build/checks/activity/workload.saif"),
                             "--idle", environment.get("IDLE_ACTIVITY", "build/checks/activity/idle.saif")], {}),
    "reset_x": (python + ["scripts/checks/reset_x.py", "rtl/files.f", os.path.join(logs, "reset_x")], {}),
    "scan_shift": (python + ["scripts/checks/scan_shift.py", database, "--build", os.path.join(logs, "scan_shift")], {}),
}

selected = sys.argv[1:] or list(checks)
unknown = [name for name in selected if name not in checks]
if unknown:
    sys.exit(f"checks: no check named {', '.join(unknown)}; there are {', '.join(checks)}")

# RUN
os.makedirs(logs, exist_ok=True)
banner = ("OpenROAD ", "Features included", "This program is licensed", "Components of this program", "[INFO")
summary = []
for name in selected:
    command, settings = checks[name]
    print(f"== {name}", flush=True)
    start = time.time()
    run = subprocess.run(command, env=dict(environment, **settings), capture_output=True, text=True)
    with open(os.path.join(logs, f"{name}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in (run.stdout + run.stderr).splitlines():
        if not line.startswith(banner):
            print(line)
    summary.append((name, run.returncode, time.time() - start))

# SUMMARY
print(f"\n{'check':12} {'result':6} {'seconds':>8}")
for name, code, seconds in summary:
    print(f"{name:12} {'pass' if code == 0 else 'FAIL':6} {seconds:8.0f}")
failed = sum(code != 0 for _, code, _ in summary)
print(f"checks: {len(summary) - failed} of {len(summary)} passed, {'layout routed' if routed else 'layout placed'} ({database})")
sys.exit(1 if failed else 0)
