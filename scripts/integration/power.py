#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import sys
import time
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import idle_power

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="final database")
parser.add_argument("--spef", required=True, help="parasitics of the final layout")
parser.add_argument("--netlist", required=True, help="Verilog netlist of the final layout, for the macro count")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--scope", default="activity_tb/dut")
parser.add_argument("--workload", required=True, help="activity of the workload window, from make activity")
parser.add_argument("--idle", required=True, help="activity of the idle window, from make activity")
parser.add_argument("--corners", default="TT,SS")
parser.add_argument("--config", default="signoff/meam_tile.toml")
parser.add_argument("--instances", type=int, default=32, help="tiles on the die")
parser.add_argument("--limit", type=float, default=15.0, help="idle standard-cell power as a percentage of full load")
parser.add_argument("--annotated", type=float, default=95.0, help="least percentage of annotated pins")
parser.add_argument("--run", required=True, help="name of the run that made the layout")
parser.add_argument("--report", required=True)
parser.add_argument("--include", required=True, help="reStructuredText include for the integration notes")
parser.add_argument("--jobs", type=int, default=2, help="sessions at once, each about 4 GB")
arguments = parser.parse_args()


def stop(message):
    sys.exit(f"power: {message}")


corners = arguments.corners.split(",")
for path in (arguments.db, arguments.spef, arguments.netlist, arguments.sdc, arguments.workload, arguments.idle,
             arguments.config):
    if not os.path.isfile(path):
        stop(f"no {path}")

