#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
parser.add_argument("--sdc", required=True, help="SDC that the flow wrote with the final layout")
parser.add_argument("--config", default="signoff/meam_tile.toml")
parser.add_argument("--run", required=True, help="name of the run that made the layout")
parser.add_argument("--pins", required=True, help="reStructuredText include for the signal pins")
parser.add_argument("--supply", required=True, help="reStructuredText include for the supply pins")
parser.add_argument("--mode", default="func")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"pins: FAIL {message}")


def stop(message):
    sys.exit(f"pins: {message}")


# LAYOUT PINS
# A pin's position is the centre of its first shape.
if not os.path.isfile(arguments.def_file):
    stop(f"no DEF {arguments.def_file}")
header = []
section = []
with open(arguments.def_file) as layout:
    for line in layout:
        if section or line.startswith("PINS "):
            section.append(line)
            if line.startswith("END PINS"):
                break
        elif line.startswith(("UNITS ", "DIEAREA ", "DESIGN ")):
            header.append(line)
if not section or not section[-1].startswith("END PINS"):
    stop(f"no complete PINS section in {arguments.def_file}")
header = "".join(header)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
design = re.search(r"^DESIGN (\S+) ;", header, re.M)
if not units or not die or not design:
    stop(f"{arguments.def_file} has no UNITS, DIEAREA or DESIGN line")
dbu = int(units.group(1))
die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())

