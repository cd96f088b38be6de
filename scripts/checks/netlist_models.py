import glob
import os
import re
import subprocess


# NETLIST
# A database is written out as Verilog first.
def netlist_from(database, build):
    if not database.endswith(".odb"):
        return database
    netlist = os.path.join(build, "netlist.v")
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as output:
        output.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    if subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True).returncode != 0:
        raise RuntimeError(f"no netlist from {database}")
    return netlist


def masters_of(text):
    return set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "inout", "wire", "assign"}


# MODELS
# Cell models come from the kit's Liberty through Yosys: the kit's Verilog models update
# flops in the active region, so a zero-delay simulation races through a deep clock tree.
def cell_models(masters, build):
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    cells = os.path.join(build, "cells.v")
    if not os.path.exists(cells):
        liberty = sorted(glob.glob(f"{library}/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*"))
        synthesis = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(liberty)}; write_verilog -noattr {cells}"],
                                   capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if synthesis.returncode != 0:
            raise RuntimeError(f"no cell models from Liberty: {synthesis.stderr[-500:]}")

    # The clock gate has no function in Liberty, and physical cells have none at all. Every size and flavour of the
    # gate shares one model, since clock-driver sizing may swap any of them in.
    gate = "tests/models/ICGx1_ASAP7_75t_R.sv"
    extra = []
    gate_model = open(gate).read()
    gates = {f"ICGx1_ASAP7_75t_{flavor}" for flavor in ("L", "SL")}
    gates |= {master for master in masters if re.fullmatch(r"ICG\w*_ASAP7_75t_\w+", master)}
    for name in sorted(gates - {"ICGx1_ASAP7_75t_R"}):
        extra.append(gate_model.replace("ICGx1_ASAP7_75t_R", name))
    for master in sorted(masters):
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            extra.append(f"module {master};\nendmodule\n")
    extra_models = os.path.join(build, "extra_cells.sv")
    with open(extra_models, "w") as output:
        output.write("\n".join(extra))

    macros = sorted(glob.glob("rtl/macros/*.sv")) if any(master.startswith("fake") for master in masters) else []
    return [cells, extra_models, gate] + macros
