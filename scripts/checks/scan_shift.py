#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import netlist_models

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--build", default="build/checks/scan_shift")
parser.add_argument("--bits", type=int, default=128, help="pattern bits compared at each chain's output")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"scan_shift: {message}")


# NETLIST
os.makedirs(arguments.build, exist_ok=True)
try:
    netlist = netlist_models.netlist_from(arguments.netlist, arguments.build)
except RuntimeError as error:
    fail(error)

try:
    text = open(netlist).read()
except OSError as error:
    fail(error)
text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text), flags=re.S)
modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule", text, re.S)
top = next(((name, body) for name, body in modules if re.search(r"\bscan_in\b", body)), None)
if top is None:
    fail(f"no module with scan_in in {netlist}")
top_name, body = top

ports = {}
for direction, width, name in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*(\w+)", body):
    ports[name] = (direction, int(width[1:].split(":")[0]) + 1 if width else 1)
if "scan_out" not in ports:
    fail(f"{top_name} has no scan_out")
chains = ports["scan_in"][1]


def bit(port, index):
    return f"{port}[{index}]" if ports[port][1] > 1 else port


def clean(net):
    return net.strip().lstrip("\\").strip()


# Connections, with assign statements joining nets
alias = {}


def canonical(net):
    while net in alias:
        net = alias[net]
    return net


instances = {}
for statement in body.split(";"):
    statement = statement.strip()
    if re.match(r"(input|output|inout|wire|reg)\b", statement) or not statement:
        continue
    assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
    if assignment:
        left, right = canonical(clean(assignment.group(1))), canonical(clean(assignment.group(2)))
        if left != right:
            alias[left] = right
        continue
    instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
    if instance:
        pins = re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", instance.group(3), re.S)
        instances[clean(instance.group(2))] = (instance.group(1), {pin: clean(net) for pin, net in pins if net})

# Cells on a scan path: input pin, output pin, inversion
scan_flop = re.compile(r"^SDF[HL]x\d")
passing = [(re.compile(r"^(BUF|HB\d)"), "A", "Y", 0),
           (re.compile(r"^INV"), "A", "Y", 1),
           (re.compile(r"^(DLL|DHL)x"), "D", "Q", 0)]
flop = re.compile(r"^(SDF[HL]|DFF[HL]Q|ASYNC_DFF|DFFASR)")

scan_loads = {}
pass_loads = {}
for name, (master, pins) in instances.items():
    if scan_flop.match(master) and "SI" in pins:
        scan_loads.setdefault(canonical(pins["SI"]), []).append(name)
        continue
    for kind, input_pin, output_pin, inversion in passing:
        if kind.match(master) and input_pin in pins and output_pin in pins:
            pass_loads.setdefault(canonical(pins[input_pin]), []).append((canonical(pins[output_pin]), inversion))

# TRACE
# From a net, through buffers, inverters and lockup latches, to the next scan input or the chain's output.


def next_element(start, end):
    queue = [(start, 0)]
    seen = {start}
    found = []
    while queue:
        net, inversions = queue.pop(0)
        if net == end:
            found.append((None, inversions))
        found += [(name, inversions) for name in scan_loads.get(net, [])]
        for output, inversion in pass_loads.get(net, []):
            if output not in seen:
                seen.add(output)
                queue.append((output, inversions + inversion))
    return found


lengths = []
parities = []
on_chains = set()
for chain in range(chains):
    net = canonical(bit("scan_in", chain))
    end = canonical(bit("scan_out", chain))
    members = []
    inversions = 0
    while True:
        found = next_element(net, end)
        if len(found) != 1:
            where = members[-1] if members else bit("scan_in", chain)
            fail(f"chain {chain} {'forks' if found else 'breaks'} after {len(members)} flops, at {where}")
        name, path_inversions = found[0]
        inversions += path_inversions
        if name is None:
            break
        if name in on_chains or name in members:
            fail(f"chain {chain} meets {name} a second time")
        members.append(name)
        inversions += 1
        net = canonical(instances[name][1]["QN"])
    if not members:
        fail(f"chain {chain} holds no flop")
    on_chains.update(members)
    lengths.append(len(members))
    parities.append(inversions % 2)

