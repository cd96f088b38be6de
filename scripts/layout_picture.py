#!/usr/bin/env python3
"""Render a placed database to a small PNG, cells colored by unit where synthesis kept their names."""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

DUMP = """
read_db {odb}
set out [open {listing} w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
  if {{![$inst isPlaced]}} {{ continue }}
  set box [$inst getBBox]
  puts $out "[[$inst getMaster] getType] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
close $out
"""

# UNITS AND COLORS
GROUPS = [
    ("macro", 0x505050),
    ("g_lane", 0x2f6fd0),
    ("u_screen", 0xe08020),
    ("u_dispatch", 0xd03030),
    ("u_commit", 0x30a050),
    ("u_atom", 0x9040c0),
    ("u_bank", 0x20a0a0),
    ("other", 0xb0b0b0),
]


def group_of(kind, name):
    if kind == "BLOCK":
        return "macro"
    for prefix, _ in GROUPS[1:-1]:
        if name.startswith(prefix):
            return prefix
    return "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DATABASE.odb OUT.png")
    odb, png = sys.argv[1], sys.argv[2]

    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "cells.txt")
        script = os.path.join(folder, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(DUMP.format(odb=odb, listing=listing))
        result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(listing):
            sys.exit(f"layout_picture: openroad failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        lines = open(listing).read().splitlines()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("meam_tile")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(GROUPS)}
    die_layer = layout.layer(100, 0)

    placed = 0
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = (int(value) for value in fields[1:5])
            edge = (x1 - x0) // 400
            frame = db.Region(db.Box(x0, y0, x1, y1)) - db.Region(db.Box(x0 + edge, y0 + edge, x1 - edge, y1 - edge))
            top.shapes(die_layer).insert(frame)
            continue
        kind, name = fields[0], fields[1]
        if kind in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[2:6])
        top.shapes(layers[group_of(kind, name)]).insert(db.Box(x0, y0, x1, y1))
        placed += 1
    if placed == 0:
        sys.exit("layout_picture: no placed instance in the database")

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for index, (name, color) in enumerate(GROUPS + [("die", 0x000000)]):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1 if name != 'die' else 100}/0"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    view.save_image(png, 720, 500)
    return 0


if __name__ == "__main__":
    sys.exit(main())
