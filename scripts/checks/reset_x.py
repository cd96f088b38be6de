#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys

file_list = sys.argv[1] if len(sys.argv) > 1 else "rtl/files.f"
build = sys.argv[2] if len(sys.argv) > 2 else "build/checks/reset_x"
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")

# SOURCES
try:
    with open(file_list) as listing:
        sources = [re.sub(r"//.*", "", line).strip() for line in listing]
except OSError as error:
    sys.exit(f"reset_x: {error}")
sources = [source for source in sources if source]
if not sources:
    sys.exit(f"reset_x: {file_list} names no source")
for model in sorted(glob.glob("rtl/macros/*.sv")) + ["tests/models/ICGx1_ASAP7_75t_R.sv"]:
    if model not in sources:
        sources.append(model)

# COMPILE AND RUN
os.makedirs(build, exist_ok=True)
image = os.path.join(build, "reset_x.vvp")
compile_run = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", bench] + sources,
                             capture_output=True, text=True)
if compile_run.returncode != 0:
    print("\n".join((compile_run.stdout + compile_run.stderr).splitlines()[:40]))
    sys.exit("reset_x: Icarus does not compile the RTL")

simulation = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
lines = simulation.stdout.splitlines()
start = next((number for number, line in enumerate(lines) if line.startswith("output ")), None)
verdict = next((line for line in reversed(lines) if line.startswith("reset_x:")), None)
if simulation.returncode != 0 or start is None or verdict is None:
    print(simulation.stdout[-3000:] + simulation.stderr[-2000:])
    sys.exit("reset_x: the simulation did not finish")
print("\n".join(line for line in lines[start:] if not line.startswith(bench)))
sys.exit(0 if verdict.endswith("(ok)") else 1)
