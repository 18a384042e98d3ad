import argparse
import json
import re
import sys

# The request of a cdc_handshake passes a cdc_sync of this many stages
# (rtl/cdc_handshake.sv), so its held word is steady for that many
# destination periods before the destination loads it.
HANDSHAKE_STAGES = 2

# Bound of each mechanism in destination periods
BOUNDED = {
    "cdc_fifo pointer": 1,
    "cdc_handshake word": HANDSHAKE_STAGES,
    "cdc_sync": 1,
    "cdc_handshake sync": 1,
    "reset_sync": 1,
    "cdc_fifo RAM": 1,
}
BUSES = ("cdc_fifo pointer", "cdc_handshake word")
UNBOUNDED = ("DDR input", "DDR gearing", "allowed")

PAIR = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
STEP = re.compile(r"(?:Source|Sink) (\S+)\.([^.\s]+)$")
MAX_DELAY = re.compile(r"Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns")


class CheckError(Exception):
    pass


def clock_name(event):
    """Crossing-list name of a nextpnr clock event, or <async>."""
    if event == "<async>":
        return event
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
    if not match:
        raise CheckError("cannot read clock event %r" % event)
    name = match.group(2)
    name = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
    name = name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name
    return name if match.group(1) == "posedge" else "negedge " + name


def launch_clock(domain):
    return "<async>" if domain.startswith(("pad:", "async:")) else domain


def aliases(kind, port):
    # The packer moves a flip-flop's data from DI to the M input when no LUT
    # is in front of it.
    if kind == "TRELLIS_FF" and port in ("DI", "M"):
        return ("DI", "M")
    return (port,)


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s %s: %s" % (what, path, error))


# ROUTED ARRIVALS
def arrivals(report):
    nets = report.get("detailed_net_timings")
    if not isinstance(nets, list) or not nets:
        raise CheckError("report has no detailed_net_timings (nextpnr needs --detailed-timing-report)")
    found = {}
    for net in nets:
        try:
            launch = clock_name(net["event"])
            for sink in net["endpoints"]:
                low, high = (float(v) for v in sink["delay"])
                key = (sink["cell"], sink["port"])
                found.setdefault(key, []).append((launch, clock_name(sink["event"]), low, high))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError("cannot read net timing entry %r: %s" % (net.get("net") if isinstance(net, dict)
                                                                       else net, error))
    return found


def sdf_routes(path):
    """Routing delay of every connection in an SDF file, by source pin and sink pin."""
    found = {}
    pattern = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
    try:
        with open(path) as handle:
            for line in handle:
                if "INTERCONNECT" not in line:
                    continue
                match = pattern.search(line)
                if not match:
                    raise CheckError("cannot read SDF line: %s" % line.strip())
                source, sink = (re.sub(r"\\(.)", r"\1", name).rsplit("/", 1) for name in match.group(1, 2))
                found[tuple(sink)] = (source[0], float(match.group(5)) / 1000.0)
    except OSError as error:
        raise CheckError("cannot read SDF %s: %s" % (path, error))
    return found


def periods(report):
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        raise CheckError("report has no fmax section")
    found = {}
    for name, entry in fmax.items():
        try:
            found[clock_name("posedge " + name)] = 1000.0 / float(entry["constraint"])
        except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
            raise CheckError("cannot read the constraint of clock %s: %s" % (name, error))
    return found