# MACRO ALLOWANCE
# Sign-off's IR analysis adds this power to each macro on top of its Liberty figure.
try:
    config = tomllib.load(open(arguments.config, "rb"))
    limits = tomllib.load(open(config["include"], "rb"))
    allowance_mw = limits["power"]["macro_mw"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    stop(f"no macro power allowance in the sign-off configuration: {error}")
masters = {}
for line in open(arguments.netlist):
    words = line.split(None, 1)
    if words and words[0] in allowance_mw:
        masters[words[0]] = masters.get(words[0], 0) + 1
if not masters:
    stop(f"no macro of the allowance list in {arguments.netlist}")
allowance_tile = sum(number * allowance_mw[master] for master, number in masters.items())

# IDLE_POWER SESSIONS
windows = {"full load": arguments.workload, "idle": arguments.idle}
start = time.time()
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    futures = {(corner, window): pool.submit(idle_power.power_groups, arguments.db, arguments.sdc, arguments.spef,
                                             corner, arguments.scope, activity)
               for corner in corners for window, activity in windows.items()}
    results = {key: future.result() for key, future in futures.items()}
seconds = time.time() - start

# FIGURES IN MW
CELLS = ("Sequential", "Combinational", "Clock")
figures = {}
for (corner, window), (groups, share) in results.items():
    if share < arguments.annotated:
        stop(f"{share:.1f}% of pins annotated at {corner} in the {window} window, under {arguments.annotated:g}%; "
             f"check --scope")
    missing = [group for group in CELLS + ("Macro",) if group not in groups]
    if missing:
        stop(f"report_power gave no group {', '.join(missing)} at {corner}")
    cells = {group: 1e3 * groups[group]["total"] for group in CELLS}
    figures[(corner, window)] = {"cells": sum(cells.values()), "macros": 1e3 * groups["Macro"]["total"],
                                 "groups": cells, "share": share,
                                 "leakage": 1e3 * sum(groups[group]["leakage"] for group in CELLS)}

# REPORT
tiles = arguments.instances
lines = [f"Power of run {arguments.run}: {arguments.db}",
         f"Parasitics {arguments.spef}; constraints {arguments.sdc}",
         f"Activity: full load {arguments.workload}, idle {arguments.idle}",
         "Macro power rests on the abstract SRAM models (typical view only, used at every corner): an estimate.",
         "",
         f"{'corner':6} {'window':9} {'seq_mw':>8} {'comb_mw':>8} {'clock_mw':>8} {'cells_mw':>8} {'leak_mw':>8} "
         f"{'macro_mw':>8} {'total_mw':>8} {'x' + str(tiles) + '_mw':>8} {'annotated':>9}"]
for corner in corners:
    for window in windows:
        entry = figures[(corner, window)]
        total = entry["cells"] + entry["macros"]
        groups = entry["groups"]
        lines.append(f"{corner:6} {window:9} {groups['Sequential']:8.2f} {groups['Combinational']:8.2f} "
                     f"{groups['Clock']:8.2f} {entry['cells']:8.2f} {entry['leakage']:8.3f} "
                     f"{entry['macros']:8.2f} {total:8.2f} {tiles * total:8.1f} {entry['share']:8.1f}%")
lines.append("")
met = {}
for corner in corners:
    idle = figures[(corner, "idle")]["cells"]
    full = figures[(corner, "full load")]["cells"]
    ratio = 100 * idle / full
    met[corner] = ratio <= arguments.limit
    verdict = "ok" if met[corner] else "MISS"
    lines.append(f"idle standard-cell power at {corner}: {ratio:.1f}% of full load ({idle:.2f} of {full:.2f} mW) "
                 f"against at most {arguments.limit:g}% ({verdict})")
lines.append("")
lines.append("Macro allowance of sign-off's IR analysis (estimates, abstract models):")
for master, number in sorted(masters.items()):
    lines.append(f"  {master:22} {number:3d} x {allowance_mw[master]:4.1f} mW")
lines.append(f"  per tile {allowance_tile:.1f} mW, for {tiles} tiles {tiles * allowance_tile:.0f} mW")
lines.append(f"sessions: {len(results)} in {seconds:.0f} s")
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as output:
    output.write("\n".join(lines) + "\n")


# INCLUDE
def table(title, heading, body):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [heading] + body:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(text) + "\n"


rows = []
for corner in corners:
    for window in windows:
        entry = figures[(corner, window)]
        total = entry["cells"] + entry["macros"]
        rows.append([corner, window, f"{entry['cells']:.2f}", f"{entry['macros']:.2f}", f"{total:.2f}",
                     f"{tiles * entry['cells']:.0f}", f"{tiles * entry['macros']:.0f}", f"{tiles * total:.0f}"])
ratios = [[corner, f"{figures[(corner, 'idle')]['cells']:.2f}", f"{figures[(corner, 'full load')]['cells']:.2f}",
           f"{100 * figures[(corner, 'idle')]['cells'] / figures[(corner, 'full load')]['cells']:.1f}%",
           f"{arguments.limit:g}%", "met" if met[corner] else "missed"] for corner in corners]
with open(arguments.include + ".new", "w") as output:
    output.write(f".. Generated by scripts/integration/power.py from run {arguments.run} with the workload and idle "
                 f"activity of make activity. Written by make power; edit the generator, not this file.\n\n")
    output.write(table(f"Power in mW, run {arguments.run} (macro figures are estimates)",
                       ["corner", "window", "cells", "macros", "tile", f"cells x {tiles}", f"macros x {tiles}",
                        f"die, {tiles} tiles"], rows))
    output.write("\n")
    output.write(table(f"Idle standard-cell power, run {arguments.run}",
                       ["corner", "idle (mW)", "full load (mW)", "idle share", "limit", "result"], ratios))
    output.write("\n")
    allowance_rows = [[master, f"{number}", f"{allowance_mw[master]:.1f}", f"{number * allowance_mw[master]:.1f}"]
                      for master, number in sorted(masters.items())]
    allowance_rows.append(["per tile", "", "", f"{allowance_tile:.1f}"])
    allowance_rows.append([f"{tiles} tiles", "", "", f"{tiles * allowance_tile:.0f}"])
    output.write(table(f"SRAM power allowance of the sign-off limits in mW, instances of run {arguments.run} "
                       f"(estimates)", ["macro", "instances", "each", "total"], allowance_rows))
os.replace(arguments.include + ".new", arguments.include)

print(open(arguments.report).read(), end="")
if not all(met.values()):
    stop(f"idle standard-cell power over {arguments.limit:g}% of full load")
