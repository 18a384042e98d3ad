"""Fixes the block RAMs and multipliers of each unit to its floorplan strip (doc/pins.rst)."""
import argparse
import json
import sys
from collections import defaultdict

from unit_utilization import scope_of

EBR_ROWS = (22, 46, 70, 82)
MULT_ROWS = (10, 34, 58)


def group_column(group):
    # Block RAM and multiplier sites come in groups of four every nine
    # columns from column 4, and the groups right of the centre spine start
    # two columns later (64 -> 69), as in the device database.
    return 4 + 9 * group + (2 if group >= 7 else 0)


def ebr_site(row, index):
    # Columns 4, 6, 8, 10 (EBR0 to EBR3) in the first group.
    group, k = divmod(index, 4)
    return f"X{group_column(group) + 2 * k}/Y{row}/EBR{k}"


def mult_site(row, index):
    # Columns 4, 5 (MULT18_0, _1) and 8, 9 (MULT18_4, _5) in the first group.
    group, k = divmod(index, 4)
    dx, z = ((0, 0), (1, 1), (4, 4), (5, 5))[k]
    return f"X{group_column(group) + dx}/Y{row}/MULT18_{z}"


def plan():
    """Unit -> list of (kind, row, site index) for its cells in name order."""
    p = defaultdict(list)
    for sector, base in ((0, 0), (1, 12), (2, 40)):
        est = f"g_sector[{sector}].estimator_unit"
        trk = f"g_sector[{sector}].tracker_unit"
        mix = f"g_front[{sector}].mixer0"
        p[("EBR", est)] += [(22, base + i) for i in range(12)] + [(46, base + i) for i in range(5)]
        p[("MULT", est)] += [(10, base + i) for i in range(12)] + [(34, base + i) for i in range(2)]
        p[("EBR", trk)] += ([(46, base + i) for i in range(5, 12)] + [(70, base + i) for i in range(12)]
                            + [(82, base + i) for i in range(12)])
        p[("MULT", trk)] += [(34, base + i) for i in range(2, 12)] + [(58, base + i) for i in range(9)]
        p[("MULT", mix)] += [(58, base + i) for i in range(9, 12)]
    m = 24
    p[("EBR", "g_engine[0].engine")] = [(22, m + i) for i in range(16)] + [(46, m + i) for i in range(6)]
    p[("MULT", "g_engine[0].engine")] = [(10, m + i) for i in range(12)]
    p[("EBR", "g_engine[1].engine")] = [(82, m + i) for i in range(16)] + [(70, m + i) for i in range(6)]
    p[("MULT", "g_engine[1].engine")] = [(58, m + i) for i in range(12)]
    p[("EBR", "g_front[0].timing_unit")] = [(46, m + 6 + i) for i in range(5)]
    p[("EBR", "g_front[1].timing_unit")] = [(46, m + 11 + i) for i in range(5)]
    p[("EBR", "g_front[2].timing_unit")] = [(70, m + 6 + i) for i in range(5)]
    p[("EBR", "link_unit")] = [(70, m + 11 + i) for i in range(2)]
    p[("EBR", "g_front[0].sample_fifo")] = [(70, m + 13)]
    p[("EBR", "g_front[1].sample_fifo")] = [(70, m + 14)]
    p[("EBR", "g_front[2].sample_fifo")] = [(70, m + 15)]
    p[("MULT", "g_front[0].timing_unit")] = [(10, m + 12 + i) for i in range(4)]
    p[("MULT", "g_front[1].timing_unit")] = [(34, m + i) for i in range(4)]
    p[("MULT", "g_front[2].timing_unit")] = [(58, m + 12 + i) for i in range(4)]
    for sector in range(3):
        p[("MULT", f"g_front[{sector}].mixer1")] = [(34, m + 4 + 3 * sector + i) for i in range(3)]
    return p


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("out")
    ap.add_argument("--report")
    args = ap.parse_args()
    netlist = json.load(open(args.netlist))
    tops = [n for n, m in netlist["modules"].items() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"anchor: expected one top module, found {tops}")
    cells = netlist["modules"][tops[0]]["cells"]
    kinds = {"DP16KD": "EBR", "MULT18X18D": "MULT"}
    groups = defaultdict(list)
    for name, cell in cells.items():
        kind = kinds.get(cell["type"])
        if kind:
            groups[(kind, scope_of(name))].append(name)
    p = plan()
    used = set()
    for (kind, row, index) in [(k, r, i) for (k, _), v in p.items() for (r, i) in v]:
        if not 0 <= index < 52 or (kind, row, index) in used:
            sys.exit(f"anchor: plan uses {kind} row {row} site {index} twice or out of range")
        used.add((kind, row, index))
    lines = []
    for key in sorted(groups):
        names = sorted(groups[key])
        slots = p.get(key)
        if slots is None:
            sys.exit(f"anchor: no strip planned for {key[1]} ({len(names)} {key[0]})")
        if len(slots) < len(names):
            sys.exit(f"anchor: {key[1]} has {len(names)} {key[0]} and the plan {len(slots)} sites")
        for name, (row, index) in zip(names, slots):
            bel = ebr_site(row, index) if key[0] == "EBR" else mult_site(row, index)
            cells[name].setdefault("attributes", {})["BEL"] = bel
        lines.append(f"{key[1]:32s} {key[0]:4s} {len(names):3d} of {len(slots):3d} sites")
    for key in sorted(set(p) - set(groups)):
        sys.exit(f"anchor: plan names {key[1]}, which has no {key[0]}")
    json.dump(netlist, open(args.out, "w"))
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
