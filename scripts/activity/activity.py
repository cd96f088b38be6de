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
parser.add_argument("--jobs", type=int, default=3, help="Verilator threads and simulations at once")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"activity: {message}")


# NETLIST AND MODELS
# Activity of an earlier netlist must not outlive a failed run.
os.makedirs(arguments.build, exist_ok=True)
for window in ("workload", "idle"):
    activity = os.path.join(arguments.build, f"{window}.saif")
    if os.path.exists(activity):
        os.remove(activity)
start = time.time()
try:
    netlist = netlist_models.netlist_from(arguments.netlist, arguments.build)
    text = open(netlist).read()
    models = netlist_models.cell_models(netlist_models.masters_of(text), arguments.build)
except (RuntimeError, OSError) as error:
    fail(error)
if not re.search(r"^module meam_tile\b", text, re.M):
    fail(f"no module meam_tile in {netlist}")

# The power session finds a pin by its instance's name, which the activity file
# must keep. A '/' in that name would read as a level of hierarchy.
instances = re.findall(r"^\s*[A-Za-z]\w*\s+(\\\S+|\w+)\s*\(", text, re.M)
if any("/" in name for name in instances):
    fail(f"an instance name in {netlist} holds '/', which the activity file cannot carry")

# Verilator refuses an instance named like a net, as fanout-tree buffers were in
# an earlier layout. Such a net is renamed, so that the instance keeps its name.
ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)", text, re.M))
nets = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)", text, re.M))
clashes = (nets & set(instances)) - ports
if clashes:
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
    header = re.compile(r"^(\s*[A-Za-z]\w*\s+(?:\\\S+|\w+)\s*\()(.*)$")

    def rename(match):
        return match.group(0) + "_net" if match.group(0) in clashes else match.group(0)

    lines = []
    for line in text.split("\n"):
        match = header.match(line)
        if match:
            lines.append(match.group(1) + token.sub(rename, match.group(2)))
        else:
            lines.append(token.sub(rename, line))
    text = "\n".join(lines)
netlist = os.path.join(arguments.build, "netlist_renamed.v")
with open(netlist, "w") as output:
    output.write(text)
netlist_seconds = time.time() - start

# TRACE SETTINGS
# Every pin of every cell and macro is dumped as a port of its model. Names with
# a leading underscore are traced because Yosys gives them to instances
# (_123456_). The models' internal nets are switched off from their first
# declaration that is not a port. The macros' memory arrays stay out, since they
# are deeper than Verilator's default array depth for tracing.
configuration = os.path.join(arguments.build, "activity.vlt")
with open(configuration, "w") as output:
    output.write("`verilator_config\n")
    for model in models:
        path = os.path.abspath(model)
        output.write(f'lint_off -file "{path}"\n')
        module_ports = None
        first = None
        for number, line in enumerate(open(model), 1):
            header = re.match(r"\s*module\s+\w+\s*\(([^)]*)\)\s*;", line)
            if header:
                module_ports = {port.strip() for port in header.group(1).split(",")}
                first = None
                continue
            declaration = re.match(r"\s*(?:wire|reg)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", line)
            if declaration and module_ports is not None and first is None and declaration.group(1) not in module_ports:
                first = number
            if line.startswith("endmodule") and module_ports is not None:
                if first is not None:
                    output.write(f'tracing_off -file "{path}" -lines {first}-{number}\n')
                module_ports = None
    output.write(f'lint_off -file "{os.path.abspath(netlist)}"\n')

