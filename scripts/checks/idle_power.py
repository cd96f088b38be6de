#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")


# One power session on one activity file. Returns the groups of report_power (watts) and the
# percentage of pins that the activity annotated.
def power_groups(db, sdc, spef, corner, scope, activity):
    if not os.path.isfile(activity):
        sys.exit(f"idle_power: no activity file {activity}")
    if os.path.getsize(activity) == 0:
        sys.exit(f"idle_power: the activity file {activity} is empty")
    with tempfile.NamedTemporaryFile(suffix=".json") as result:
        environment = dict(os.environ, CHECK_DB=db, CHECK_SDC=sdc, CHECK_SPEF=spef, CHECK_CORNER=corner,
                           CHECK_SCOPE=scope, CHECK_ACTIVITY=activity, CHECK_POWER_JSON=result.name)
        run = subprocess.run(["openroad", "-no_init", "-exit", SESSION], env=environment,
                             capture_output=True, text=True)
        try:
            groups = json.load(open(result.name))
        except ValueError:
            groups = None
    if run.returncode != 0 or not groups:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        sys.exit(f"idle_power: the session on {activity} failed")

    # Pin counts from report_activity_annotation
    annotated = re.search(r"^(?:vcd|saif)\s+(\d+)$", run.stdout, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", run.stdout, re.MULTILINE)
    if not unannotated:
        print(run.stdout[-2000:])
        sys.exit(f"idle_power: no activity annotation report for {activity}")
    annotated = int(annotated.group(1)) if annotated else 0
    share = 100.0 * annotated / max(annotated + int(unannotated.group(1)), 1)
    return groups, share


def power(db, sdc, spef, corner, scope, activity):
    groups, share = power_groups(db, sdc, spef, corner, scope, activity)
    cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    return cells, groups["Macro"]["total"], share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--corner", action="append", default=[], help="a corner to judge, TT and SS if none")
    parser.add_argument("--scope", required=True)
    # Both activity files come from simulations of the final netlist by make activity, each a VCD
    # or SAIF of the design under --scope: the workload case, and an idle window in which the
    # tables are loaded, both streams stay empty and both clocks run.
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--limit", type=float, default=15.0, help="idle as a percentage of full load")
    parser.add_argument("--annotated", type=float, default=95.0, help="least percentage of annotated pins")
    arguments = parser.parse_args()

    # The requirements name no corner for the target, so it holds at the typical corner and at the slow one,
    # where leakage is highest.
    missed = []
    for corner in arguments.corner or ["TT", "SS"]:
        settings = (arguments.db, arguments.sdc, arguments.spef, corner, arguments.scope)
        workload_cells, workload_macros, workload_share = power(*settings, arguments.workload)
        idle_cells, idle_macros, idle_share = power(*settings, arguments.idle)

        # TABLE
        print(f"{'run':9} {'corner':6} {'cells_mw':>10} {'macros_mw':>10} {'annotated':>10}")
        print(f"{'workload':9} {corner:6} {1e3 * workload_cells:10.4f} {1e3 * workload_macros:10.4f} {workload_share:9.1f}%")
        print(f"{'idle':9} {corner:6} {1e3 * idle_cells:10.4f} {1e3 * idle_macros:10.4f} {idle_share:9.1f}%")

        if min(workload_share, idle_share) < arguments.annotated:
            sys.exit(f"idle_power: under {arguments.annotated:g}% of pins annotated at {corner}; check --scope")
        ratio = 100.0 * idle_cells / workload_cells
        verdict = "ok" if ratio <= arguments.limit else "MISS"
        if verdict != "ok":
            missed.append(corner)
        print(f"idle_power: standard-cell idle power is {ratio:.1f}% of full load against at most {arguments.limit:g}% ({verdict}), {corner}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
