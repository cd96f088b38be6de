#!/usr/bin/env python3
"""Setup drift of each endpoint between two timing readings of one layout."""
import argparse
import collections
import json
import sys

PS = 1e12
KINDS = {"max": "setup", "min": "hold"}
FLAVORS = (("SL", "_ASAP7_75t_SL"), ("R", "_ASAP7_75t_R"), ("L", "_ASAP7_75t_L"))


def flavor(cell):
    for name, suffix in FLAVORS:
        if cell.endswith(suffix):
            return name
    return "other"


def launch_index(points):
    for index, point in enumerate(points):
        if point["pin"].endswith("/CLK") and point["cell"].startswith(("DFF", "SDF", "DHL", "DLL")):
            return index
    return None


def split(check):
    points = check["source_path"]
    start = launch_index(points)
    launch = points[start]["arrival"] if start is not None else 0.0
    data = points[start:] if start is not None else points
    parts = collections.Counter()
    cells = {}
    slews = []
    for before, after in zip(data, data[1:]):
        step = after["arrival"] - before["arrival"]
        if after["instance"] and after["instance"] == before["instance"]:
            kind = flavor(after["cell"])
            parts["cell " + kind] += step
            cells[after["instance"]] = (after["cell"], step)
            slews.append(after["slew"])
        else:
            parts["wire"] += step
    capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else 0.0
    parts["launch"] = launch
    parts["capture"] = capture
    parts["required less capture"] = check["required_time"] - capture
    return {"slack": check["slack"], "parts": parts, "cells": cells, "max_slew": max(slews, default=0.0)}


def read(path, kind):
    # report_checks writes the timer's warnings (STA-1010 on the two clocks, for one) into the same stream ahead of the
    # JSON. Warning lines there are passed over; any other line before the JSON stops the run.
    with open(path) as file:
        lines = file.read().split("\n")
    start = 0
    while start < len(lines) and not lines[start].startswith("{"):
        if not lines[start].startswith("[WARNING "):
            raise SystemExit(f"{path}: line {start + 1} is neither a warning nor JSON: {lines[start][:80]}")
        start += 1
    checks = json.loads("\n".join(lines[start:]))["checks"]
    paths = {}
    for check in checks:
        if check.get("path_type") != kind or "slack" not in check:
            raise SystemExit(f"{path}: a check without a {KINDS[kind]} slack: {check.get('endpoint')}")
        paths[check["endpoint"]] = split(check)
    if not paths:
        raise SystemExit(f"{path}: no paths")
    return paths


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--hold", action="store_true", help="hold paths (report_checks -path_delay min)")
    parser.add_argument("--endpoint", help="compare this endpoint alone, failing or not")
    args = parser.parse_args()
    kind = "min" if args.hold else "max"
    before, after = read(args.before, kind), read(args.after, kind)

    failing = [name for name, path in after.items() if path["slack"] < 0]
    matched = [name for name in failing if name in before]
    if args.endpoint:
        for name, paths in ((args.before, before), (args.after, after)):
            if args.endpoint not in paths:
                raise SystemExit(f"{name}: no path to {args.endpoint}")
        matched = [args.endpoint]
        print(f"endpoint {args.endpoint} alone")
    print(f"endpoints: {len(before)} in {args.before}, {len(after)} in {args.after}, "
          f"{len(failing)} failing in the second, {len(matched)} of them in both")
    if not matched:
        print("no failing endpoint to compare")
        return 0 if not failing else 1

    keys = ["launch", "wire", "cell L", "cell R", "cell SL", "cell other", "capture", "required less capture"]
    print(f"{'failing endpoints, mean ps':28} {'before':>9} {'after':>9} {'change':>9}")
    for key in keys:
        first = mean(before[n]["parts"][key] * PS for n in matched)
        second = mean(after[n]["parts"][key] * PS for n in matched)
        print(f"{key:28} {first:9.1f} {second:9.1f} {second - first:+9.1f}")
    first = mean(before[n]["slack"] * PS for n in matched)
    second = mean(after[n]["slack"] * PS for n in matched)
    print(f"{'slack':28} {first:9.1f} {second:9.1f} {second - first:+9.1f}")
    print(f"{'worst slew on the path':28} {mean(before[n]['max_slew'] * PS for n in matched):9.1f} "
          f"{mean(after[n]['max_slew'] * PS for n in matched):9.1f}")

    # Setup fails where data cells grow; hold where they shrink.
    sign = -1 if args.hold else 1
    growth = collections.Counter()
    masters = {}
    for name in matched:
        for instance, (cell, delay) in after[name]["cells"].items():
            if instance in before[name]["cells"]:
                change = sign * (delay - before[name]["cells"][instance][1])
                growth[instance] = max(growth.get(instance, change), change)
                masters[instance] = (before[name]["cells"][instance][0], cell)
    verb = "fell" if args.hold else "grew"
    print(f"cells whose delay {verb} most on failing paths (of {len(growth)} on both readings):")
    for instance, delta in growth.most_common(args.top):
        first, second = masters[instance]
        change = first if first == second else f"{first} -> {second}"
        print(f"  {sign * delta * PS:+7.1f} ps  {instance}  {change}")
    by_flavor = collections.Counter(flavor(masters[i][1]) for i, d in growth.items() if d * PS > 5)
    print(f"cells that {verb} by more than 5 ps, by flavor: " +
          ", ".join(f"{name} {count}" for name, count in sorted(by_flavor.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
