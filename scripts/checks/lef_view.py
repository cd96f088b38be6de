#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

parser = argparse.ArgumentParser(description="Hold the block's LEF abstract to the routed database's pins.")
parser.add_argument("views", help="the views folder")
parser.add_argument("--lef", help="a LEF in place of VIEWS/meam_tile.lef")
arguments = parser.parse_args()
lef_path = arguments.lef or os.path.join(arguments.views, "meam_tile.lef")
table_path = os.path.join(arguments.views, "check", "pins.tsv")
ROUTING = [f"M{level}" for level in range(1, 8)]
failures = []

# DATABASE
database = collections.defaultdict(set)
uses = {}
with open(table_path) as source:
    for row in csv.DictReader(source, delimiter="\t"):
        box = tuple(round(float(row[key]), 3) for key in ("xl", "yl", "xh", "yh"))
        database[row["port"]].add((row["layer"], row["edge"], box))
        uses[row["port"]] = row["use"]
if not database:
    sys.exit(f"lef_view: no pins in {table_path}")

# LEF
with open(lef_path) as source:
    text = source.read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
if not macro:
    sys.exit(f"lef_view: no MACRO in {lef_path}")
body = macro.group(2)
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
if not size:
    sys.exit("lef_view: the macro has no SIZE")
width, height = float(size.group(1)), float(size.group(2))


def edge_of(box):
    xl, yl, xh, yh = box
    if xl <= 0:
        return "west"
    if xh >= width:
        return "east"
    if yl <= 0:
        return "south"
    if yh >= height:
        return "north"
    return "inside"


def shapes(block):
    found = set()
    layer = None
    for line in block.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value), 3) for value in words[1:5])
            found.add((layer, edge_of(box), box))
        elif words[0] in ("POLYGON", "PATH"):
            failures.append(f"unparsed {words[0]} in {block.splitlines()[0].strip()}")
    return found


lef_pins = {}
lef_uses = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
    name = pin.group(1).replace("\\", "")
    lef_pins[name] = shapes(pin.group(2))
    use = re.search(r"^\s*USE (\S+) ;", pin.group(2), re.M)
    lef_uses[name] = use.group(1) if use else "SIGNAL"
obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)

# COMPARISON
signals = sorted(port for port in database if uses[port] not in ("POWER", "GROUND"))
for port in signals:
    if port not in lef_pins:
        failures.append(f"{port}: no PIN in the LEF")
        continue
    if lef_pins[port] != database[port]:
        failures.append(f"{port}: LEF {sorted(lef_pins[port])}, database {sorted(database[port])}")
for port in sorted(set(lef_pins) - set(database)):
    failures.append(f"{port}: PIN in the LEF, no port in the database")
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    layers = {layer for layer, _, _ in lef_pins.get(supply, set())}
    if lef_uses.get(supply) != use or layers != {"M7"}:
        failures.append(f"{supply}: USE {lef_uses.get(supply)} on {sorted(layers)}, expected {use} on M7 only")
    elif len(lef_pins[supply]) != len(database[supply]):
        failures.append(f"{supply}: {len(lef_pins[supply])} shapes in the LEF, {len(database[supply])} in the database")
covered = set(re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)) if obstruction else set()
# The abstract also blocks the threshold-voltage implant layers, which the chip's router does not read.
above = {"V7", "M8", "V8", "M9", "Pad"}
if not set(ROUTING) <= covered or covered & above:
    failures.append(f"obstructions on {sorted(covered)}, expected M1 to M7 and nothing above")

# SUMMARY
counts = collections.Counter((layer, edge) for port in signals for layer, edge, _ in database[port])
print(f"lef_view: {len(signals)} signal ports, outline {width} x {height} um, pins by layer and edge: "
      + ", ".join(f"{layer} {edge} {count}" for (layer, edge), count in sorted(counts.items())))
print(f"lef_view: VDD {len(lef_pins.get('VDD', ()))} and VSS {len(lef_pins.get('VSS', ()))} shapes, "
      f"obstructions on {', '.join(sorted(covered))}")
for failure in failures[:40]:
    print(f"FAIL {failure}")
print(f"lef_view: {len(failures)} failures")
sys.exit(1 if failures else 0)
