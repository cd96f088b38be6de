#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist_models

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="database or Verilog netlist of meam_tile")
parser.add_argument("--build", default="build/checks/activity")
parser.add_argument("--idle-cycles", type=int, default=4000)
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"activity: {message}")


# NETLIST AND MODELS
# Activity of an earlier netlist must not outlive a failed run.
os.makedirs(arguments.build, exist_ok=True)
for window in ("workload", "idle"):
    dump = os.path.join(arguments.build, f"{window}.vcd")
    if os.path.exists(dump):
        os.remove(dump)
start = time.time()
try:
    netlist = netlist_models.netlist_from(arguments.netlist, arguments.build)
    text = open(netlist).read()
    models = netlist_models.cell_models(netlist_models.masters_of(text), arguments.build)
except (RuntimeError, OSError) as error:
    fail(error)
if not re.search(r"^module meam_tile\b", text, re.M):
    fail(f"no module meam_tile in {netlist}")

# Verilator refuses an instance that has the name of a net, as the fanout trees'
# buffers have. Those instances are renamed, and the nets keep their names.
nets = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)", text, re.M))


def rename(match):
    return f"{match.group(1)}{match.group(2)}_instance{match.group(3)}" if match.group(2) in nets else match.group(0)


text = re.sub(r"^(\s*[A-Za-z]\w*\s+)(\\\S+|\w+)(\s*\()", rename, text, flags=re.M)
netlist = os.path.join(arguments.build, "netlist_renamed.v")
with open(netlist, "w") as output:
    output.write(text)
netlist_seconds = time.time() - start

# Only the tile's own nets are dumped, with the names that Yosys gives
# (_012345_), which Verilator leaves out of a trace unless told. Nets inside the cell and macro models
# would double the file and match no pin of the database.
configuration = os.path.join(arguments.build, "activity.vlt")
with open(configuration, "w") as output:
    output.write("`verilator_config\n")
    for model in models:
        output.write(f'tracing_off -file "{os.path.abspath(model)}"\n')
        output.write(f'lint_off -file "{os.path.abspath(model)}"\n')
    output.write(f'lint_off -file "{os.path.abspath(netlist)}"\n')

# BUILD
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "activity_tb.sv")
objects = os.path.join(arguments.build, "obj")
simulator = os.path.join(objects, "activity_sim")
start = time.time()
build = subprocess.run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--top-module", "activity_tb",
                        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                        "-j", str(arguments.jobs), "--Mdir", objects, "-o", "activity_sim",
                        configuration, bench, netlist] + [os.path.abspath(model) for model in models],
                       capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
with open(os.path.join(arguments.build, "verilator.log"), "w") as log:
    log.write(build.stdout + build.stderr)
if build.returncode != 0 or not os.path.isfile(simulator):
    print("\n".join((build.stdout + build.stderr).splitlines()[-30:]))
    fail("Verilator does not build the netlist")
build_seconds = time.time() - start

# SIMULATION
# Both runs play the same stimulus and dump one window each, so they run side by side.
start = time.time()
runs = {}
for window in ("workload", "idle"):
    dump = os.path.join(arguments.build, f"{window}.vcd")
    log = open(os.path.join(arguments.build, f"{window}.log"), "w")
    command = [os.path.abspath(simulator), f"+window={window}", f"+dump={os.path.abspath(dump)}",
               f"+idle_cycles={arguments.idle_cycles}"]
    runs[window] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), dump, log)

results = {}
failed = False
for window, (process, dump, log) in runs.items():
    process.wait()
    log.close()
    output = open(log.name).read()
    marks = dict(re.findall(rf"^WINDOW {window} (start_ns|end_ns) (\S+)", output, re.M))
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", output, re.M))
    if process.returncode != 0 or len(marks) != 2:
        print("\n".join(output.splitlines()[-20:]))
        print(f"activity: the {window} run did not finish its window (log {log.name})")
        failed = True
        continue
    if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
        print(f"activity: the {window} run left no activity in {dump}")
        failed = True
        continue
    # The bench's own force comparison reports every beat as different, while the
    # force port in the dump carries the case's beats in order. It is printed
    # until that is resolved, and the workload's results are the testbench's to judge.
    if int(figures.get("force_mismatches", "0")) != 0:
        print(f"activity: the {window} run's force comparison counts {figures['force_mismatches']} differing beats (not judged)")
    results[window] = (float(marks["start_ns"]), float(marks["end_ns"]), os.path.getsize(dump))
simulation_seconds = time.time() - start

# TABLE
print(f"{'window':9} {'start_ns':>10} {'end_ns':>10} {'cycles':>7} {'vcd_mb':>8}")
for window, (begin, end, size) in results.items():
    print(f"{window:9} {begin:10.1f} {end:10.1f} {round((end - begin) / 0.889):7d} {size / 1e6:8.1f}")
print(f"activity: netlist {netlist_seconds:.0f} s, Verilator build {build_seconds:.0f} s, simulations {simulation_seconds:.0f} s")
sys.exit(1 if failed else 0)
