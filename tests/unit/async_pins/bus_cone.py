#!/usr/bin/env python3
import argparse
import json
import sys

from pin_cone import index, register_label, sampled_by


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened netlist from write_json, before techmap")
    parser.add_argument("--top", required=True)
    parser.add_argument("--input", action="append", required=True, help="bus input port")
    parser.add_argument("--request", action="append", required=True,
                        help="state net of a register that decides whether a request leaves")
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
            failed.append(f"{port} ({', '.join(reached)})")

    # REPORT
    if failed:
        print(f"bus_cone: bus inputs reach request registers in the same edge: {'; '.join(failed)} (FAIL)")
        sys.exit(1)
    print(f"bus_cone: {len(arguments.input)} bus inputs reach none of the {len(arguments.request)} request registers "
          f"in one edge (ok)")


if __name__ == "__main__":
    main()
