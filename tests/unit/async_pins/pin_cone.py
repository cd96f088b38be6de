#!/usr/bin/env python3
import argparse
import json
import sys
from collections import deque

# Cells that hold state. A signal that reaches one of their inputs is sampled there.
SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe",
    "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$memwr", "$memwr_v2", "$mem", "$mem_v2",
}


def sequential(cell):
    if cell["type"] in SEQUENTIAL:
        return True
    if cell["type"] in ("$memrd", "$memrd_v2"):
        return int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2) != 0
    return not cell["type"].startswith("$")


def bits_of(module, name):
    if name not in module["netnames"]:
        sys.exit(f"pin_cone: no net {name}")
    return {bit for bit in module["netnames"][name]["bits"] if isinstance(bit, int)}


def outputs(cell):
    directions = cell.get("port_directions", {})
    return [bit for port, bits in cell["connections"].items() if directions.get(port) == "output"
            for bit in bits if isinstance(bit, int)]


def state_label(names, state, cell_name):
    return next((n for b in state for n in names.get(b, []) if not n.startswith("$")), cell_name)


# Label of the state element that drives a net, as sampled_by reports it.
def register_label(module, names, name):
    bits = bits_of(module, name)
    for cell_name, cell in module["cells"].items():
        state = outputs(cell)
        if sequential(cell) and bits & set(state):
            return state_label(names, state, cell_name)
    sys.exit(f"pin_cone: no register drives {name}")


# State elements whose inputs the start bits reach through logic, by the name of their output net.
def sampled_by(module, readers, names, start, stops, skip):
    seen = set(start)
    queue = deque(start)
    found = {}
    while queue:
        bit = queue.popleft()
        if bit in stops:
            continue
        for cell_name, port in readers.get(bit, []):
            cell = module["cells"][cell_name]
            if sequential(cell):
                state = outputs(cell)
                if state and all(b in skip for b in state):
                    continue
                label = state_label(names, state, cell_name)
                found.setdefault(label, set()).add(port)
                continue
            for out in outputs(cell):
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return found


# Net names of each bit, and the cell inputs that read each bit.
def index(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    readers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((cell_name, port))
    return names, readers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened netlist from write_json, before techmap")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--synchronizer", action="append", default=[],
                        help="state net of a first synchronizer stage, which may sample the pin")
    parser.add_argument("--boundary", action="append", default=[],
                        help="reset net whose assertion comes from the synchronizer; the search stops there")
    parser.add_argument("--cleared-by", action="append", default=[],
                        help="reset net that follows a fall of the pin; registers that it clears may sample the pin")
    parser.add_argument("--decides", action="append", default=[],
                        help="state net of a register that decides whether a request leaves; one of them at most "
                             "may sample the pin")
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    if arguments.top not in design["modules"]:
        sys.exit(f"pin_cone: no module {arguments.top} in {arguments.netlist}")
    module = design["modules"][arguments.top]
    if arguments.pin not in module["ports"]:
        sys.exit(f"pin_cone: {arguments.top} has no port {arguments.pin}")

    names, readers = index(module)

    # SEARCH
    allowed = set().union(*[bits_of(module, name) for name in arguments.synchronizer])
    stops = set().union(*[bits_of(module, name) for name in arguments.boundary])
    pin = {bit for bit in module["ports"][arguments.pin]["bits"] if isinstance(bit, int)}
    sampled = sampled_by(module, readers, names, pin, stops, allowed)
    cleared = {}
    for name in arguments.cleared_by:
        cleared.update(sampled_by(module, readers, names, bits_of(module, name), set(), set()))

    # REPORT
    held = sorted(label for label in sampled if label not in cleared)
    deciding = sorted({register_label(module, names, name) for name in arguments.decides} & set(sampled))
    for label in sorted(sampled):
        verdict = "cleared by the reset" if label in cleared else "not cleared by a reset"
        print(f"  {label} ({', '.join(sorted(sampled[label]))}): {verdict}")
    if held:
        print(f"pin_cone: {arguments.pin} reaches {len(held)} register(s) that no reset clears after its fall "
              f"({', '.join(held)}), so an edge of the pin can leave them split from the flops that saw it (FAIL)")
        sys.exit(1)
    if len(deciding) > 1:
        print(f"pin_cone: {arguments.pin} reaches {len(deciding)} registers that decide whether a request leaves "
              f"({', '.join(deciding)}), so a fall between their sampling windows can split the decision (FAIL)")
        sys.exit(1)
    if arguments.decides:
        print(f"  of the request registers, only {', '.join(deciding) or 'none'} samples the pin")
    print(f"pin_cone: {arguments.pin} reaches its synchronizer ({', '.join(arguments.synchronizer)}) and "
          f"{len(sampled)} registers that {', '.join(arguments.cleared_by) or 'a reset'} clears (ok)")


if __name__ == "__main__":
    main()