# GROUPS
def measure(group, timing, clock_periods, routes):
    mechanism = group["mechanism"]
    row = {"from": group["from"], "to": group["to"], "scope": group["scope"], "mechanism": mechanism,
           "bits": sum(1 for pin in group["capture"] if not pin["inside"]), "worst": None, "skew": None,
           "bound": None, "verdict": None, "missing": [], "from_sdf": 0}
    if mechanism in UNBOUNDED:
        row["verdict"] = "in cell" if mechanism.startswith("DDR") else "allowed"
        return row
    if mechanism not in BOUNDED:
        row["verdict"] = "UNKNOWN MECHANISM"
        return row
    if all(pin["inside"] for pin in group["capture"]):
        row["verdict"] = "in cell"
        return row

    # A RAM read has no arc from the write clock in nextpnr, so what it times
    # is the read path from the destination side.
    launch = group["to"] if mechanism == "cdc_fifo RAM" else launch_clock(group["from"])
    lows, highs = [], []
    for pin in group["capture"]:
        if pin["inside"]:
            continue
        entries = [e for port in aliases(pin["type"], pin["port"]) for e in timing.get((pin["cell"], port), ())
                   if e[0] == launch and e[1] == group["to"]]
        if not entries and group["from"].startswith("async:") and routes is not None:
            # nextpnr does not time a PLL's LOCK output, so a lock goes
            # untimed into its synchronizer. Its wire straight from the PLL
            # is the whole path, and the SDF gives that wire's delay.
            for port in aliases(pin["type"], pin["port"]):
                route = routes.get((pin["cell"], port))
                if route and route[0] in group["launch"]:
                    entries = [(launch, group["to"], 0.0, route[1])]
                    row["from_sdf"] += 1
        if not entries:
            row["missing"].append("%s.%s" % (pin["cell"], pin["port"]))
            continue
        lows.append(min(e[2] for e in entries))
        highs.append(max(e[3] for e in entries))
    if row["missing"]:
        row["verdict"] = "MISSING"
        return row
    if group["to"] not in clock_periods:
        row["verdict"] = "NO PERIOD"
        return row
    row["worst"] = max(highs)
    row["bound"] = BOUNDED[mechanism] * clock_periods[group["to"]]
    if mechanism in BUSES and len(highs) > 1:
        row["skew"] = max(highs) - min(lows)
    over = row["worst"] > row["bound"] or (row["skew"] is not None and row["skew"] > row["bound"])
    row["verdict"] = "EXCEEDED" if over else "met"
    return row


# CROSS-DOMAIN PATHS OF THE LOG
def log_pairs(path, captures, multipliers, groups):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("cannot read log %s: %s" % (path, error))
    done = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not done:
        raise CheckError("the log does not show routing finishing")
    lines = lines[done[-1]:]
    delays = {}
    for line in lines:
        match = MAX_DELAY.search(line)
        if match:
            delays[(clock_name(match.group(1).strip()), clock_name(match.group(2).strip()))] = float(match.group(3))

    pairs = []
    current = None
    for line in lines:
        match = PAIR.search(line)
        if match:
            current = {"from": clock_name(match.group(1)), "to": clock_name(match.group(2)), "pins": []}
            pairs.append(current)
            continue
        if current is None:
            continue
        step = STEP.search(line)
        if step:
            current["pins"].append((step.group(1), step.group(2)))
        elif "ns logic" in line or "Critical path report" in line or not line.startswith("Info:"):
            current = None

    rows = []
    for pair in pairs:
        if not pair["pins"]:
            raise CheckError("cross-domain path %s -> %s has no cells in the log" % (pair["from"], pair["to"]))
        start, end = pair["pins"][0], pair["pins"][-1]
        cells = set(cell for cell, _ in pair["pins"])
        group = captures.get(end)
        if cells & multipliers:
            kind = "DSP block timing artefact (KI-DSP-CLOCK)"
        elif group is not None:
            kind = "crossing, %s %s" % (group["mechanism"], group["scope"])
        elif pair["to"] == "<async>" and "$tr_io" in end[0]:
            kind = "path to an output pad"
        else:
            kind = "UNEXPLAINED"
        listed = sum(1 for g in groups if (launch_clock(g["from"]), g["to"]) == (pair["from"], pair["to"]))
        rows.append({"from": pair["from"], "to": pair["to"], "delay": delays.get((pair["from"], pair["to"])),
                     "start": "%s.%s" % start, "end": "%s.%s" % end, "kind": kind, "listed": listed})
    if not rows:
        raise CheckError("no cross-domain path reports after routing in %s" % path)
    return rows


# REPORT
def table(rows, header):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * w for w in widths))
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def number(value):
    return "-" if value is None else "%.2f" % value


