#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="final database")
parser.add_argument("--parasitics", required=True, help="folder of the extracted SPEF of each corner, CORNER.spef")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--corners", default="SS,TT,FF")
parser.add_argument("--run", required=True, help="name of the run that made the layout")
parser.add_argument("--out", required=True, help="folder for the report and the session logs")
parser.add_argument("--include", required=True, help="reStructuredText include for the integration notes")
parser.add_argument("--jobs", type=int, default=2, help="sessions at once, each about 3 GB")
parser.add_argument("--config", default="signoff/meam_tile.toml")
parser.add_argument("--mode", default="func")
arguments = parser.parse_args()

PORT_SKEW_PCT = 5.0  # sign-off's limit against the clock's mean latency


def stop(message):
    sys.exit(f"clocks: {message}")


# PERIODS FROM THE LIMITS
try:
    config = tomllib.load(open(arguments.config, "rb"))
    clocks = tomllib.load(open(config["include"], "rb"))["timing"]["clock"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    stop(f"no clock periods in the sign-off configuration: {error}")
PERIOD_PS = {}
for clock in clocks:
    if arguments.mode in clock.get("modes", [arguments.mode]):
        PERIOD_PS.setdefault(clock["name"], 1000.0 * clock["period_ns"])
if not PERIOD_PS:
    stop(f"no clock of mode {arguments.mode} in the limits")

# INPUTS
corners = arguments.corners.split(",")
spefs = [os.path.join(arguments.parasitics, f"{corner}.spef") for corner in corners]
for path in [arguments.db, arguments.sdc] + spefs:
    if not os.path.isfile(path):
        stop(f"no {path}")
os.makedirs(arguments.out, exist_ok=True)
session = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clocks.tcl")

# SESSIONS
waiting = list(corners)
running = {}
finished = {}
start = time.time()
while waiting or running:
    while waiting and len(running) < arguments.jobs:
        corner = waiting.pop(0)
        report = os.path.join(arguments.out, f"clocks_{corner}.txt")
        if os.path.exists(report):
            os.remove(report)
        log = open(os.path.join(arguments.out, f"clocks_{corner}.log"), "w")
        environment = dict(os.environ, CHECK_DB=arguments.db, CHECK_CORNER=corner, CHECK_SDC=arguments.sdc,
                           CHECK_PARASITICS=os.path.join(arguments.parasitics, f"{corner}.spef"),
                           CHECK_REPORT=report, TMPDIR="/tmp")
        process = subprocess.Popen(["openroad", "-no_init", "-threads", "1", "-exit", session], env=environment,
                                   stdout=log, stderr=subprocess.STDOUT)
        running[corner] = (process, report, log, time.time())
    for corner, (process, report, log, began) in list(running.items()):
        if process.poll() is not None:
            log.close()
            finished[corner] = (process.returncode, report, log.name, time.time() - began)
            del running[corner]
    time.sleep(2)

# READ
registers = {}
macros = {}
ports = {}
for corner in corners:
    code, report, log, seconds = finished[corner]
    if code != 0 or not os.path.isfile(report):
        print("".join(open(log).readlines()[-20:]))
        stop(f"the session at {corner} failed (log {log})")
    lines = open(report).read().splitlines()
    if not lines or not lines[0].startswith("corner "):
        stop(f"{report} is empty or has no corner line")
    for line in lines[1:]:
        fields = line.split()
        if fields[0] in ("registers", "macros"):
            table = registers if fields[0] == "registers" else macros
            if fields[2] != "0":
                table[(corner, fields[1])] = [int(fields[2])] + [float(value) for value in fields[3:7]]
        elif fields[0] == "port_register":
            interface, clock, latency, offset = fields[1], fields[2], float(fields[3]), float(fields[4])
            ports.setdefault((interface, clock), {}).setdefault(corner, []).append((latency, offset, fields[5]))
        elif fields[0] in ("ports", "macro_pin"):
            continue
        else:
            stop(f"line not understood in {report}: {line}")
    for clock in PERIOD_PS:
        if (corner, clock) not in registers:
            stop(f"no register latencies of {clock} at {corner} in {report}")

# TABLES
rows_insertion = []
for clock in PERIOD_PS:
    for corner in corners:
        count, low, median, high, mean = registers[(corner, clock)]
        macro = macros.get((corner, clock))
        rows_insertion.append([clock, corner, f"{count}", f"{low:.0f} / {median:.0f} / {high:.0f}", f"{mean:.0f}",
                               f"{macro[0]}" if macro else "0",
                               f"{macro[1]:.0f} / {macro[2]:.0f} / {macro[3]:.0f}" if macro else ""])

# A register on the paths of two interfaces counts once in the row of all port registers.
for (interface, clock), by_corner in list(ports.items()):
    for corner, entries in by_corner.items():
        every = ports.setdefault(("all", clock), {}).setdefault(corner, [])
        names = {entry[2] for entry in every}
        every += [entry for entry in entries if entry[2] not in names]

rows_ports = []
misses = {}
for (interface, clock), by_corner in ports.items():
    limit = PORT_SKEW_PCT / 100 * PERIOD_PS[clock]
    for corner in corners:
        entries = by_corner.get(corner, [])
        if not entries:
            stop(f"no {interface} port registers on {clock} at {corner}")
        latencies = [entry[0] for entry in entries]
        worst = max(entries, key=lambda entry: abs(entry[1]))
        over = sum(abs(entry[1]) > limit for entry in entries)
        if interface == "all":
            misses[(clock, corner)] = (over, len(entries))
        rows_ports.append([interface, clock, corner, f"{len(entries)}", f"{min(latencies):.0f} to {max(latencies):.0f}",
                           f"{max(latencies) - min(latencies):.0f}", f"{worst[1]:+.0f}", f"{over}", f"{limit:.0f}",
                           worst[2]])

# REPORT
report = os.path.join(arguments.out, "clocks.rpt")
with open(report, "w") as output:
    output.write(f"Clock latency of run {arguments.run}: {arguments.db}\n")
    output.write(f"Constraints {arguments.sdc}; parasitics {arguments.parasitics}/CORNER.spef; latency is the mean of "
                 f"early and late arrival, in ps\n\n")
    output.write(f"{'clock':9} {'corner':6} {'registers':>9} {'min':>6} {'median':>6} {'max':>6} {'mean':>6} "
                 f"{'macro pins':>10} {'min':>6} {'median':>6} {'max':>6}\n")
    for clock in PERIOD_PS:
        for corner in corners:
            count, low, median, high, mean = registers[(corner, clock)]
            macro = macros.get((corner, clock), [0, 0, 0, 0, 0])
            output.write(f"{clock:9} {corner:6} {count:9d} {low:6.1f} {median:6.1f} {high:6.1f} {mean:6.1f} "
                         f"{macro[0]:10d} {macro[1]:6.1f} {macro[2]:6.1f} {macro[3]:6.1f}\n")
    output.write(f"\nPort registers against the mean latency of their clock (limit {PORT_SKEW_PCT:g}% of the period)\n")
    output.write(f"{'interface':9} {'clock':9} {'corner':6} {'regs':>5} {'latency':>15} {'spread':>7} {'worst':>7} "
                 f"{'over':>5} {'limit':>6}  worst register\n")
    for row in rows_ports:
        output.write(f"{row[0]:9} {row[1]:9} {row[2]:6} {row[3]:>5} {row[4]:>15} {row[5]:>7} {row[6]:>7} {row[7]:>5} "
                     f"{row[8]:>6}  {row[9]}\n")
    output.write("\n")
    for (clock, corner), (over, total) in misses.items():
        output.write(f"{clock} at {corner}: {over} of {total} port registers over the limit\n")
    output.write("sessions: " + ", ".join(f"{corner} {finished[corner][3]:.0f} s" for corner in corners) + "\n")


# INCLUDE
def table(title, heading, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [heading] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


with open(arguments.include + ".new", "w") as output:
    output.write(f".. Generated by scripts/integration/clocks.py from run {arguments.run}, one session per corner with "
                 f"that corner's extracted parasitics. Written by make integration; edit the generator, not this "
                 f"file.\n\n")
    output.write(table(f"Clock latency in ps, run {arguments.run}",
                       ["clock", "corner", "registers", "min / median / max", "mean", "SRAM clock pins",
                        "min / median / max"], rows_insertion))
    output.write("\n")
    output.write(table(f"Port registers against the mean latency of their clock, run {arguments.run}",
                       ["interface", "clock", "corner", "registers", "latency (ps)", "spread (ps)",
                        "worst offset (ps)", "over the limit", "limit (ps)"], [row[:-1] for row in rows_ports]))
os.replace(arguments.include + ".new", arguments.include)

print(open(report).read(), end="")
