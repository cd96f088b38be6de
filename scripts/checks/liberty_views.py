#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser(
    formatter_class=argparse.RawDescriptionHelpFormatter,
    description="Hold the block's timing models to its own timing, one OpenROAD session a corner.",
    epilog="""On a bad model, reusing the measurements of an earlier run:

    sed -f tests/cases/checks/liberty_views_setup_edited.sed VIEWS/meam_tile_SS.lib > /tmp/edited.lib
    scripts/checks/liberty_views.py --views VIEWS --corner SS --liberty SS=/tmp/edited.lib --measured

must fail on the edited arc alone.""")
parser.add_argument("--views", required=True, help="the views folder, with its models and check/ folder")
parser.add_argument("--db", help="routed database; needed unless --measured")
parser.add_argument("--sdc", help="the SDC the models were written from; needed unless --measured")
parser.add_argument("--corner", action="append", required=True, help="CORNER or CORNER=SPEF")
parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE in place of VIEWS/meam_tile_CORNER.lib")
parser.add_argument("--measured", action="store_true", help="reuse VIEWS/check/measured_CORNER.tsv")
parser.add_argument("--report", help="also write the output to this file")
parser.add_argument("--tolerance", type=float, default=1.0, help="setup and hold, ps")
parser.add_argument("--output-tolerance", type=float, default=3.0, help="clock to output, ps")
arguments = parser.parse_args()

# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ValueError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif symbol is not None:
            yield (symbol, symbol)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def parse_group(stream, group):
    # A statement is 'name : value ;', 'name ( args ) ;' or 'name ( args ) { ... }'.
    while True:
        kind, value = next(stream)
        if kind == "}":
            return group
        if kind != "word":
            raise ValueError(f"unexpected {value!r} in {group.kind}")
        name = value
        kind, value = next(stream)
        if kind == ":":
            parts = []
            kind, value = next(stream)
            while kind != ";":
                parts.append(value)
                kind, value = next(stream)
            group.attributes[name] = " ".join(parts)
            continue
        if kind != "(":
            raise ValueError(f"unexpected {value!r} after {name}")
        names = []
        kind, value = next(stream)
        while kind != ")":
            if kind not in (",",):
                names.append(value)
            kind, value = next(stream)
        kind, value = next(stream)
        if kind == ";":
            group.attributes.setdefault(name, names)
            continue
        if kind != "{":
            raise ValueError(f"unexpected {value!r} after {name}(...)")
        group.groups.append(parse_group(stream, Group(name, names)))


def read_liberty(path):
    with open(path) as source:
        stream = tokens(source.read())
    kind, value = next(stream)
    if (kind, value) != ("word", "library"):
        raise ValueError("the file does not start with a library group")
    top = Group("root", [])
    parse_group(iter([("word", "library")] + list(stream) + [("}", "}")]), top)
    if len(top.groups) != 1:
        raise ValueError("expected one library group")
    return top.groups[0]


def numbers(text):
    return [float(value) for value in ",".join(text).replace(" ", "").split(",") if value != ""]


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table sizes differ")
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= load)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