def run(args):
    listing = load_json(args.groups, "crossing list")
    report = load_json(args.report, "nextpnr report")
    groups = listing.get("groups") if isinstance(listing, dict) else None
    if not isinstance(groups, list) or not groups:
        raise CheckError("%s has no crossing groups" % args.groups)
    multipliers = set(listing.get("multipliers", []))
    captures = {}
    try:
        for group in groups:
            for pin in group["capture"]:
                for port in aliases(pin["type"], pin["port"]):
                    captures[(pin["cell"], port)] = group
    except (KeyError, TypeError) as error:
        raise CheckError("cannot read crossing group: %s" % error)
    pairs = log_pairs(args.log, captures, multipliers, groups)
    pair_table = ["CROSS-DOMAIN PATHS REPORTED BY NEXTPNR",
                  table([(p["from"], p["to"], number(p["delay"]), p["listed"], p["kind"], p["start"], p["end"])
                         for p in pairs], ("launch", "capture", "max ns", "listed groups", "worst path", "from", "to")),
                  ""]

    # The clock pairs of the log are printed even when the arrivals are
    # missing, because they come from a different part of the run.
    try:
        timing = arrivals(report)
    except CheckError:
        print("\n".join(pair_table))
        raise
    clock_periods = periods(report)
    routes = sdf_routes(args.sdf) if args.sdf else None
    try:
        rows = [measure(group, timing, clock_periods, routes) for group in groups]
    except (KeyError, TypeError) as error:
        raise CheckError("cannot read crossing group: %s" % error)

    out = ["crossing list %s" % args.groups, "routed report %s" % args.report, "", "ROUTED DELAYS OF THE CROSSINGS"]
    out.append(table([(r["from"], r["to"], r["scope"], r["mechanism"], r["bits"], number(r["worst"]),
                       number(r["skew"]), number(r["bound"]), r["verdict"]) for r in rows],
                     ("launch", "capture", "capture scope", "mechanism", "bits", "worst ns", "skew ns",
                      "bound ns", "verdict")))
    out.append("")

    timed = sorted((r for r in rows if r["worst"] is not None), key=lambda r: r["bound"] - r["worst"])
    out.append("LEAST MARGIN")
    out += ["%s -> %s %s: %.2f ns against %.2f ns" % (r["from"], r["to"], r["scope"], r["worst"], r["bound"])
            for r in timed[:10]]
    out.append("")

    out += pair_table

    wires = [r for r in rows if r["from_sdf"]]
    if wires:
        out.append("FROM THE SDF")
        out += ["%s -> %s %s: %d of %d pins, routing from the source pin only" %
                (r["from"], r["to"], r["scope"], r["from_sdf"], r["bits"]) for r in wires]
        out.append("")

    failed = [r for r in rows if r["verdict"] not in ("met", "in cell", "allowed")]
    unexplained = [p for p in pairs if p["kind"] == "UNEXPLAINED"]
    for row in failed:
        detail = " (%s)" % ", ".join(row["missing"][:3]) if row["missing"] else ""
        out.append("%s: %s -> %s %s%s" % (row["verdict"], row["from"], row["to"], row["scope"], detail))
    for pair in unexplained:
        out.append("UNEXPLAINED: cross-domain path %s -> %s ending at %s" % (pair["from"], pair["to"], pair["end"]))
    counts = {v: sum(1 for r in rows if r["verdict"] == v) for v in ("met", "in cell", "allowed")}
    out.append("%d groups: %d within their bound, %d inside a cell, %d allowed, %d failed; %d cross-domain "
               "clock pairs, %d unexplained" % (len(rows), counts["met"], counts["in cell"], counts["allowed"],
                                                 len(failed), len(pairs), len(unexplained)))
    print("\n".join(out))
    return 1 if failed or unexplained else 0


def main():
    parser = argparse.ArgumentParser(description="Routed delays of the clock-domain crossings against their bounds.")
    parser.add_argument("groups", help="crossing list written by flow/crossings.py --json")
    parser.add_argument("report", help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("--sdf", help="SDF of the same run, for the wires of sources that nextpnr does not time")
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print("crossing_delays: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
