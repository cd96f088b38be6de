#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write a mode SDC and the files it sources as one self-contained SDC.")
parser.add_argument("mode_sdc")
parser.add_argument("output")
parser.add_argument("--title", required=True, help="first comment line of the written file")
parser.add_argument("--no-clock-driver", action="store_true",
                    help="leave out set_driving_cell on the clock ports, for write_timing_model")
arguments = parser.parse_args()

# CONSTRAINT PROCS
# at_mean_arrival gives '-clock CLOCK' before the clock tree and adds a -reference_pin after it. The flat file takes
# the first form, so that every budget counts from the clock edge at the block's clock pin.
PROC_FILE = "/opt/signoff/sdc.tcl"
ARRIVAL = re.compile(r"^\[at_mean_arrival (\w+)\]$")
EXPRESSION = re.compile(r"^\[expr \{(.*)\}\]$")
TREE_BUILT = "if {[info exists ::clock_tree_built] && $::clock_tree_built} {"
COMMANDS = ("create_clock", "set_clock_uncertainty", "set_driving_cell", "set_propagated_clock", "set_timing_derate",
            "set_case_analysis", "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path",
            "set_min_delay", "set_multicycle_path", "set_max_transition", "set_disable_timing")
OBJECTS = ("get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "get_lib_cells", "all_clocks")

variables = {}
clock_ports = set()
written = []
blank = True


# FLATTENING
def fail(where, message):
    sys.exit(f"flatten_sdc: {where}: {message}")


def emit(line):
    global blank
    if line == "":
        # A blank line straight after a comment is dropped, so that the comment stays on its command.
        if not blank and not written[-1].startswith("#"):
            written.append("")
        blank = True
        return
    written.append(line)
    blank = False


def substitute(where, text):
    def value(match):
        name = match.group(1)
        if name not in variables:
            fail(where, f"${name} is not set by the constraints")
        return variables[name]
    text = re.sub(r"\{\*\}\$(\w+)", value, text)
    return re.sub(r"\$(\w+)", value, text)


def number(where, text):
    if not re.fullmatch(r"[0-9.+\-*/ ()]+", text):
        fail(where, f"cannot evaluate '{text}'")
    result = eval(text)
    return f"{result:g}"


def assign(where, name, text):
    text = text.strip()
    if re.fullmatch(r"-?[0-9.]+", text):
        variables[name] = text
        return
    match = ARRIVAL.match(text)
    if match:
        variables[name] = f"-clock {match.group(1)}"
        return
    match = EXPRESSION.match(text)
    if match:
        variables[name] = number(where, substitute(where, match.group(1)))
        return
    if text.startswith("[") and text.split()[0][1:] in OBJECTS:
        variables[name] = substitute(where, text)
        return
    fail(where, f"cannot flatten 'set {name} {text}'")


def command(where, line):
    words = line.split()
    if words[0] not in COMMANDS:
        fail(where, f"unknown command '{words[0]}'")
    for called in re.findall(r"\[([A-Za-z_]\w*)", line):
        if called not in OBJECTS:
            fail(where, f"unknown command '{called}' inside brackets")
    line = substitute(where, line)
    ports = set()
    for names in re.findall(r"\[get_ports \{?([^]}]*)\}?\]", line):
        ports.update(names.split())
    if words[0] == "create_clock":
        clock_ports.update(ports)
    if arguments.no_clock_driver and words[0] == "set_driving_cell" and ports & clock_ports:
        if not ports <= clock_ports:
            fail(where, "a driving cell for clock and data ports in one command")
        emit("# The clock ports have no driving cell here: write_timing_model would add the driver's delay to every")
        emit("# arc of the model, and the chip's own clock tree drives these pins.")
        return
    emit(line)


def flatten(path, depth):
    if depth > 4:
        fail(path, "sources nest too deep")
    if not os.path.exists(path):
        fail(path, "no such file")
    with open(path) as source:
        lines = source.read().splitlines()
    index = 0
    while index < len(lines):
        where = f"{path}:{index + 1}"
        line = lines[index].rstrip()
        index += 1
        text = line.strip()
        if text == "" or text.startswith("#"):
            emit(text)
            continue
        if text == TREE_BUILT:
            # The routed block's clocks are propagated, so the body stands alone.
            while index < len(lines) and lines[index].strip() != "}":
                command(f"{path}:{index + 1}", lines[index].strip())
                index += 1
            if index == len(lines):
                fail(where, "unterminated if")
            index += 1
            continue
        match = re.fullmatch(r"source (\S+)", text)
        if match:
            if match.group(1) != PROC_FILE:
                emit("")
                flatten(match.group(1), depth + 1)
            continue
        match = re.fullmatch(r"set (\w+) (.+)", text)
        if match:
            assign(where, match.group(1), match.group(2))
            continue
        command(where, text)


# FLAT FILE
flatten(arguments.mode_sdc, 0)
while written and written[-1] == "":
    written.pop()
header = [f"# {arguments.title}",
          f"# Generated by scripts/views/flatten_sdc.py from {arguments.mode_sdc} and the files it sources.",
          "# Port budgets count from the clock edge at the block's clock pins. The block's own sign-off counts them from",
          "# the mean clock arrival at its registers instead (a -reference_pin on the register nearest that mean).",
          ""]
os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, "w") as output:
    output.write("\n".join(header + written) + "\n")
print(f"flatten_sdc: {arguments.output}, {sum(1 for line in written if line and not line.startswith('#'))} commands")
