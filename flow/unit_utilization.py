"""Primitive counts per top-level instance, or per name scope when the netlist is flat."""
import json
import sys
from collections import Counter

KINDS = {
    "LUT4": "LUT4",
    "CCU2C": "CCU2C",
    "TRELLIS_FF": "FF",
    "TRELLIS_DPR16X4": "DPR16X4",
    "DP16KD": "EBR",
    "PDPW16KD": "EBR",
    "MULT18X18D": "MULT18",
    "ALU54B": "ALU54",
}
COLUMNS = ["LUT4", "CCU2C", "FF", "DPR16X4", "EBR", "MULT18"]


def is_primitive(module):
    return bool(module.get("attributes", {}).get("blackbox"))


def totals(modules, name, cache):
    if name in cache:
        return cache[name]
    count = Counter()
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if kind in modules and not is_primitive(modules[kind]):
            count += totals(modules, kind, cache)
        elif kind in KINDS:
            count[KINDS[kind]] += 1
    cache[name] = count
    return count


def scope_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return "(top level)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    netlist = json.load(open(sys.argv[1]))
    modules = netlist["modules"]
    tops = [n for n, m in modules.items() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")
    top = tops[0]
    cache = {}
    rows = []
    scopes = {}
    for cell_name, cell in modules[top]["cells"].items():
        if cell["type"] in modules and not is_primitive(modules[cell["type"]]):
            rows.append((cell_name, cell["type"], totals(modules, cell["type"], cache)))
        elif cell["type"] in KINDS:
            # Synthesis names a flattened cell after its output net, so the
            # scope is that of the net and a few cells land in a neighbour
            scope = scope_of(cell_name.lstrip("\\$"))
            scopes.setdefault(scope, Counter())[KINDS[cell["type"]]] += 1
    rows.sort()
    rows += [(scope, "(flattened)" if scope != "(top level)" else top, count)
             for scope, count in sorted(scopes.items())]
    print(f"{'instance':32s} {'module':24s} " + " ".join(f"{c:>8s}" for c in COLUMNS))
    grand = Counter()
    for inst, module, count in rows:
        grand += count
        print(f"{inst:32s} {module:24s} " + " ".join(f"{count[c]:8d}" for c in COLUMNS))
    print(f"{'total':32s} {'':24s} " + " ".join(f"{grand[c]:8d}" for c in COLUMNS))


if __name__ == "__main__":
    main()
