"""Logic cells of a synthesized netlist that one source net feeds into the registers of more than one unit; exit 1 if any."""
import argparse
import json
import re
import sys
from collections import defaultdict, deque

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4"}
CLOCKS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="darter_top")
parser.add_argument("--unit", action="append", required=True, help="instance path of a unit, may be repeated")
parser.add_argument("--source", action="append", required=True, help="net whose logic cone is checked, may be repeated")
args = parser.parse_args()

modules = json.load(open(args.netlist))["modules"]
if args.top not in modules:
    sys.exit(f"shared_logic: no module {args.top} in {args.netlist}")
module = modules[args.top]

# NAMES AND CONNECTIONS
# A register belongs to the unit of the deepest public name on its output,
# because a port net also carries the names of the units it connects.
names = defaultdict(list)
for name, net in module["netnames"].items():
    if not net.get("hide_name"):
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)

unit_pattern = re.compile("|".join(re.escape(unit) + r"\." for unit in args.unit))


def unit_of(bits):
    deepest = max((name for bit in bits for name in names[bit]), key=lambda n: n.count("."), default="")
    match = unit_pattern.match(deepest)
    return match.group(0)[:-1] if match else None


readers = defaultdict(list)
outputs = {}
owner = {}
for name, cell in module["cells"].items():
    directions = cell["port_directions"]
    outputs[name] = [bit for port, bits in cell["connections"].items() if directions[port] == "output"
                     for bit in bits if isinstance(bit, int)]
    for port, bits in cell["connections"].items():
        if directions[port] == "input" and port not in CLOCKS:
            for bit in bits:
                if isinstance(bit, int):
                    readers[bit].append(name)
    if cell["type"] in SEQUENTIAL:
        owner[name] = unit_of(outputs[name])

missing = [unit for unit in args.unit if unit not in owner.values()]
if missing:
    sys.exit(f"shared_logic: no register found in {', '.join(missing)}")


def sequential(cell):
    return module["cells"][cell]["type"] in SEQUENTIAL


# CONES
status = 0
for source in args.source:
    if source not in module["netnames"]:
        sys.exit(f"shared_logic: no net {source} in {args.top}")
    bits = [bit for bit in module["netnames"][source]["bits"] if isinstance(bit, int)]
    cone = set()
    queue = deque(cell for bit in bits for cell in readers[bit])
    while queue:
        cell = queue.popleft()
        if cell in cone:
            continue
        cone.add(cell)
        if not sequential(cell):
            queue.extend(reader for bit in outputs[cell] for reader in readers[bit])

    # units reached from each logic cell, in reverse topological order
    reached = {}
    visited = set()
    stack = [(cell, False) for cell in cone if not sequential(cell)]
    while stack:
        cell, done = stack.pop()
        if done:
            units = set()
            for bit in outputs[cell]:
                for reader in readers[bit]:
                    if reader in cone:
                        units |= {owner[reader]} if sequential(reader) else reached.get(reader, set())
            reached[cell] = units - {None}
            continue
        if cell in visited:
            continue
        visited.add(cell)
        stack.append((cell, True))
        stack.extend((reader, False) for bit in outputs[cell] for reader in readers[bit]
                     if reader in cone and not sequential(reader) and reader not in reached)

    logic = [cell for cell in cone if not sequential(cell)]
    shared = sorted(cell for cell in logic if len(reached[cell]) > 1)
    ends = defaultdict(int)
    for cell in cone:
        if sequential(cell):
            ends[owner[cell] or "other"] += 1
    print(f"{source}: {len(bits)} bits, {len(logic)} logic cells, registers reached "
          + ", ".join(f"{unit} {count}" for unit, count in sorted(ends.items()))
          + f", logic cells shared by two units or more {len(shared)}")
    for cell in shared[:10]:
        print(f"  {module['cells'][cell]['type']} {cell}: {', '.join(sorted(reached[cell]))}")
    if shared:
        status = 1
sys.exit(status)
