#!/usr/bin/env python3
import argparse
import json
import sys

from pin_cone import bits_of, index, outputs, register_label, sampled_by, sequential, state_label


# Registers whose outputs reach the inputs of the register that drives a net, through logic, in one edge.
def read_by(module, names, name):
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for bit in outputs(cell):
            drivers[bit] = cell_name
    own = register_label(module, names, name)
    target = next(cell for cell in module["cells"].values()
                  if sequential(cell) and bits_of(module, name) & set(outputs(cell)))
    directions = target.get("port_directions", {})
    queue = [bit for port, bits in target["connections"].items() if directions.get(port, "input") != "output"
             for bit in bits if isinstance(bit, int)]
    seen = set(queue)
    found = set()
    while queue:
        bit = queue.pop()
        if bit not in drivers:
            continue
        cell_name = drivers[bit]
        cell = module["cells"][cell_name]
        if sequential(cell):
            label = state_label(names, outputs(cell), cell_name)
            if label != own:
                found.add(label)
            continue
        cell_directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if cell_directions.get(port, "input") != "output":
                for source in bits:
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        queue.append(source)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened netlist from write_json, before techmap")
    parser.add_argument("--top", required=True)
    parser.add_argument("--input", action="append", required=True, help="bus input port")
    parser.add_argument("--request", action="append", required=True,
                        help="state net of a register that decides whether a request leaves")
    parser.add_argument("--carried", action="append", default=[],
                        help="state net of a register that the request carries to the other side")
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist))
    if arguments.top not in design["modules"]:
        sys.exit(f"bus_cone: no module {arguments.top} in {arguments.netlist}")
    module = design["modules"][arguments.top]
    names, readers = index(module)

    # SEARCH
    # A bus input may reach registers that capture it, but no request register in the same edge. One of them would
    # otherwise decide from a value that another flop of the same transfer sampled differently.
    requests = {register_label(module, names, name) for name in arguments.request}
    failed = []
    for port in arguments.input:
        if port not in module["ports"]:
            sys.exit(f"bus_cone: {arguments.top} has no port {port}")
        bits = {bit for bit in module["ports"][port]["bits"] if isinstance(bit, int)}
        sampled = sampled_by(module, readers, names, bits, set(), set())
        reached = sorted(label for label in sampled if label in requests)
        print(f"  {port}: {len(sampled)} registers, request registers {', '.join(reached) or 'none'}")
        if reached:
            failed.append(f"{port} reaches {', '.join(reached)} in one edge")

    # LOADS
    # A register that the request carries must not load in the edge that starts the request, or it can take a bus
    # value that changes as the pin falls while the request leaves. So no register that enables its load may also
    # feed a request register.
    starts = set().union(*[read_by(module, names, name) for name in arguments.request])
    for name in arguments.carried:
        shared = sorted(read_by(module, names, name) & starts)
        print(f"  {name} loads under {', '.join(sorted(read_by(module, names, name))) or 'bus inputs only'}, "
              f"shared with the request registers: {', '.join(shared) or 'none'}")
        if shared:
            failed.append(f"{name} loads under {', '.join(shared)}, which also starts a request")

    # REPORT
    if failed:
        print(f"bus_cone: {'; '.join(failed)} (FAIL)")
        sys.exit(1)
    print(f"bus_cone: {len(arguments.input)} bus inputs reach none of the {len(arguments.request)} request registers "
          f"in one edge, and none of {len(arguments.carried)} carried registers loads in the edge that starts a "
          f"request (ok)")


if __name__ == "__main__":
    main()