pins = {}
supplies = {}
for entry in "".join(section[1:-1]).split(";"):
    entry = " ".join(entry.split())
    if not entry:
        continue
    name = re.match(r"- (\S+) \+ NET (\S+)", entry)
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    use = re.search(r"\+ USE (\w+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    if not name or not direction or not place or not shapes:
        stop(f"pin entry not understood: {entry[:120]}")
    if place.group(3) != "N":
        stop(f"pin {name.group(1)} has orientation {place.group(3)}; only N is read")
    x, y = int(place.group(1)), int(place.group(2))
    boxes = [(layer, x + int(xl), y + int(yl), x + int(xh), y + int(yh)) for layer, xl, yl, xh, yh in shapes]
    kind = use.group(1) if use else "SIGNAL"
    if kind in ("POWER", "GROUND"):
        supplies[name.group(1)] = (kind, boxes)
        continue
    layer, left, bottom, right, top = boxes[0]
    if left <= die_x0:
        side, position = "west", (bottom + top) / 2
    elif right >= die_x1:
        side, position = "east", (bottom + top) / 2
    elif top >= die_y1:
        side, position = "north", (left + right) / 2
    elif bottom <= die_y0:
        side, position = "south", (left + right) / 2
    else:
        fail(f"pin {name.group(1)} does not touch the die edge")
        continue
    along, across = (top - bottom, right - left) if side in ("west", "east") else (right - left, top - bottom)
    pins[name.group(1)] = {"direction": direction.group(1).lower(), "side": side, "layer": layer,
                           "position": position / dbu, "shape": f"{along / dbu:.3f} x {across / dbu:.3f}"}
if not pins:
    stop(f"no signal pins in {arguments.def_file}")

# CONSTRAINTS AS WRITTEN
# The flow writes its SDC in the session's time unit, with one port to a command.
if not os.path.isfile(arguments.sdc):
    stop(f"no SDC {arguments.sdc}")
sdc = re.sub(r"\\\n\s*", " ", open(arguments.sdc).read())
periods = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", sdc, re.M)}
if not periods:
    stop(f"no create_clock in {arguments.sdc}")
delays = {}
for command, value, clock, side, port in re.findall(
        r"^set_(input|output)_delay ([\d.-]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$",
        sdc, re.M):
    delays.setdefault(port, {}).setdefault((command, clock), {})[side] = float(value)
drivers = dict((port, cell) for cell, port in
               re.findall(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$", sdc, re.M))
loads = dict((port, float(value)) for value, port in
             re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]$", sdc, re.M))
bound = r"^set_max_delay (?:-ignore_clock_latency )?-from \[get_ports \{(\S+)\}\] ([\d.]+)$"
bounds = {port: float(value) for port, value in re.findall(bound, sdc, re.M)}

# LIMITS
# An entry without modes binds every mode.
try:
    config = tomllib.load(open(arguments.config, "rb"))
    entries = []
    if "include" in config:
        entries += tomllib.load(open(config["include"], "rb")).get("timing", {}).get("port", [])
    entries += config.get("timing", {}).get("port", [])
    clock_limits = tomllib.load(open(config["include"], "rb")).get("timing", {}).get("clock", [])
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    stop(f"the sign-off configuration cannot be read: {error}")

periods_ns = {}
for clock in clock_limits:
    if arguments.mode in clock.get("modes", [arguments.mode]):
        periods_ns.setdefault(clock["name"], clock["period_ns"])
if "clk_core" not in periods_ns or "clk_core" not in periods:
    stop("no functional period of clk_core in the limits or the SDC")
units_per_ns = periods["clk_core"] / periods_ns["clk_core"]


# PORTS AGAINST THE LIMITS
def matching(port):
    found = []
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in names) and \
                arguments.mode in entry.get("modes", [arguments.mode]):
            found.append(entry)
    return found


for port in sorted(pins):
    pin = pins[port]
    key = "input" if pin["direction"] == "input" else "output"
    timed = {clock: values for (command, clock), values in delays.get(port, {}).items() if command == key}
    pin["delays"] = timed
    pin["driver"] = drivers.get(port, "")
    pin["load"] = loads.get(port)
    for entry in matching(port):
        limited = f"{key}_ns" in entry or f"{key}_pct" in entry
        if limited and not timed:
            fail(f"{port} has an {key} limit and no {key} delay in the SDC")
        for clock, values in timed.items():
            if f"{key}_ns" in entry:
                window = [value * units_per_ns for value in entry[f"{key}_ns"]]
            elif f"{key}_pct" in entry:
                window = [value / 100 * periods[clock] for value in entry[f"{key}_pct"]]
            else:
                continue
            if "min" not in values or "max" not in values:
                fail(f"{port} has no -min and -max {key} delay on {clock}")
            elif values["min"] > window[0] + 1e-6 or values["max"] < window[1] - 1e-6:
                fail(f"{port} {key} delay on {clock} is {values['min']:g} to {values['max']:g}, "
                     f"outside the limit {window[0]:g} to {window[1]:g}")
        if "driver" in entry and pin["driver"] and entry["driver"] != pin["driver"]:
            fail(f"{port} is driven by {pin['driver']}, not {entry['driver']}")
        if "load_ff" in entry and pin["load"] is not None and abs(entry["load_ff"] - pin["load"]) > 1e-6:
            fail(f"{port} has a load of {pin['load']:g} fF, not {entry['load_ff']:g}")
    if not timed and port not in periods and port not in bounds:
        fail(f"{port} has neither a clock nor a delay bound in the SDC")


# ROWS
# Along each edge, a run of neighboring pins of one bus on one layer and in one direction is one row.
def bus_of(port):
    found = re.match(r"(.*)\[(\d+)\]$", port)
    return (found.group(1), int(found.group(2))) if found else (port, None)


def compact(indices):
    indices = sorted(indices, reverse=True)
    ranges = []
    for index in indices:
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def timing_of(port):
    pin = pins[port]
    if port in periods:
        return (f"clock, {periods[port]:g} ps", "")
    if not pin["delays"]:
        return ("asynchronous", f"bound {bounds[port]:g} ps" if port in bounds else "")
    clocks = ", ".join(sorted(pin["delays"]))
    budget = "; ".join(f"{values.get('min', 0):g} to {values.get('max', 0):g}" for clock, values in
                       sorted(pin["delays"].items()))
    return (clocks, budget)


def electrical_of(port):
    pin = pins[port]
    if pin["direction"] == "input":
        return pin["driver"]
    return f"{pin['load']:g} fF" if pin["load"] is not None else ""


rows = []
order = {"west": 0, "north": 1, "east": 2, "south": 3}
for side in sorted(order, key=order.get):
    along = sorted((pin["position"], port) for port, pin in pins.items() if pin["side"] == side)
    run = []
    for position, port in along + [(None, None)]:
        if run and port is not None:
            first = run[0]
            same = (bus_of(port)[0] == bus_of(first)[0] and
                    all(pins[port][key] == pins[first][key] for key in ("layer", "direction", "shape")) and
                    timing_of(port) == timing_of(first) and electrical_of(port) == electrical_of(first))
            if same and bus_of(port)[1] is not None:
                run.append(port)
                continue
        if run:
            base, index = bus_of(run[0])
            label = base if index is None else f"{base}[{compact(bus_of(member)[1] for member in run)}]"
            low = min(pins[member]["position"] for member in run)
            high = max(pins[member]["position"] for member in run)
            clocks, budget = timing_of(run[0])
            rows.append([f"``{label}``", pins[run[0]]["direction"], side, pins[run[0]]["layer"], pins[run[0]]["shape"],
                         f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}", str(len(run)), clocks,
                         budget, electrical_of(run[0])])
        run = [port] if port is not None else []

# SUPPLY PINS
supply_rows = []
for net, (kind, boxes) in sorted(supplies.items()):
    layers = sorted({box[0] for box in boxes})
    vertical = all(box[4] - box[2] > box[3] - box[1] for box in boxes)
    if not vertical:
        fail(f"supply pin {net} has shapes that are not vertical straps")
        continue
    centres = sorted((box[1] + box[3]) / 2 / dbu for box in boxes)
    widths = sorted({(box[3] - box[1]) / dbu for box in boxes})
    steps = sorted({round(upper - lower, 3) for lower, upper in zip(centres, centres[1:])})
    span = (min(box[2] for box in boxes) / dbu, max(box[4] for box in boxes) / dbu)
    supply_rows.append([net, ", ".join(layers), str(len(boxes)), ", ".join(f"{width:.3f}" for width in widths),
                        ", ".join(f"{step:.3f}" for step in steps), f"{centres[0]:.3f} to {centres[-1]:.3f}",
                        f"{span[0]:.3f} to {span[1]:.3f}"])
if sorted(supplies) != ["VDD", "VSS"]:
    fail(f"supply pins {sorted(supplies)}, not VDD and VSS")

if failures:
    sys.exit(f"pins: {len(failures)} failures; {arguments.pins} and {arguments.supply} are left as they were")


# TABLES
def table(title, heading, body, note):
    lines = [f".. Generated by scripts/integration/pins.py from the DEF and SDC of run {arguments.run}. {note}", "",
             f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [heading] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


note = "Written by make integration; edit the generator, not this file."
with open(arguments.pins + ".new", "w") as output:
    output.write(table(f"Signal pins of run {arguments.run}",
                       ["ports", "dir", "edge", "layer", "width x depth (um)",
                        "centre along the edge (um)", "pins", "clock",
                        "delay, min to max (ps)", "driver or load"], rows, note))
os.replace(arguments.pins + ".new", arguments.pins)
with open(arguments.supply + ".new", "w") as output:
    output.write(table(f"Supply pins of run {arguments.run}",
                       ["net", "layer", "straps", "width (um)", "pitch (um)", "x of the centres (um)",
                        "y extent (um)"], supply_rows, note))
os.replace(arguments.supply + ".new", arguments.supply)

print(f"pins: {len(pins)} signal pins in {len(rows)} rows, {len(supplies)} supply nets, run {arguments.run}")
