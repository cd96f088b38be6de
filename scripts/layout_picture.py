#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# LISTING OF THE DATABASE
# The session reads its paths from the environment, so that no path has to be quoted for Tcl.
DUMP = """
read_db $::env(PICTURE_DB)
set out [open $::env(PICTURE_LISTING) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set role logic
  set clock_inputs 0
  set outputs 0
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    switch [$net getSigType] {
      CLOCK {
        if {[$pin isOutputSignal]} {
          set role clock
        } else {
          incr clock_inputs
        }
      }
      SIGNAL {
        lappend nets [$net getName]
        if {[$pin isOutputSignal]} {
          incr outputs
        }
      }
    }
  }

  # Clock-tree loads sit on a clock net and drive nothing.
  if {$clock_inputs > 0 && $outputs == 0} {
    set role clock
  }
  set box [$inst getBBox]
  puts $out "[[$inst getMaster] getType] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $role [join $nets]"
}
close $out
"""

# UNITS AND COLOURS
# The legend lists the units from west to east along the data flow. A cell belongs to the unit whose instance in
# rtl/meam_tile.sv begins its name.
UNITS = [
    ("dispatch", 0xd62728, ["u_dispatch"]),
    ("screening", 0xff7f0e, ["u_screen"]),
    ("lane", 0x1f77b4, ["g_lane"]),
    ("radial table", 0xbcbd22, ["u_radial"]),
    ("density commit", 0x2ca02c, ["u_commit"]),
    ("atom unit", 0x9467bd, ["u_atom"]),
    ("force bank", 0x17becf, ["u_bank"]),
    ("force output", 0x8c564b, ["u_force_out"]),
    ("control", 0xe377c2, ["u_ctrl", "u_reset"]),
    ("host interface", 0x393b79, ["u_ahb", "u_cdc"]),
]
CLOCK_TREE = ("clock tree", 0x636363)
OTHER = ("other", 0xc7c7c7)
UNIT_OF_PREFIX = {prefix: name for name, _, prefixes in UNITS for prefix in prefixes}
ORDER = {name: index for index, name in enumerate([unit[0] for unit in UNITS] + [CLOCK_TREE[0], OTHER[0]])}

# MACRO NAMES
MACRO_LABELS = [
    (r"u_commit\.g_bank\[(\d+)\]\.", "density bank {}"),
    (r"u_radial\.", "radial table"),
    (r"u_atom\.u_embedding\.", "embedding"),
    (r"u_atom\.u_derivative\.", "derivative"),
    (r"u_bank\.g_macro\[(\d+)\]\.", "force bank {}"),
]

# Fill, taps and end caps are left out, so the rows show white where they hold no logic.
SKIPPED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

# Synthesis flattens the design and most combinational cells lose their unit's name. Such a cell takes the unit
# named by its nets, or else the unit most of its neighbours belong to. Nets of more than this many cells (resets,
# scan enable, broadcast controls) give no vote.
VOTE_FANOUT = 16

# PICTURE SIZES (pixels)
WIDTH = 900
MARGIN = 14
LEGEND_GAP = 22
LEGEND_TEXT = 11
LEGEND_PITCH = 21
SWATCH = 12
LABEL_TEXT = 10
LABEL_PAD = 3
BAND = 24
CAPTION_TEXT = 11


def fail(message):
    sys.exit(f"layout_picture: {message}")


# Unit of a hierarchical name, None outside every unit and '' for a unit without a colour
def unit_of_name(name):
    if "." not in name:
        return None
    first = name.split(".", 1)[0].split("[", 1)[0]
    if first in UNIT_OF_PREFIX:
        return UNIT_OF_PREFIX[first]
    if first.startswith(("u_", "g_")):
        return ""
    return None


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    fail(f"no label for macro {name} in MACRO_LABELS")


