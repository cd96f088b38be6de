"""Judges one run of the hold stage (flow/hold_eco.tcl) from its log, its router's DRC report and the DEF of the layout
before and after it.

    check.py log LOG                         the stage found hold misses, repaired, and its extraction meets hold
                                             at slow, typical and fast
    check.py drc REPORT                      the detailed router's report lists no violation
    check.py wires LOG BEFORE.def AFTER.def  the nets that the stage did not touch keep their routing

Each prints one line and exits 1 where the input is missing, unparsed or fails."""
import re
import sys

CORNERS = ("slow", "typical", "fast")
CORNER_LINE = re.compile(r"^  (\w+)\s+worst hold\s+(-?[\d.]+) ps, (\d+) endpoints below 0$")
# Share of the untouched nets whose routing must stay exactly as it was. The router may rip up a few neighbours of a
# new wire to clear its violations.
KEPT_SHARE = 0.9


def fail(message):
    print(f"hold_stage: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def summary(lines, title):
    """The corner lines that follow the stage's 'Hold stage, TITLE:' heading, as {corner: (worst_ps, failing)}."""
    heading = f"Hold stage, {title}:"
    if heading not in lines:
        fail(f"no '{heading}' in the log")
    start = lines.index(heading) + 1
    corners = {}
    for line in lines[start:]:
        match = CORNER_LINE.match(line)
        if match:
            corners[match.group(1)] = (float(match.group(2)), int(match.group(3)))
        elif not line.startswith("    "):
            break
    if tuple(corners) != CORNERS:
        fail(f"'{heading}' gives the corners {', '.join(corners) or 'none'}, not {', '.join(CORNERS)}")
    return corners


def touched(lines):
    for line in lines:
        match = re.match(r"^Hold stage: (\d+) of (\d+) nets get new wires$", line)
        if match:
            return int(match.group(1)), int(match.group(2))
    fail("no 'Hold stage: N of M nets get new wires' in the log")


def check_log(path):
    lines = read(path).splitlines()
    before = summary(lines, "before repair")
    if min(worst for worst, _ in before.values()) >= 0:
        fail("the layout met hold before the stage, so the stage repaired nothing")
    count, total = touched(lines)
    if count == 0:
        fail("the stage gave no net new wires")
    after = summary(lines, "after repair, extracted")
    misses = [f"{corner} {worst:.1f} ps ({failing} endpoints)" for corner, (worst, failing) in after.items()
              if worst < 0 or failing]
    if misses:
        fail(f"hold still missed after the stage: {', '.join(misses)}")
    print("hold_stage: before " + ", ".join(f"{c} {before[c][0]:.1f}" for c in CORNERS) + " ps; after "
          + ", ".join(f"{c} {after[c][0]:.1f}" for c in CORNERS) + f" ps; {count} of {total} nets rerouted")


def check_drc(path):
    violations = sum(1 for line in read(path).splitlines() if line.startswith("violation type"))
    if violations:
        fail(f"{violations} violations in {path}")
    print(f"hold_stage: no violation in {path}")


def routes(path):
    """Each net's routing in a DEF, as its text from ROUTED on ('' for a net without wires)."""
    text = read(path)
    match = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not match:
        fail(f"no NETS section in {path}")
    result = {}
    for block in match.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if name:
            start = block.find("ROUTED")
            result[name.group(1)] = block[start:] if start >= 0 else ""
    if not result:
        fail(f"no net in the NETS section of {path}")
    return result


def check_wires(log, before_path, after_path):
    count, total = touched(read(log).splitlines())
    before = routes(before_path)
    after = routes(after_path)
    untouched = total - count
    kept = sum(1 for name, route in after.items() if route and before.get(name) == route)
    if untouched <= 0 or kept < KEPT_SHARE * untouched:
        fail(f"{kept} nets kept their routing, of {untouched} that the stage did not touch "
             f"(at least {KEPT_SHARE:.0%} must)")
    print(f"hold_stage: {kept} nets kept their routing, of {untouched} that the stage did not touch")


def main(arguments):
    commands = {"log": (check_log, 1), "drc": (check_drc, 1), "wires": (check_wires, 3)}
    if not arguments or arguments[0] not in commands or len(arguments) - 1 != commands[arguments[0]][1]:
        fail(f"usage: {__doc__.splitlines()[2].strip()} (see the module's documentation)")
    command, _ = commands[arguments[0]]
    command(*arguments[1:])


if __name__ == "__main__":
    main(sys.argv[1:])
