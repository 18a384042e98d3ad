# Proves with Yosys that a netlist rewritten by chain_ends.py is equivalent to the original.
#
# Every cell other than LUT4 and CCU2C is cut out on both sides: its outputs
# become inputs of the top module and its inputs become outputs, named after
# the cell, so that the two netlists are compared as combinational logic
# between the same cut points. The LUT4 and CCU2C cells are modelled by
# sim/gate and renamed to private names before flattening, so that only the
# nets of the netlist itself are matched.
import argparse
import json
import os
import subprocess
import sys
import tempfile

from chain_ends import wire_unread_outputs

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["sim/gate/CCU2C.v", "sim/gate/LUT4.v"]
KEPT = ("LUT4", "CCU2C")


def cut(path, top, out, name):
    with open(path) as f:
        design = json.load(f)
    module = design["modules"][top]
    cells = module["cells"]
    wire_unread_outputs(module)

    ports = dict(module["ports"])
    for cell_name in sorted(cells):
        cell = cells[cell_name]
        if cell["type"] in KEPT:
            continue
        for port, sig in sorted(cell["connections"].items()):
            label = f"{cell_name}.{port}"
            if cell["port_directions"][port] == "output":
                driven = [b for b in sig if isinstance(b, int)]
                if driven:
                    ports["cut_out_" + label] = {"direction": "input", "bits": sig}
            else:
                ports["cut_in_" + label] = {"direction": "output", "bits": sig}
        del cells[cell_name]
    # Top-level inout pins are compared as outputs only.
    for port in ports.values():
        if port["direction"] == "inout":
            port["direction"] = "output"
    module["ports"] = ports
    with open(out, "w") as f:
        json.dump({"creator": design.get("creator", ""), "modules": {name: module}}, f)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        print("chain_equiv: FAIL: yosys exit status %d (negative: killed by that signal, as by the kernel's "
              "out-of-memory killer): %s" % (result.returncode, " | ".join(tail) or "no output"))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("rewritten")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", default=None, help="folder for the intermediate files and logs")
    args = parser.parse_args()

    for model in MODELS:
        if not os.path.isfile(os.path.join(ROOT, model)):
            print(f"chain_equiv: FAIL: missing model {model}")
            sys.exit(1)
    models = " ".join(os.path.join(ROOT, m) for m in MODELS)

    with tempfile.TemporaryDirectory() as scratch:
        work = args.work or scratch
        os.makedirs(work, exist_ok=True)
        for side, path in (("gold", args.original), ("gate", args.rewritten)):
            cut(path, args.top, f"{work}/{side}_cut.json", side)
            yosys(f"""
read_json {work}/{side}_cut.json
rename -hide t:CCU2C t:LUT4
read_verilog -overwrite {models}
hierarchy -top {side}
proc
flatten
opt_clean
write_json {work}/{side}_flat.json
""", f"{work}/{side}.log")
        yosys(f"""
read_json {work}/gold_flat.json
read_json {work}/gate_flat.json
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
""", f"{work}/equiv.log")
    print("chain_equiv: rewritten netlist proven equivalent to the original")


if __name__ == "__main__":
    main()
