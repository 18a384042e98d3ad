import argparse
import json
import os
import re
import sys
from collections import defaultdict

from anchor import mult_site, plan
from unit_utilization import scope_of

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

# Deepest logic followed in the SDF from a capture pin back to its launch
# flip-flop, above the two LUTs of the deepest crossing of the image
SDF_LEVELS = 4
DSP_ARTEFACT = "DSP block timing artefact (KI-DSP-CLOCK)"
HOLD_NOTE = ("Hold of these paths is not checked. nextpnr 0.11.1 checks hold only where launch and capture are on one "
             "clock or on clocks of one source, and neither its report nor its log gives the hold time or clock skew "
             "of these pins, so the earliest arrival is listed without a slack.")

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


def read_sdf(path):
    """Connections and cell delays of an SDF file.

    Returns the routing of every connection by sink pin, as (source cell,
    source pin, earliest, latest), and each cell's delays by (input, output)
    pin, as (earliest, latest), all in ns.
    """
    routes, cells = {}, {}
    wire = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
    arc = re.compile(r"\(IOPATH (\S+) (\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
    instance = None
    try:
        with open(path) as handle:
            for line in handle:
                if "INTERCONNECT" in line:
                    match = wire.search(line)
                    if not match:
                        raise CheckError("cannot read SDF line: %s" % line.strip())
                    source, sink = (re.sub(r"\\(.)", r"\1", name).rsplit("/", 1) for name in match.group(1, 2))
                    routes[tuple(sink)] = (source[0], source[1], float(match.group(3)) / 1000.0,
                                           float(match.group(5)) / 1000.0)
                elif "(INSTANCE " in line:
                    instance = re.sub(r"\\(.)", r"\1", line.split("(INSTANCE ", 1)[1].rsplit(")", 1)[0].strip())
                elif "IOPATH" in line:
                    match = arc.search(line)
                    if not match or instance is None:
                        raise CheckError("cannot read SDF line: %s" % line.strip())
                    cells.setdefault(instance, {})[match.group(1, 2)] = (float(match.group(3)) / 1000.0,
                                                                         float(match.group(5)) / 1000.0)
    except OSError as error:
        raise CheckError("cannot read SDF %s: %s" % (path, error))
    return routes, cells


def sdf_paths(cell, port, launch, sdf, levels):
    """Earliest and latest arrival at a pin from the clock of any launch cell, through at most levels cells.

    Only paths that end in a launch cell's clock-to-output arc count, so a
    path that cannot be followed gives nothing rather than a shorter delay.
    """
    routes, cells = sdf
    route = routes.get((cell, port))
    if route is None:
        return []
    source, pin, low, high = route
    if source in launch:
        clock = cells.get(source, {}).get(("CLK", pin))
        return [(clock[0] + low, clock[1] + high)] if clock else []
    if levels == 0:
        return []
    found = []
    for (into, out), (cell_low, cell_high) in cells.get(source, {}).items():
        if out != pin or into == "CLK":
            continue
        for before_low, before_high in sdf_paths(source, into, launch, sdf, levels - 1):
            found.append((before_low + cell_low + low, before_high + cell_high + high))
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
def measure(group, timing, clock_periods, sdf):
    mechanism = group["mechanism"]
    row = {"from": group["from"], "to": group["to"], "scope": group["scope"], "mechanism": mechanism,
           "bits": sum(1 for pin in group["capture"] if not pin["inside"]), "worst": None, "skew": None,
           "bound": None, "skew_bound": None, "verdict": None, "missing": [], "from_sdf": 0, "through_sdf": 0,
           "detail": None}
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
        if not entries and group["from"].startswith("async:") and sdf is not None:
            # nextpnr does not time a PLL's LOCK output, so a lock goes
            # untimed into its synchronizer. Its wire straight from the PLL
            # is the whole path, and the SDF gives that wire's delay.
            for port in aliases(pin["type"], pin["port"]):
                route = sdf[0].get((pin["cell"], port))
                if route and route[0] in group["launch"]:
                    entries = [(launch, group["to"], 0.0, route[3])]
                    row["from_sdf"] += 1
        elif not entries and sdf is not None:
            # nextpnr gives a LUT's output one launch clock, so a LUT between
            # the crossing and its capture pin that also takes a signal of the
            # capture domain hides the crossing's arrival. The SDF path from
            # the launch flip-flop through the LUTs gives it.
            paths = [p for port in aliases(pin["type"], pin["port"])
                     for p in sdf_paths(pin["cell"], port, set(group["launch"]), sdf, SDF_LEVELS)]
            if paths:
                entries = [(launch, group["to"], min(p[0] for p in paths), max(p[1] for p in paths))]
                row["through_sdf"] += 1
        if not entries:
            row["missing"].append("%s.%s" % (pin["cell"], pin["port"]))
            continue
        lows.append(min(e[2] for e in entries))
        highs.append(max(e[3] for e in entries))
    if row["missing"]:
        row["verdict"] = "MISSING"
        return row
    # A Gray pointer can change on consecutive source edges, so its skew must
    # stay below the source period as well, or two bits are in flight at once.
    needed = [group["to"]] + ([group["from"]] if mechanism == "cdc_fifo pointer" else [])
    unknown = [clock for clock in needed if clock not in clock_periods]
    if unknown:
        row["verdict"] = "NO PERIOD"
        row["detail"] = "no period for %s" % ", ".join(unknown)
        return row
    row["worst"] = max(highs)
    row["bound"] = BOUNDED[mechanism] * clock_periods[group["to"]]
    if mechanism in BUSES:
        row["skew_bound"] = min(clock_periods[clock] for clock in needed) if mechanism == "cdc_fifo pointer" \
            else row["bound"]
        if len(highs) > 1:
            row["skew"] = max(highs) - min(lows)
    if row["worst"] > row["bound"]:
        row["verdict"] = "EXCEEDED"
        row["detail"] = "arrival %.2f ns over %.2f ns" % (row["worst"], row["bound"])
    elif row["skew"] is not None and row["skew"] > row["skew_bound"]:
        row["verdict"] = "EXCEEDED"
        row["detail"] = "skew %.2f ns over %.2f ns" % (row["skew"], row["skew_bound"])
    else:
        row["verdict"] = "met"
    return row


# MIXED DSP BLOCKS
# nextpnr shares the CLK, CE and RST inputs of a DSP block between the cells
# at z 0, 1, 3, 4, 5 and 7 of one row, each in column X + z (remap_dsp_blocks
# of nextpnr-ecp5). The multipliers MULT18_0, _1, _4 and _5 of a block are in
# columns X, X + 1, X + 4 and X + 5, so a site's block is its column less z.
MULT_SITE = re.compile(r"X(\d+)/Y(\d+)/MULT18_([0145])")


def block_of(site):
    x, y, z = (int(v) for v in MULT_SITE.fullmatch(site).groups())
    return y, x - z


def placed_multipliers(path):
    """Placed site of every MULT18X18D of the routed netlist, by name."""
    netlist = load_json(path, "routed netlist")
    try:
        tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError("routed netlist %s has %d top modules" % (path, len(tops)))
        placed = {}
        for name, cell in tops[0]["cells"].items():
            # The crossing list gives no clocks for an ALU54B, so a block
            # holding one cannot be classed.
            if cell["type"] == "ALU54B":
                raise CheckError("routed netlist has ALU54B %s, whose clocks are not listed" % name)
            if cell["type"] != "MULT18X18D":
                continue
            site = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not isinstance(site, str) or not MULT_SITE.fullmatch(site):
                raise CheckError("multiplier %s has no placed site in %s (NEXTPNR_BEL %r)" % (name, path, site))
            placed[name] = site
    except (AttributeError, KeyError, TypeError) as error:
        raise CheckError("cannot read routed netlist %s: %s" % (path, error))
    return placed


def mixed_blocks(listing, placed):
    """Multipliers placed in a DSP block with another clock, with their sites, and their report rows."""
    clocks = listing.get("multiplier_clocks")
    if not isinstance(clocks, dict):
        if placed:
            raise CheckError("crossing list has no multiplier_clocks, so the clocks of the DSP blocks are unknown")
        clocks = {}
    unplaced = sorted(set(clocks) - set(placed))
    if unplaced:
        raise CheckError("multiplier %s of the crossing list has no placed site in the routed netlist" % unplaced[0])
    blocks = defaultdict(list)
    for name, site in placed.items():
        if not isinstance(clocks.get(name), list):
            raise CheckError("crossing list gives no clocks for multiplier %s" % name)
        blocks[block_of(site)].append(name)

    exempt, found = {}, []
    for (y, x), members in sorted(blocks.items()):
        domains = sorted(set(clock for name in members for clock in clocks[name]))
        if len(domains) < 2:
            continue
        for name in sorted(members, key=lambda name: int(MULT_SITE.fullmatch(placed[name]).group(1))):
            exempt[name] = placed[name]
            found.append(("X%d/Y%d" % (x, y), placed[name], ", ".join(clocks[name]) or "none", name))
    return exempt, found


def off_plan(placed):
    """Multipliers of the units of the anchor plan that are not on their planned sites."""
    units = defaultdict(list)
    for name in placed:
        units[scope_of(name)].append(name)
    found, checked = [], 0
    for (kind, unit), slots in plan().items():
        if kind != "MULT":
            continue
        # flow/anchor.py gives the sites of a unit's strip in name order.
        for index, name in enumerate(sorted(units.get(unit, ()))):
            planned = mult_site(*slots[index]) if index < len(slots) else "none"
            checked += 1
            if placed[name] != planned:
                found.append((name, placed[name], planned))
    return found, checked


def bound_artefacts(pairs, timing, clock_periods):
    """Bound every reported path of a mixed DSP block by the shorter period of its two clocks."""
    rows = []
    for pair in pairs:
        if pair["kind"] != DSP_ARTEFACT:
            continue
        cell, port = pair["end"].rsplit(".", 1)
        lows = [e[2] for e in timing.get((cell, port), ()) if (e[0], e[1]) == (pair["from"], pair["to"])]
        row = {"pair": pair, "bound": None, "earliest": min(lows) if lows else None, "verdict": None, "detail": None}
        unknown = [clock for clock in (pair["from"], pair["to"]) if clock not in clock_periods]
        if unknown:
            row["verdict"] = "NO PERIOD"
            row["detail"] = "no period for %s" % ", ".join(unknown)
        elif pair["delay"] is None:
            row["verdict"] = "NO DELAY"
            row["detail"] = "no Max delay line for the pair"
        else:
            row["bound"] = min(clock_periods[pair["from"]], clock_periods[pair["to"]])
            over = pair["delay"] > row["bound"]
            row["verdict"] = "EXCEEDED" if over else "met"
            if over:
                row["detail"] = "%.2f ns over %.2f ns" % (pair["delay"], row["bound"])
        rows.append(row)
    return rows


# CROSS-DOMAIN PATHS OF THE LOG
def log_pairs(path, captures, exempt, groups):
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
        multipliers = sorted(set(cell for cell, _ in pair["pins"]) & set(exempt))
        group = captures.get(end)
        if multipliers:
            kind = DSP_ARTEFACT
        elif group is not None:
            kind = "crossing, %s %s" % (group["mechanism"], group["scope"])
        elif pair["to"] == "<async>" and "$tr_io" in end[0]:
            kind = "path to an output pad"
        else:
            kind = "UNEXPLAINED"
        listed = sum(1 for g in groups if (launch_clock(g["from"]), g["to"]) == (pair["from"], pair["to"]))
        rows.append({"from": pair["from"], "to": pair["to"], "delay": delays.get((pair["from"], pair["to"])),
                     "start": "%s.%s" % start, "end": "%s.%s" % end, "kind": kind, "listed": listed,
                     "multiplier": multipliers[0] if multipliers else None})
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
    placed = placed_multipliers(args.routed or os.path.join(os.path.dirname(args.report), "routed.json"))
    exempt, blocks = mixed_blocks(listing, placed)
    strays, planned = off_plan(placed) if args.anchor_plan else ([], 0)
    if args.anchor_plan and not planned:
        raise CheckError("no multiplier of the routed netlist is in a unit of the anchor plan")
    captures = {}
    try:
        for group in groups:
            for pin in group["capture"]:
                for port in aliases(pin["type"], pin["port"]):
                    captures[(pin["cell"], port)] = group
    except (KeyError, TypeError) as error:
        raise CheckError("cannot read crossing group: %s" % error)
    pairs = log_pairs(args.log, captures, exempt, groups)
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
    sdf = read_sdf(args.sdf) if args.sdf else None
    try:
        rows = [measure(group, timing, clock_periods, sdf) for group in groups]
    except (KeyError, TypeError) as error:
        raise CheckError("cannot read crossing group: %s" % error)
    artefacts = bound_artefacts(pairs, timing, clock_periods)

    out = ["crossing list %s" % args.groups, "routed report %s" % args.report, "", "ROUTED DELAYS OF THE CROSSINGS"]
    out.append(table([(r["from"], r["to"], r["scope"], r["mechanism"], r["bits"], number(r["worst"]),
                       number(r["skew"]), number(r["bound"]), number(r["skew_bound"]), r["verdict"]) for r in rows],
                     ("launch", "capture", "capture scope", "mechanism", "bits", "worst ns", "skew ns",
                      "bound ns", "skew bound ns", "verdict")))
    out.append("")

    timed = sorted((r for r in rows if r["worst"] is not None), key=lambda r: r["bound"] - r["worst"])
    out.append("LEAST MARGIN")
    out += ["%s -> %s %s: %.2f ns against %.2f ns" % (r["from"], r["to"], r["scope"], r["worst"], r["bound"])
            for r in timed[:10]]
    out.append("")

    skewed = sorted((r for r in rows if r["skew"] is not None), key=lambda r: r["skew_bound"] - r["skew"])
    out.append("LEAST SKEW MARGIN")
    out += ["%s -> %s %s: %.2f ns against %.2f ns" % (r["from"], r["to"], r["scope"], r["skew"], r["skew_bound"])
            for r in skewed[:10]] or ["none"]
    out.append("")

    out += pair_table

    out.append("MIXED DSP BLOCKS")
    out.append(table(blocks, ("block", "placed site", "clocks", "multiplier")) if blocks else "none")
    out.append("")

    out.append("MULTIPLIERS AGAINST THE ANCHOR PLAN")
    if not args.anchor_plan:
        out.append("not checked (no --anchor-plan)")
    elif strays:
        out.append(table(strays, ("multiplier", "placed site", "planned site")))
    else:
        out.append("%d multipliers of planned units, all on their planned sites" % planned)
    out.append("")

    out.append("PATHS IN MIXED DSP BLOCKS")
    if artefacts:
        out.append(table([(a["pair"]["from"], a["pair"]["to"], number(a["pair"]["delay"]), number(a["bound"]),
                           number(a["earliest"]), a["verdict"], a["pair"]["multiplier"],
                           exempt[a["pair"]["multiplier"]], a["pair"]["end"]) for a in artefacts],
                         ("launch", "capture", "max ns", "bound ns", "earliest ns", "verdict", "multiplier",
                          "placed site", "to")))
    else:
        out.append("none")
    out.append(HOLD_NOTE)
    out.append("")

    for key, title, taken in (("from_sdf", "FROM THE SDF", "routing from the source pin only"),
                              ("through_sdf", "THROUGH LOGIC, FROM THE SDF",
                               "clock to output, cells and routing from the launch flip-flop")):
        listed = [r for r in rows if r[key]]
        if listed:
            out.append(title)
            out += ["%s -> %s %s: %d of %d pins, %s" % (r["from"], r["to"], r["scope"], r[key], r["bits"], taken)
                    for r in listed]
            out.append("")

    failed = [r for r in rows if r["verdict"] not in ("met", "in cell", "allowed")]
    unexplained = [p for p in pairs if p["kind"] == "UNEXPLAINED"]
    over = [a for a in artefacts if a["verdict"] != "met"]
    for row in failed:
        detail = ", ".join(row["missing"][:3]) or row["detail"]
        out.append("%s: %s -> %s %s%s" % (row["verdict"], row["from"], row["to"], row["scope"],
                                          " (%s)" % detail if detail else ""))
    for pair in unexplained:
        out.append("UNEXPLAINED: cross-domain path %s -> %s ending at %s" % (pair["from"], pair["to"], pair["end"]))
    for artefact in over:
        pair = artefact["pair"]
        out.append("%s: mixed DSP block path %s -> %s ending at %s (%s)" % (artefact["verdict"], pair["from"],
                                                                         pair["to"], pair["end"], artefact["detail"]))
    for name, site, planned_site in strays:
        out.append("OFF PLAN: multiplier %s placed at %s, planned at %s" % (name, site, planned_site))
    counts = {v: sum(1 for r in rows if r["verdict"] == v) for v in ("met", "in cell", "allowed")}
    out.append("%d groups: %d within their bound, %d inside a cell, %d allowed, %d failed; %d cross-domain "
               "clock pairs, %d unexplained, %d in mixed DSP blocks, %d of them failed" %
               (len(rows), counts["met"], counts["in cell"], counts["allowed"], len(failed), len(pairs),
                len(unexplained), len(artefacts), len(over)))
    print("\n".join(out))
    return 1 if failed or unexplained or over or strays else 0


def main():
    parser = argparse.ArgumentParser(description="Routed delays of the clock-domain crossings against their bounds.")
    parser.add_argument("groups", help="crossing list written by flow/crossings.py --json")
    parser.add_argument("report", help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("--sdf", help="SDF of the same run, for the wires of sources that nextpnr does not time")
    parser.add_argument("--routed", help="routed netlist of the same run (default: routed.json next to the report)")
    parser.add_argument("--anchor-plan", action="store_true",
                        help="fail on a multiplier of a planned unit that is not on its flow/anchor.py site")
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print("crossing_delays: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