def read_listing(odb):
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "cells.txt")
        script = os.path.join(folder, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, PICTURE_DB=os.path.abspath(odb), PICTURE_LISTING=listing)
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment,
                                    capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad failed: {error}")
        if result.returncode != 0 or not os.path.exists(listing):
            fail(f"openroad failed on {odb}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        lines = open(listing).read().splitlines()
    if not lines or not lines[0].startswith("die "):
        fail(f"openroad wrote no die area for {odb}")
    return lines


# UNIT OF EACH CELL
def attribute(cells):
    for cell in cells:
        if cell["unit"] is None:
            votes = collections.Counter(unit for unit in map(unit_of_name, cell["nets"]) if unit)
            if votes:
                cell["unit"] = best(votes)
                cell["source"] = "net name"

    # Each round sees only the units of the round before, so the result does not depend on the listing order.
    members = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell["nets"]:
            members[net].append(index)
    voting = [indices for indices in members.values() if len(indices) <= VOTE_FANOUT]
    while True:
        votes = collections.defaultdict(collections.Counter)
        for indices in voting:
            units = [cells[index]["unit"] for index in indices if cells[index]["unit"] is not None]
            if units:
                for index in indices:
                    if cells[index]["unit"] is None:
                        votes[index].update(units)
        if not votes:
            break
        for index, counter in votes.items():
            cells[index]["unit"] = best(counter)
            cells[index]["source"] = "neighbours"

    for cell in cells:
        if cell["unit"] is None:
            cell["unit"] = OTHER[0]
            cell["source"] = "none"
    return collections.Counter(cell["source"] for cell in cells)


def best(votes):
    return max(votes.items(), key=lambda item: (item[1], -ORDER[item[0]]))[0]


def parse(lines):
    fields = lines[0].split()
    per_micron = int(fields[1])
    die = db.Box(*(int(value) for value in fields[2:6]))

    cells = []
    macros = []
    for line in lines[1:]:
        fields = line.split()
        kind, name = fields[0], fields[1].replace("\\", "")
        if kind.startswith(SKIPPED):
            continue
        box = db.Box(*(int(value) for value in fields[2:6]))
        if fields[6] == "clock" and kind != "BLOCK":
            cells.append({"box": box, "nets": [], "unit": CLOCK_TREE[0], "source": "clock tree"})
            continue
        unit = unit_of_name(name)
        if unit == "":
            fail(f"no colour for unit {name.split('.', 1)[0]} (instance {name}); add it to UNITS")
        if kind == "BLOCK":
            macros.append({"name": name, "box": box, "unit": unit or OTHER[0], "label": macro_label(name)})
            continue
        nets = [net.replace("\\", "") for net in fields[7:]]
        cells.append({"box": box, "nets": nets, "unit": unit, "source": "name"})
    if len(lines) == 1:
        fail("no placed instance in the database")
    if not cells and not macros:
        fail("no placed cell or macro in the database, only fill and taps")
    return per_micron, die, cells, macros


def text_shape(string, height, dbu):
    # KLayout's own font has capitals only. Its letters stand 0.7 of its size above the baseline.
    return db.TextGenerator.default_generator().text(string, dbu, height / 0.7)


def text_pixels(string, height):
    return text_shape(string, height, 0.001).bbox().width() * 0.001


def pale(color, share=0.8):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    return sum(round(value + (255 - value) * share) << shift for value, shift in zip(channels, (16, 8, 0)))


# DRAWING
# Shapes are in database units and sizes in pixels, converted by the scale of the picture.
class Picture:

    def __init__(self, per_micron, scale):
        self.per_micron = per_micron
        self.unit = per_micron / scale
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / per_micron
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, width))
        return self.layout.layer(number, 0)

    def px(self, pixels):
        return round(pixels * self.unit)

    def text(self, string, height):
        return text_shape(string, height * self.unit * self.layout.dbu, self.layout.dbu)

    def text_width(self, string, height):
        return round(text_pixels(string, height) * self.unit)

    def put(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def render(self, png, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        # Each layer is drawn over the ones before it in the list.
        for number, fill, frame, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        height = round(WIDTH * box.height() / box.width())
        view.save_image_with_options(png, WIDTH, height, 0, 3, 0, box.to_dtype(self.layout.dbu), False)
        return height


# MACRO LABELS
# A name stands inside its macro on one line, on two or turned, where it fits. Otherwise it goes to a band off the
# die, and the macro keeps its index inside where that fits.
def place_labels(picture, die, macros, ink):
    height = picture.px(LABEL_TEXT)
    pad = picture.px(LABEL_PAD)
    gap = picture.px(LABEL_TEXT * 0.5)
    outside = collections.OrderedDict()
    for macro in macros:
        box = macro["box"]
        words = macro["label"].split(" ")
        lines = [macro["label"]]
        if len(words) > 1:
            lines = [" ".join(words[:len(words) // 2]), " ".join(words[len(words) // 2:])]
        single = picture.text_width(macro["label"], LABEL_TEXT)
        double = max(picture.text_width(line, LABEL_TEXT) for line in lines)
        if single + 2 * pad <= box.width() and height + 2 * pad <= box.height():
            write_lines(picture, ink, [macro["label"]], box.center(), False)
        elif len(lines) == 2 and double + 2 * pad <= box.width() and 2 * height + gap + 2 * pad <= box.height():
            write_lines(picture, ink, lines, box.center(), False)
        elif single + 2 * pad <= box.height() and height + 2 * pad <= box.width():
            write_lines(picture, ink, [macro["label"]], box.center(), True)
        elif words[-1].isdigit() and picture.text_width(words[-1], LABEL_TEXT) + 2 * pad <= box.width():
            write_lines(picture, ink, [words[-1]], box.center(), False)
            outside.setdefault(" ".join(words[:-1]), []).append(box)
        else:
            outside.setdefault(macro["label"], []).append(box)

    # Names off the die stand in the band above or below it, next to the nearer edge, under a bracket that spans
    # the macros they name.
    bands = {"north": [], "south": []}
    for label, boxes in outside.items():
        span = db.Box()
        for box in boxes:
            span += box
        side = "north" if die.top - span.top < span.bottom - die.bottom else "south"
        bands[side].append((label, span))
    tick = picture.px(4)
    line = picture.px(1.2)
    for side, entries in bands.items():
        taken = die.left
        for label, span in sorted(entries, key=lambda entry: entry[1].center().x):
            width = picture.text_width(label, LABEL_TEXT)
            left = min(max(span.center().x - width // 2, taken), die.right - width)
            taken = left + width + picture.px(LABEL_TEXT)
            if side == "north":
                edge = die.top + picture.px(4)
                baseline = edge + tick + picture.px(4)
                reach = span.top
            else:
                edge = die.bottom - picture.px(4)
                baseline = edge - tick - picture.px(4) - height
                reach = span.bottom
            picture.put(ink, picture.text(label, LABEL_TEXT).moved(left, baseline))
            toward = -1 if side == "north" else 1
            picture.put(ink, db.Box(span.left, edge, span.right, edge + toward * line))
            for x in (span.left, span.right - line):
                picture.put(ink, db.Box(x, edge, x + line, reach))
            middle = left + width // 2
            picture.put(ink, db.Box(middle - line // 2, edge, middle + line // 2, edge - toward * tick))
    return bool(bands["north"]), bool(bands["south"])


def write_lines(picture, layer, lines, center, vertical):
    height = picture.px(LABEL_TEXT)
    gap = picture.px(LABEL_TEXT * 0.5)
    block = len(lines) * height + (len(lines) - 1) * gap
    for number, line in enumerate(lines):
        region = picture.text(line, LABEL_TEXT)
        width = region.bbox().width()
        baseline = block // 2 - height - number * (height + gap)
        region = region.moved(-width // 2, baseline)
        if vertical:
            region = region.transformed(db.Trans(db.Trans.R90))
        picture.put(layer, region.moved(center.x, center.y))


def main():
    parser = argparse.ArgumentParser(
        description="Render a placed database to a small PNG with the cells coloured by unit and the macros named.")
    parser.add_argument("database", help="placed or routed OpenROAD database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--run", default="", help="run named in the caption, else the database's file name")
    arguments = parser.parse_args()

    lines = read_listing(arguments.database)
    per_micron, die, cells, macros = parse(lines)
    sources = attribute(cells)

    # SCALE
    # The legend's widest entry fixes the room beside the die, and the die takes the rest of the width.
    legend_names = [name for name, _, _ in UNITS] + [CLOCK_TREE[0], OTHER[0]]
    legend_width = SWATCH + 6 + max(text_pixels(name, LEGEND_TEXT) for name in legend_names)
    die_pixels = WIDTH - 2 * MARGIN - LEGEND_GAP - legend_width
    picture = Picture(per_micron, die_pixels / (die.width() / per_micron))

    # CELLS AND MACROS
    colours = {name: color for name, color, _ in UNITS}
    colours.update([CLOCK_TREE, OTHER])
    cell_layers = {name: picture.layer(color) for name, color in colours.items()}
    for cell in cells:
        picture.put(cell_layers[cell["unit"]], cell["box"])
    macro_layers = {}
    for macro in macros:
        unit = macro["unit"]
        if unit not in macro_layers:
            macro_layers[unit] = picture.layer(pale(colours[unit]), colours[unit], width=2)
        picture.put(macro_layers[unit], macro["box"])
    ink = picture.layer(0x000000)
    line = picture.px(1.5)
    picture.put(ink, db.Region(die) - db.Region(die.enlarged(-line, -line)))
    north, south = place_labels(picture, die, macros, ink)

    # LEGEND
    left = die.right + picture.px(LEGEND_GAP)
    top = die.top
    for row, name in enumerate(legend_names):
        y = top - picture.px(row * LEGEND_PITCH)
        picture.put(cell_layers[name], db.Box(left, y - picture.px(SWATCH), left + picture.px(SWATCH), y))
        baseline = y - picture.px(SWATCH) + picture.px((SWATCH - LEGEND_TEXT) / 2)
        picture.put(ink, picture.text(name, LEGEND_TEXT).moved(left + picture.px(SWATCH + 6), baseline))
    legend_right = left + picture.px(legend_width)
    legend_bottom = top - picture.px(len(legend_names) * LEGEND_PITCH)

    # SCALE BAR AND CAPTION
    width_um = die.width() / per_micron
    height_um = die.height() / per_micron
    bar_um = max((length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500) if length <= width_um / 4), default=1)
    baseline = die.bottom - picture.px((BAND if south else 0) + 10 + CAPTION_TEXT)
    bar = db.Box(die.left, baseline, die.left + round(bar_um * per_micron), baseline + picture.px(4))
    picture.put(ink, bar)
    for x in (bar.left, bar.right - picture.px(1.5)):
        picture.put(ink, db.Box(x, baseline, x + picture.px(1.5), baseline + picture.px(CAPTION_TEXT)))
    bar_text = f"{bar_um} um"
    picture.put(ink, picture.text(bar_text, CAPTION_TEXT).moved(bar.right + picture.px(8), baseline))
    source = f"run {arguments.run}" if arguments.run else os.path.basename(arguments.database)
    caption = f"{source}: die {width_um:.3f} x {height_um:.3f} um"
    caption_left = bar.right + picture.px(8) + picture.text_width(bar_text, CAPTION_TEXT) + picture.px(24)
    picture.put(ink, picture.text(caption, CAPTION_TEXT).moved(caption_left, baseline))
    caption_right = caption_left + picture.text_width(caption, CAPTION_TEXT)

    # FRAME
    frame = db.Box(die.left - picture.px(MARGIN),
                   min(baseline - picture.px(4), legend_bottom) - picture.px(MARGIN),
                   max(legend_right, caption_right) + picture.px(MARGIN),
                   die.top + picture.px((BAND if north else 0) + MARGIN))
    height = picture.render(arguments.png, frame)

    attributed = ", ".join(f"{sources[source]:,} by {source}" for source in ("name", "net name", "neighbours"))
    print(f"layout_picture: {len(cells):,} cells ({attributed}, {sources['clock tree']:,} clock tree, "
          f"{sources['none']:,} other), {len(macros)} macros; wrote {arguments.png} ({WIDTH} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