# BUILD
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "activity_tb.sv")
objects = os.path.join(arguments.build, "obj")
simulator = os.path.join(objects, "activity_sim")
start = time.time()
build = subprocess.run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--top-module", "activity_tb",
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
# Every run dumps from time zero and stops at one mark of the bench. The runs
# play the same stimulus, so they agree up to the earlier mark and a window is
# the difference of the runs that stop at its two ends.
marks = ("workload_start", "workload_end", "idle_start", "idle_end")
start = time.time()
waiting = list(marks)
running = {}
finished = {}
while waiting or running:
    while waiting and len(running) < arguments.jobs:
        name = waiting.pop(0)
        dump = os.path.join(arguments.build, f"{name}.saif")
        log = open(os.path.join(arguments.build, f"{name}.log"), "w")
        command = [os.path.abspath(simulator), f"+stop={name}", f"+dump={os.path.abspath(dump)}",
                   f"+idle_cycles={arguments.idle_cycles}"]
        running[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), dump, log)
    for name, (process, dump, log) in list(running.items()):
        if process.poll() is not None:
            log.close()
            finished[name] = (process.returncode, dump, log.name)
            del running[name]
    time.sleep(1)
simulation_seconds = time.time() - start

stops = {}
for name in marks:
    code, dump, log = finished[name]
    output = open(log).read()
    stop = re.search(rf"^MARK {name} ns (\S+)", output, re.M)
    if code != 0 or not stop:
        print("\n".join(output.splitlines()[-20:]))
        fail(f"the run to {name} did not reach its mark (log {log})")
    if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
        fail(f"the run to {name} left no activity in {dump}")
    stops[name] = (float(stop.group(1)), dump)

# WINDOWS
# Nets are listed in the same order in every run. T0 is given again from the
# window's length.
net_line = re.compile(r"^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
duration_line = re.compile(r"^\(DURATION (\d+)\)$")


def window_activity(first, last, activity):
    first_ns, first_dump = stops[first]
    last_ns, last_dump = stops[last]
    length = None
    nets = 0
    with open(first_dump) as early, open(last_dump) as late, open(activity, "w") as output:
        for number, (before, after) in enumerate(zip(early, late), 1):
            before = before.rstrip("\n")
            after = after.rstrip("\n")
            net_before = net_line.match(before)
            net_after = net_line.match(after)
            if net_before and net_after and net_before.group(1) == net_after.group(1):
                high = int(net_after.group(3)) - int(net_before.group(3))
                toggles = int(net_after.group(4)) - int(net_before.group(4))
                if high < 0 or toggles < 0 or high > length:
                    fail(f"{first} and {last} disagree at line {number}: {before.strip()} against {after.strip()}")
                output.write(f"{net_after.group(1)} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                nets += 1
                continue
            duration_before = duration_line.match(before)
            duration_after = duration_line.match(after)
            if duration_before and duration_after:
                # The dumps use Verilator's 1 ps time resolution.
                for ends_ns, duration in ((first_ns, duration_before), (last_ns, duration_after)):
                    if abs(int(duration.group(1)) / 1000.0 - ends_ns) > 1.0:
                        fail(f"a dump lasts {duration.group(1)} ps but its mark is at {ends_ns} ns")
                length = int(duration_after.group(1)) - int(duration_before.group(1))
                output.write(f"(DURATION {length})\n")
                continue
            if before != after or net_before or net_after:
                fail(f"{first_dump} and {last_dump} differ in form at line {number}")
            output.write(after + "\n")
        if next(early, None) is not None or next(late, None) is not None:
            fail(f"{first_dump} and {last_dump} differ in length")
    if length is None or nets == 0:
        fail(f"no duration or no nets in {first_dump}")
    return first_ns, last_ns, nets


start = time.time()
windows = {}
for window in ("workload", "idle"):
    activity = os.path.join(arguments.build, f"{window}.saif")
    windows[window] = window_activity(f"{window}_start", f"{window}_end", activity) + (os.path.getsize(activity),)
window_seconds = time.time() - start

# TABLE
print(f"{'window':9} {'start_ns':>10} {'end_ns':>10} {'cycles':>7} {'nets':>8} {'saif_mb':>8}")
for window, (begin, end, nets, size) in windows.items():
    print(f"{window:9} {begin:10.1f} {end:10.1f} {round((end - begin) / 0.889):7d} {nets:8d} {size / 1e6:8.1f}")
print(f"activity: netlist {netlist_seconds:.0f} s, Verilator build {build_seconds:.0f} s, "
      f"simulations {simulation_seconds:.0f} s, windows {window_seconds:.0f} s")
