"""nextpnr script that sets the clock constraints of a placement run again.

Reads the log of the run that packed and placed the design and prints a
Python script for nextpnr's --pre-route. Nets of the LPF's FREQUENCY lines
and of the derived constraints are found again under the names packing gave
them: a promoted clock is $glbnet$<net>, an input buffer's net ends in
$TRELLIS_IO_IN.
"""
import argparse
import re
import sys

USER = re.compile(r"^Info: constraining clock net '([^']+)' to ([\d.]+) MHz")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)")

SCRIPT = '''\
CLOCKS = %r
nets = set()
for name, net in ctx.nets:
    nets.add(name)
for name, mhz in CLOCKS:
    candidates = ["$glbnet$" + name, "$glbnet$" + name + "$TRELLIS_IO_IN", name + "$TRELLIS_IO_IN", name]
    found = [c for c in candidates if c in nets]
    if not found:
        raise RuntimeError("clock net %%s of the placement is not in the placed netlist" %% name)
    ctx.addClock(found[0], mhz)
    print("route_clocks: %%s at %%g MHz" %% (found[0], mhz))
'''


def constraints(lines):
    """(net, MHz) in the order nextpnr set them: derived first, the LPF's lines last, as they override."""
    user, derived = {}, {}
    for line in lines:
        match = USER.search(line)
        if match:
            user[match.group(1)] = float(match.group(2))
        match = DERIVED.search(line)
        if match:
            derived[match.group(2)] = float(match.group(1))
    if not user:
        raise ValueError("no 'constraining clock net' line in the placement log")
    return [(n, f) for n, f in derived.items() if n not in user] + list(user.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log of the placement run")
    args = parser.parse_args()
    try:
        with open(args.log, errors="replace") as handle:
            clocks = constraints(handle.read().splitlines())
    except (OSError, ValueError) as error:
        print("route_clocks.py: %s" % error, file=sys.stderr)
        return 2
    sys.stdout.write(SCRIPT % clocks)
    return 0


if __name__ == "__main__":
    sys.exit(main())
