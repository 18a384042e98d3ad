import argparse
import json
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
XDELAY = re.compile(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([\d.]+) ns")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock|path) '")
PATH_REPORT = "Critical path report for"
RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL",
             "ECLKSYNCB", "CLKDIVF", "DCCA", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "DDRDLL", "DLLDELD")


class Unreadable(Exception):
    pass


def clock_label(name):
    name = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
    return name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name


def read_number(path):
    try:
        return int(path.read_text().strip())
    except (OSError, ValueError):
        raise Unreadable("%s is missing or not a number" % path)


def read_run(run):
    """Everything the verdict of one run needs, or Unreadable."""
    run = Path(run)
    status = read_number(run / "nextpnr.status")
    seconds = read_number(run / "seconds")
    try:
        lines = (run / "pnr.log").read_text(errors="replace").splitlines()
    except OSError:
        raise Unreadable("%s is missing" % (run / "pnr.log"))
    result = {"run": run, "status": status, "seconds": seconds, "routed": False, "clocks": {}, "hold": None,
              "crossings": [], "utilization": {}, "packed": False, "problems": []}

    bitstream = run / "darter.bit"
    result["packed"] = (run / "ecppack.status").exists() and \
        (run / "ecppack.status").read_text().strip() == "0" and bitstream.exists() and bitstream.stat().st_size > 0

    # A run that stopped before routing finished has no timing to read, and
    # fails on its exit status alone.
    done = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not done:
        if status == 0:
            raise Unreadable("nextpnr exited 0 but the log does not show routing finishing")
        result["problems"].append("nextpnr exited %d before routing finished: %s" %
                                  (status, (lines[-1] if lines else "empty log").strip()))
        return result
    result["routed"] = True
    block = lines[done[-1]:]
    if not any(PATH_REPORT in line for line in block):
        raise Unreadable("no critical path report after routing")

    for line in block:
        match = FMAX.search(line)
        if match:
            result["clocks"][match.group(1)] = {"fmax": float(match.group(2)), "target": float(match.group(4)),
                                                "log": match.group(3)}
    if not result["clocks"]:
        raise Unreadable("no Fmax lines after routing")
    result["crossings"] = [(m.group(1), m.group(2), float(m.group(3))) for m in map(XDELAY.search, block) if m]

    # nextpnr 0.11.1 gives no hold slack. It prints the count of hold
    # violations, and each of the ten worst, only when there is one.
    counts = [int(m.group(1)) for m in map(HOLD_COUNT.search, block) if m]
    paths = sum(1 for line in block if HOLD_PATH.search(line))
    if len(counts) > 1 or (counts and paths != min(counts[0], 10)) or (paths and not counts):
        raise Unreadable("hold report after routing does not add up: counts %s, %d violation paths" %
                         (counts, paths))
    result["hold"] = counts[0] if counts else 0

    try:
        report = json.loads((run / "report.json").read_text())
        fmax = report["fmax"]
        result["utilization"] = report["utilization"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable("report.json is missing or has no fmax and utilization sections (%s)" % error)
    if not result["utilization"]:
        raise Unreadable("report.json has an empty utilization section")
    if set(fmax) != set(result["clocks"]):
        raise Unreadable("clocks of report.json %s differ from those of the log %s" %
                         (sorted(fmax), sorted(result["clocks"])))
    for name, entry in fmax.items():
        try:
            achieved, constraint = float(entry["achieved"]), float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise Unreadable("report.json fmax entry of %s cannot be read" % name)
        clock = result["clocks"][name]
        if abs(achieved - clock["fmax"]) > 0.01 or abs(constraint - clock["target"]) > 0.01:
            raise Unreadable("Fmax of %s differs between report.json (%.2f at %.2f) and the log (%.2f at %.2f)" %
                             (name, achieved, constraint, clock["fmax"], clock["target"]))
        clock["margin"] = 100.0 * (achieved / constraint - 1.0)
        clock["met"] = achieved >= constraint and clock["log"] == "PASS"

    # The routing run reloads the placed netlist, so its clock constraints
    # are set again by flow/route_clocks.py and must be the placement's own.
    try:
        place_lines = (run / "place.log").read_text(errors="replace").splitlines()
    except OSError:
        raise Unreadable("%s is missing" % (run / "place.log"))
    placed = {m.group(1): float(m.group(4)) for m in map(FMAX.search, place_lines) if m}
    if not placed:
        raise Unreadable("no Fmax lines in %s" % (run / "place.log"))
    routed = {name: clock["target"] for name, clock in result["clocks"].items()}
    if set(placed) != set(routed) or any(abs(placed[n] - routed[n]) > 0.01 for n in placed):
        result["problems"].append("clock constraints of the routing %s differ from the placement's %s" %
                                  (sorted(routed.items()), sorted(placed.items())))
    return result


def verdict(result):
    """Reasons the run fails, empty when it passes."""
    reasons = list(result["problems"])
    if result["routed"]:
        failing = [clock_label(n) for n, c in sorted(result["clocks"].items()) if not c["met"]]
        if failing:
            reasons.append("clocks below their constraint: " + ", ".join(failing))
        if result["hold"]:
            reasons.append("%d hold violations" % result["hold"])
        if result["status"] != 0 and not failing and not result["hold"]:
            reasons.append("nextpnr exited %d without a failing clock or hold violation in the log" %
                           result["status"])
    if not result["packed"]:
        reasons.append("bitstream not packed")
    return reasons


def describe(result):
    out = ["run %s: nextpnr exit %d, %d s, bitstream %s" % (result["run"].name, result["status"], result["seconds"],
                                                              "packed" if result["packed"] else "NOT packed")]
    if result["routed"]:
        for name, clock in sorted(result["clocks"].items()):
            out.append("  %s %.2f MHz against %.2f, margin %.1f%%%s" %
                       (clock_label(name), clock["fmax"], clock["target"], clock["margin"],
                        "" if clock["met"] else " FAIL"))
        out.append("  hold violations after routing: %d (nextpnr 0.11.1 reports no hold slack, and lists hold "
                   "violations only when there are some)" % result["hold"])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--verdict", action="store_true", help="exit 1 unless every clock and hold check passes")
    args = parser.parse_args()
    try:
        result = read_run(args.run)
    except Unreadable as error:
        print("pnr_report: %s: %s" % (args.run, error), file=sys.stderr)
        return 2

    out = describe(result)
    if result["crossings"]:
        out.append("cross-domain max delays after routing:")
        out += ["  %s -> %s %.2f ns" % (start, end, delay) for start, end, delay in result["crossings"]]
    out.append("resource        used  available")
    for kind in RESOURCES:
        if kind in result["utilization"]:
            entry = result["utilization"][kind]
            out.append("%-14s %6d %10d" % (kind, entry["used"], entry["available"]))
    reasons = verdict(result)
    out.append("VERDICT: " + ("FAIL (%s)" % "; ".join(reasons) if reasons else "PASS"))
    print("\n".join(out))
    return 1 if args.verdict and reasons else 0


if __name__ == "__main__":
    sys.exit(main())