off_chains = sorted(name for name, (master, _) in instances.items() if flop.match(master) and name not in on_chains)

# MODELS
masters = {master for master, _ in instances.values()}
try:
    models = netlist_models.cell_models(masters, arguments.build)
except RuntimeError as error:
    fail(error)

# BENCH
# Both clocks run together at 100 MHz; no chain leaves its clock domain.
cycles = max(lengths) + arguments.bits
held = {"rst_core_n": "1'b1", "rst_fab_n": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1",
        "clk_core": "clock", "clk_fab": "clock", "scan_in": "scan_in", "scan_out": "scan_out"}
connections = ",\n    ".join(f".{port}({value})" for port, value in held.items() if port in ports)
blocks = []
for chain in range(chains):
    blocks.append(f"""
  logic [{cycles - 1}:0] pattern_{chain};
  int compared_{chain} = 0;
  int mismatches_{chain} = 0;
  int first_{chain} = -1;

  initial begin
    for (int index = 0; index < {cycles}; index++) begin
      pattern_{chain}[index] = $urandom;
    end
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      if (cycle >= {lengths[chain]} && cycle < {lengths[chain] + arguments.bits}) begin
        compared_{chain} = compared_{chain} + 1;
        if (scan_out[{chain}] !== (pattern_{chain}[cycle - {lengths[chain]}] ^ 1'b{parities[chain]})) begin
          if (first_{chain} < 0) begin
            first_{chain} = cycle;
          end
          mismatches_{chain} = mismatches_{chain} + 1;
        end
      end
      scan_in[{chain}] = pattern_{chain}[cycle];
    end
  end""")
reports = "\n".join(f'    $display("scan_chain {chain} %0d %0d %0d", compared_{chain}, mismatches_{chain}, first_{chain});'
                    for chain in range(chains))
bench = os.path.join(arguments.build, "scan_shift_tb.sv")
with open(bench, "w") as output:
    output.write(f"""`timescale 1ns/1ps
// Generated by scripts/checks/scan_shift.py from {arguments.netlist}.
module scan_shift_tb;

  logic clock = 0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;

  {top_name} dut (
    {connections}
  );

  always #5 clock = !clock;
{"".join(blocks)}

  initial begin
    repeat ({cycles + 1}) @(negedge clock);
{reports}
    $finish;
  end

endmodule
""")

# SIMULATION
image = os.path.join(arguments.build, "scan_shift.vvp")
compile_run = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, netlist] + models,
                             capture_output=True, text=True)
if compile_run.returncode != 0:
    print("\n".join((compile_run.stdout + compile_run.stderr).splitlines()[:30]))
    fail("Icarus does not compile the netlist")
simulation = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
results = [line.split()[2:] for line in simulation.stdout.splitlines() if line.startswith("scan_chain ")]
if simulation.returncode != 0 or len(results) != chains:
    print(simulation.stdout[-2000:] + simulation.stderr[-2000:])
    fail("the simulation did not finish")

# TABLE
print(f"{'chain':5} {'flops':>7} {'inverts':>7} {'compared':>8} {'mismatches':>10} {'first_cycle':>11}")
failed = 0
for chain, (compared, mismatches, first) in enumerate(results):
    print(f"{chain:5d} {lengths[chain]:7d} {'yes' if parities[chain] else 'no':>7} {compared:>8} {mismatches:>10} {first if first != '-1' else '-':>11}")
    failed += int(mismatches) > 0 or int(compared) != arguments.bits
print(f"{'off':5} {len(off_chains):7d}  flip-flops on no chain{': ' + ', '.join(off_chains[:5]) if off_chains else ''}")
verdict = "MISS" if failed or off_chains else "ok"
print(f"scan_shift: {chains} chains, {sum(lengths)} flops shifted in {top_name} ({verdict})")
sys.exit(0 if verdict == "ok" else 1)
