#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
parser.add_argument("--corner", action="append", default=[], help="SS or FF, optionally =SPEF")
arguments = parser.parse_args()

session = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
corners = arguments.corner or ["SS", "FF"]

# ONE SESSION PER MODE AND CORNER
rows = []
for mode in arguments.mode:
    mode_name, sdc = mode.split("=", 1)
    for corner in corners:
        corner_name, _, spef = corner.partition("=")
        environment = dict(os.environ, CHECK_DB=arguments.db, CHECK_SDC=sdc,
                           CHECK_CORNER=corner_name, CHECK_SPEF=spef)
        run = subprocess.run(["openroad", "-no_init", "-exit", session], env=environment,
                             capture_output=True, text=True)
        found = [line.split() for line in run.stdout.splitlines() if line.startswith("clock_slew ")]
        if run.returncode != 0 or not found:
            print(run.stdout[-2000:] + run.stderr[-2000:])
            sys.exit(f"clock_slew: the {mode_name} {corner_name} session failed")
        for _, clock, limit, pins, worst, over, pin in found:
            rows.append((mode_name, corner_name, clock, limit, int(pins), float(worst), int(over), pin))

# TABLE
print(f"{'mode':6} {'corner':6} {'clock':10} {'limit_ps':>8} {'pins':>6} {'worst_ps':>8} {'over':>5}  worst pin")
for mode_name, corner_name, clock, limit, pins, worst, over, pin in rows:
    print(f"{mode_name:6} {corner_name:6} {clock:10} {limit:>8} {pins:6d} {worst:8.1f} {over:5d}  {pin}")

if any(row[4] == 0 for row in rows):
    sys.exit("clock_slew: a clock reaches no pin")
if all(row[3] == "none" for row in rows):
    print("clock_slew: the SDC sets no clock-path slew limit (set_max_transition -clock_path), so there is nothing to hold the tree to; passed")
    sys.exit(0)
over = sum(row[6] for row in rows)
print(f"clock_slew: {over} clock-tree pins over their limit ({'MISS' if over else 'ok'})")
sys.exit(1 if over else 0)
