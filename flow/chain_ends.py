# Rewrites the ends of the carry chains in a Yosys ECP5 netlist so that nextpnr adds no feed cells.
#
# nextpnr-ecp5 puts a feed-in CCU2C ahead of every chain whose carry input is
# connected, even to a constant, and a pass-out CCU2C behind every chain whose
# last carry output is connected, even when nothing reads it. Both cost two
# LUT slots per chain. This pass disconnects carry outputs that nothing reads,
# and makes the first half of a chain with a constant carry input generate
# that carry itself: its propagate term is forced to 0 (C0 = D0 = 1 select the
# LUT4 entries 12 to 15, which are cleared) and its generate term (the LUT2 of
# A0 and B0 in INIT0[3:0]) becomes the carry out of bit 0. A used sum of bit 0
# moves to a new LUT4. Every rewritten half is checked against the original
# for all values of its inputs before the netlist is written.
import argparse
import json
import sys


def bit(init, index):
    return (init >> index) & 1


def half(init, a, b, c, d, cin):
    """Sum and carry out of one CCU2C half, INJECT1 = NO."""
    propagate = bit(init, (d << 3) | (c << 2) | (b << 1) | a)
    generate = bit(init, (b << 1) | a)
    return propagate ^ cin, cin if propagate else generate


def values(net):
    if net in ("0", "1"):
        return [int(net)]
    return [0, 1]


def param_int(value):
    if isinstance(value, int):
        return value
    return int(value, 2)


def wire_unread_outputs(module):
    """Puts every output bit left as "x" on a wire of its own, which Yosys and a Verilog netlist need."""
    cells = module["cells"]
    bits = [b for cell in cells.values() for sig in cell["connections"].values() for b in sig if isinstance(b, int)]
    bits += [b for port in module["ports"].values() for b in port["bits"] if isinstance(b, int)]
    fresh = max(bits, default=1) + 1
    for cell in cells.values():
        for port, sig in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for i, b in enumerate(sig):
                    if b == "x":
                        sig[i] = fresh
                        fresh += 1


def rewrite_head(cell, carry_in):
    """New INIT0 and sum-of-bit-0 table for a chain head, or None."""
    conn = cell["connections"]
    c0, d0 = conn["C0"][0], conn["D0"][0]
    if c0 not in ("0", "1") or d0 not in ("0", "1"):
        return None
    if cell["parameters"].get("INJECT1_0", "YES") != "NO":
        return None
    init = param_int(cell["parameters"]["INIT0"])
    c, d = int(c0), int(d0)

    carry = 0
    sums = 0
    for b in range(2):
        for a in range(2):
            s, co = half(init, a, b, c, d, carry_in)
            carry |= co << ((b << 1) | a)
            sums |= s << ((b << 1) | a)
    return carry, sums


def check_head(old_init, old_c, old_d, carry_in, new_init, sum_init, a_net, b_net):
    """Exhaustive comparison of the rewritten half with the original."""
    for a in values(a_net):
        for b in values(b_net):
            old_sum, old_carry = half(old_init, a, b, old_c, old_d, carry_in)
            for cin in range(2):
                _, new_carry = half(new_init, a, b, 1, 1, cin)
                if new_carry != old_carry:
                    return False
            if sum_init is not None and bit(sum_init, (b << 1) | a) != old_sum:
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--top", default=None)
    parser.add_argument("--report", default=None)
    parser.add_argument("--simulation", action="store_true",
                        help="leave unread outputs on wires of their own, which a Verilog netlist needs")
    parser.add_argument("--break-check", action="store_true",
                        help="corrupt every rewritten carry before checking it (test of the check)")
    args = parser.parse_args()

    with open(args.netlist_in) as f:
        design = json.load(f)
    modules = design["modules"]
    top = args.top or next(name for name, m in modules.items()
                           if m.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001"))
    module = modules[top]
    cells = module["cells"]

    # READERS OF EVERY NET BIT
    readers = {}
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                for b in bits:
                    readers[b] = readers.get(b, 0) + 1
    for port in module["ports"].values():
        for b in port["bits"]:
            readers[b] = readers.get(b, 0) + 1

    carries = {name: cell for name, cell in cells.items() if cell["type"] == "CCU2C"}

    # UNREAD CARRY OUTPUTS
    tails = 0
    for cell in carries.values():
        out = cell["connections"]["COUT"][0]
        if isinstance(out, int) and readers.get(out, 0) == 0:
            cell["connections"]["COUT"] = ["x"]
            tails += 1

    # HEADS WITH A CONSTANT CARRY INPUT
    heads = 0
    sum_luts = 0
    skipped = 0
    new_cells = {}
    for name, cell in carries.items():
        conn = cell["connections"]
        carry_in = conn["CIN"][0]
        if carry_in not in ("0", "1"):
            continue
        result = rewrite_head(cell, int(carry_in))
        if result is None:
            skipped += 1
            continue
        carry, sums = result
        old_init = param_int(cell["parameters"]["INIT0"])
        new_init = carry & 0xF
        if args.break_check:
            new_init ^= 0x1
        sum_net = conn["S0"][0]
        sum_used = isinstance(sum_net, int) and readers.get(sum_net, 0) > 0
        sum_init = sums if sum_used else None
        if not check_head(old_init, int(conn["C0"][0]), int(conn["D0"][0]), int(carry_in),
                          new_init, sum_init, conn["A0"][0], conn["B0"][0]):
            print(f"chain_ends: FAIL: rewritten head {name} differs from the original", file=sys.stderr)
            sys.exit(1)

        if sum_used:
            new_cells[name + "$bit0_sum"] = {
                "hide_name": 1,
                "type": "LUT4",
                "parameters": {"INIT": format(sums & 0xF, "016b")},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": conn["A0"], "B": conn["B0"], "C": ["0"], "D": ["0"], "Z": [sum_net]},
            }
            sum_luts += 1
        conn["S0"] = ["x"]
        conn["CIN"] = ["x"]
        conn["C0"] = ["1"]
        conn["D0"] = ["1"]
        cell["parameters"]["INIT0"] = format(new_init, "016b")
        heads += 1

    cells.update(new_cells)

    if args.simulation:
        wire_unread_outputs(module)
    with open(args.netlist_out, "w") as f:
        json.dump(design, f)

    report = (f"carry cells {len(carries)}\n"
              f"unread carry outputs disconnected {tails}\n"
              f"chain heads generating their own carry {heads}\n"
              f"bit-0 sums moved to a LUT4 {sum_luts}\n"
              f"constant-carry heads left as they were {skipped}\n")
    if args.report:
        with open(args.report, "w") as f:
            f.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