# Arcs keyed by port, arc, edge and clock, in ps
def model_arcs(path, loads):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"time unit {library.attributes.get('time_unit')}, expected 1ps")
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, expected one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(member for member in group.groups if member.kind == "pin")
    arcs = {}
    for pin in pins:
        port = pin.names[0]
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            tables = {group.kind: group for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                arc = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table is None or table.names != ["scalar"]:
                        raise ValueError(f"{port} {arc} has no scalar {edge}_constraint")
                    arcs[(port, arc, edge, clock)] = numbers(table.attributes["values"])[0]
            elif kind == "rising_edge":
                if port not in loads:
                    raise ValueError(f"{port}: no load measured for the output")
                # A reader of the model adds the pin's own capacitance, the block's wiring, to the load on the net.
                load = loads[port] + float(pin.attributes.get("capacitance", "0"))
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        raise ValueError(f"{port} has no cell_{edge}")
                    arcs[(port, "clock_to_output", edge, clock)] = interpolate(
                        numbers(table.attributes["index_1"]), numbers(table.attributes["values"]), load)
            else:
                raise ValueError(f"{port}: timing type {kind} is not read by this check")
    return arcs


# MEASUREMENTS
def flow_libraries(corner):
    lists = {"SS": "WC_NLDM_LIB_FILES", "TT": "TC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
    if corner not in lists:
        sys.exit(f"liberty_views: no cell libraries for corner {corner}")
    files = []
    for variable in (lists[corner], "ADDITIONAL_LIBS"):
        run = subprocess.run(["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
                              "DESIGN_CONFIG=flow/config.mk", f"print-{variable}"], capture_output=True, text=True)
        found = [line for line in run.stdout.splitlines() if line.startswith(f"{variable}: ")]
        if run.returncode != 0 or len(found) != 1 or not found[0].split(": ", 1)[1].strip():
            sys.exit(f"liberty_views: the flow gives no {variable}\n{run.stderr[-1000:]}")
        files.extend(found[0].split(": ", 1)[1].split())
    return files


def measure(corner, spef, table):
    missing = [path for path in (arguments.db, arguments.sdc, spef) if not path or not os.path.exists(path)]
    if missing:
        return f"{corner}: missing {', '.join(str(path) for path in missing)}"
    session = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_views.tcl")
    environment = dict(os.environ, CHECK_DB=arguments.db, CHECK_SDC=arguments.sdc, CHECK_SPEF=spef,
                       CHECK_CORNER=corner, CHECK_OUT=table, CHECK_LIBS=" ".join(flow_libraries(corner)))
    log = os.path.join(os.path.dirname(table), f"liberty_views_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    with open(log, "w") as output:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", session],
                             env=environment, stdout=output, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        return f"{corner}: the OpenROAD session failed (exit {run.returncode}), see {log}"
    return None


def read_measured(table):
    figures = {}
    loads = {}
    left_out = {}
    with open(table) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows:
        raise ValueError(f"{table} is empty")
    for row in rows:
        if None in row.values() or None in row:
            raise ValueError(f"{table}: unparsed line {row}")
        if row["arc"] == "load":
            loads[row["port"]] = float(row["ps"])
        elif row["arc"] in ("bound", "unconnected"):
            left_out[row["port"]] = row["arc"]
        else:
            key = (row["port"], row["arc"], row["edge"], row["clock"])
            figures.setdefault(row["conditions"], {})[key] = float(row["ps"])
    for conditions in ("sdc", "derated", "nominal"):
        if conditions not in figures:
            raise ValueError(f"{table} has no {conditions} figures")
    return figures, loads, left_out


# COMPARISON
def interface(port):
    for prefix, name in (("pair_", "pair stream"), ("trip_", "triplet stream"), ("force_", "force stream"),
                         ("ahb_", "AHB"), ("rst_fab_n", "AHB"), ("scan_", "scan"), ("rst_core_n", "core reset"),
                         ("test_mode", "test")):
        if port.startswith(prefix):
            return name
    return "other"


corners = []
for entry in arguments.corner:
    name, _, spef = entry.partition("=")
    corners.append((name, spef))
models = dict(entry.split("=", 1) for entry in arguments.liberty)
check_folder = os.path.join(arguments.views, "check")
os.makedirs(check_folder, exist_ok=True)

failures = []
report = open(arguments.report, "w") if arguments.report else None


def say(line):
    print(line, flush=True)
    if report:
        report.write(line + "\n")


if not arguments.measured:
    with ThreadPoolExecutor(max_workers=2) as pool:  # a few GB a session
        results = pool.map(lambda corner: measure(corner[0], corner[1],
                                                  os.path.join(check_folder, f"measured_{corner[0]}.tsv")), corners)
        failures.extend(result for result in results if result)

summary = []
for corner, _ in corners:
    table = os.path.join(check_folder, f"measured_{corner}.tsv")
    model = models.get(corner, os.path.join(arguments.views, f"meam_tile_{corner}.lib"))
    try:
        figures, loads, left_out = read_measured(table)
        arcs = model_arcs(model, loads)
    except (OSError, ValueError, KeyError, IndexError, TypeError, StopIteration) as error:
        failures.append(f"{corner}: {error}")
        continue
    nominal = figures["nominal"]
    derated = figures["derated"]
    compared = 0
    worst = {}
    share = {}
    notes = []
    for key, value in sorted(arcs.items()):
        port, arc, edge, clock = key
        if left_out.get(port) == "bound":
            # rst_core_n is bounded by set_max_delay -ignore_clock_latency, which no clocked Liberty arc can express.
            notes.append(f"{port} {arc} {edge}: model {value:.1f} ps; the block bounds the port by set_max_delay")
            continue
        if key not in nominal:
            failures.append(f"{corner}: {port} {arc} {edge} to {clock} is in the model, not in the block's timing")
            continue
        measured = nominal[key]
        difference = value - measured
        if port.startswith("scan_out"):
            # scan_out is timed in shift mode only, at 10 ns, where the functional model is not used.
            notes.append(f"{port} {arc} {edge}: model {value:.1f} ps, block {measured:.1f} ps ({difference:+.1f}), "
                         f"shift mode only")
            continue
        compared += 1
        group_key = (interface(port), arc)
        if group_key not in worst or abs(difference) > abs(worst[group_key][0]):
            worst[group_key] = (difference, port, edge, value, measured)
        tolerance = arguments.output_tolerance if arc == "clock_to_output" else arguments.tolerance
        if abs(difference) > tolerance:
            failures.append(f"{corner}: {port} {arc} {edge}: model {value:.3f} ps, block {measured:.3f} ps "
                            f"({difference:+.3f})")
        if key in derated:
            margin = derated[key] - measured
            if group_key not in share or margin > share[group_key]:
                share[group_key] = margin
    for key in sorted(nominal):
        if key not in arcs:
            failures.append(f"{corner}: {key[0]} {key[1]} {key[2]} to {key[3]} is timed in the block, not in the model")
    if compared == 0:
        failures.append(f"{corner}: no arc compared")
    say(f"== {corner}: {compared} arcs of {os.path.basename(model)} compared")
    say(f"{'interface':15} {'arc':16} {'worst diff':>10} {'port':16} {'edge':5} {'model':>9} {'block':>9} "
          f"{'OCV':>6}")
    for (name, arc), (difference, port, edge, value, measured) in sorted(worst.items()):
        say(f"{name:15} {arc:16} {difference:+10.3f} {port:16} {edge:5} {value:9.3f} {measured:9.3f} "
              f"{share.get((name, arc), 0.0):+6.1f}")
    unconnected = sorted(port for port, kind in left_out.items() if kind == "unconnected")
    if unconnected:
        say(f"not compared: {len(unconnected)} ports that no cell reads or drives, without arcs in the model")
    for line in notes:
        say(f"not compared: {line}")
    summary.append(corner)

for failure in failures:
    say(f"FAIL {failure}")
say(f"liberty_views: {len(failures)} failures over corners {', '.join(summary) or 'none'}, tolerance "
    f"{arguments.tolerance} ps on setup and hold and {arguments.output_tolerance} ps on clock to output")
sys.exit(1 if failures or len(summary) != len(corners) else 0)
