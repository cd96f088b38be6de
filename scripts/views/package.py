#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import os
import shutil
import sys

parser = argparse.ArgumentParser(description="Add the GDS and SPEF to the views folder and write its README.txt.")
parser.add_argument("--results", required=True, help="the flow's results folder")
parser.add_argument("--parasitics", required=True, help="sign-off's extraction, one CORNER.spef a corner")
parser.add_argument("--views", required=True)
parser.add_argument("corners", nargs="+")
arguments = parser.parse_args()
views = arguments.views


def fail(message):
    sys.exit(f"package: {message}")


# GDS
gds = os.path.join(arguments.results, "6_final.gds")
if not os.path.exists(gds):
    fail(f"no {gds}")
link = os.path.join(views, "meam_tile.gds")
if os.path.lexists(link):
    os.remove(link)
os.symlink(os.path.abspath(gds), link)


# SPEF
# The kit has one set of extraction rules, so sign-off's file of each corner can hold the same extraction. The files
# are compared without their date line, and equal files are kept once.
def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as source:
        for line in source:
            if not line.startswith(b"*DATE"):
                hashed.update(line)
    return hashed.hexdigest()


spefs = {}
for corner in arguments.corners:
    path = os.path.join(arguments.parasitics, f"{corner}.spef")
    if not os.path.exists(path):
        fail(f"no extraction at {corner} ({path})")
    spefs[corner] = (path, digest(path))
flow_spef = os.path.join(arguments.results, "6_final.spef")
flow_digest = digest(flow_spef) if os.path.exists(flow_spef) else None
distinct = sorted({value for _, value in spefs.values()})
if len(distinct) == 1:
    shutil.copyfile(spefs[arguments.corners[0]][0], os.path.join(views, "meam_tile.spef"))
    spef_note = [f"meam_tile.spef is sign-off's extraction, and serves {', '.join(arguments.corners)} alike. The kit has",
                 "one set of extraction rules, with no minimum or maximum RC corner, and sign-off's files for",
                 f"{', '.join(arguments.corners)} are the same apart from their date line, so they are kept once."]
else:
    for corner, (path, _) in spefs.items():
        shutil.copyfile(path, os.path.join(views, f"meam_tile_{corner}.spef"))
    spef_note = [f"meam_tile_CORNER.spef is sign-off's extraction at each of {', '.join(arguments.corners)}."]
if flow_digest is not None:
    same = flow_digest == spefs[arguments.corners[0]][1]
    spef_note.append(f"The flow's own 6_final.spef is {'the same extraction' if same else 'a different extraction'}.")

# MACROS
with open(os.path.join(views, "check", "macros.tsv")) as source:
    macros = list(csv.DictReader(source, delimiter="\t"))
if not macros:
    fail("no macro in check/macros.tsv")
empty = collections.Counter(row["master"] for row in macros if row["empty_in_gds"] == "1")
drawn = collections.Counter(row["master"] for row in macros if row["empty_in_gds"] != "1")

# README
for name in ["meam_tile.lef", "meam_tile.v", "meam_tile_pg.v", "meam_tile_func.sdc", "meam_tile_shift.sdc",
             "meam_tile_liberty.sdc"] + [f"meam_tile_{corner}.lib" for corner in arguments.corners]:
    if not os.path.exists(os.path.join(views, name)):
        fail(f"no {name} in {views}")
lines = [
    "meam_tile hand-off views",
    "",
    f"Written by make views from {os.path.abspath(os.path.join(arguments.results, '6_final.odb'))}.",
    "The block is not signed off until sign-off passes on this database.",
    "",
    "meam_tile.gds          link to the flow's 6_final.gds",
    "meam_tile.lef          abstract: outline, signal pins, VDD and VSS on M7, obstructions on M1 to M7",
    "meam_tile.v            final netlist without fill, tap and decap cells",
    "meam_tile_pg.v         the same with VDD and VSS connections",
    "meam_tile_func.sdc     functional mode, flattened from the block's constraints",
    "meam_tile_shift.sdc    scan shift mode, flattened alike",
    "meam_tile_liberty.sdc  the functional mode as the timing models were written from it",
] + [f"meam_tile_{corner}.lib       timing model at {corner}, functional mode" for corner in arguments.corners] + [
    "check/                 the LEF and Liberty checks' inputs, measurements and logs",
    "",
    "GDS",
    "The SRAM macros are references without a layout in the GDS, since the kit's fakeram and fakeregfile",
    "macros have none and the flow lets them go empty (GDS_ALLOW_EMPTY). The chip's memories replace them:",
] + [f"  {master}: {count} instance{'s' if count > 1 else ''}" for master, count in sorted(empty.items())] + (
    [f"  drawn: {', '.join(sorted(drawn))}"] if drawn else []) + [
    "",
    "LIBERTY",
    "One OpenROAD session a corner, each with that corner's cell libraries, the macros' views and the",
    "corner's SPEF. With several corners in one session the fast model takes the slow clock-to-output,",
    "which hides hold misses at the chip. The SDC has no driving cell on the clock ports, since",
    "write_timing_model would add that driver's delay to every arc; the chip's clock tree drives them.",
    "write_timing_model leaves out the SDC's derates and clock uncertainty: the setup and hold arcs carry no",
    "OCV of the block's own paths, which the chip must allow for (check/liberty_views.txt gives it for",
    "each interface, column OCV).",
    "Output tables are indexed by the total load on the net; each output pin's capacitance is the block's",
    "own wiring to the pin.",
    "The SRAM macros have typical-only abstract Liberty views, so every arc through a macro and every figure",
    "of the models that rests on them is an estimate.",
    "rst_core_n is asynchronous: the block bounds it by a set_max_delay that ignores clock latency, and its",
    "setup arcs are a clocked figure that the chip does not time (MEAM tile integration notes, Port timing).",
    "Scan shift has no model; meam_tile_shift.sdc gives its budgets.",
    "",
    "SPEF",
] + spef_note + [
    "",
    "SDC",
    "Each mode is flattened into one file with the reasons for its exceptions. Port budgets count from the",
    "clock edge at the block's clock pin; the block's own sign-off counts them from the mean clock arrival",
    "at its registers.",
]
with open(os.path.join(views, "README.txt"), "w") as readme:
    readme.write("\n".join(lines) + "\n")
print(f"package: {views}/README.txt, GDS linked, SPEF {'kept once' if len(distinct) == 1 else 'a file a corner'}, "
      f"{sum(empty.values())} macros empty in the GDS")
