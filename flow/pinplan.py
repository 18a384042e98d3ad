#!/usr/bin/env python3
"""Check the pin table against the Trellis database and write the LPF."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"
PINS = ROOT / "constraints" / "pins.csv"
CLOCKS = ROOT / "constraints" / "clocks.csv"
LPF = ROOT / "constraints" / "darter.lpf"

# bank supplies of the board
VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}

# supply an output standard needs; LVDS inputs work on any supply
OUTPUT_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
INPUT_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": None}

EXTRA_ATTRIBUTES = {
    "pll_in": "",
    "cmos": "",
    "pclk": " DIFFRESISTOR=100",
    "lvds_in": " DIFFRESISTOR=100",
    "lvds_out": "",
}
PULL_UP_PORTS = {"reset_n", "qspi_cs_n", "qspi_io", "cfg_sdio"}


def load_iodb(path=IODB):
    """Map each ball of the package to its site record (col, row, pio, bank, function)."""
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    for ball, site in database["packages"][PACKAGE].items():
        record = dict(site)
        record.update(metadata.get((site["col"], site["row"], site["pio"]), {}))
        record["ball"] = ball
        balls[ball] = record
    return balls


def load_pins(path=PINS):
    with open(path, newline="") as handle:
        return [dict(row, bank=int(row["bank"])) for row in csv.DictReader(handle)]


def load_clocks(path=CLOCKS):
    """Clock rows; grade is None for a clock that both speed grades share."""
    with open(path, newline="") as handle:
        return [dict(row, mhz=float(row["mhz"]), grade=int(row["grade"]) if row["grade"] else None)
                for row in csv.DictReader(handle)]


def grades(clocks):
    return sorted({clock["grade"] for clock in clocks if clock["grade"] is not None})


def check_clocks(clocks):
    """Each clock once in the shared rows, or once for every grade."""
    errors = []
    shared = [clock["object"] for clock in clocks if clock["grade"] is None]
    per_grade = {grade: [c["object"] for c in clocks if c["grade"] == grade] for grade in grades(clocks)}
    for name in sorted({n for n in shared if shared.count(n) > 1}):
        errors.append(f"{name}: shared clock listed twice")
    for grade, names in per_grade.items():
        for name in sorted({n for n in names if names.count(n) > 1}):
            errors.append(f"{name}: listed twice for grade {grade}")
        for name in sorted(set(names) & set(shared)):
            errors.append(f"{name}: both shared and for grade {grade}")
    every_grade = set().union(*per_grade.values()) if per_grade else set()
    for grade, names in per_grade.items():
        for name in sorted(every_grade - set(names)):
            errors.append(f"{name}: no line for grade {grade}")
    return errors


def base_name(port):
    return port.split("[")[0]


def check_pins(pins, balls):
    """Return a list of rule violations of the pin table."""
    errors = []
    seen_ports, seen_balls = set(), {}
    pair_balls = {}
    for pin in pins:
        port, ball, role = pin["port"], pin["ball"], pin["role"]
        if port in seen_ports:
            errors.append(f"{port}: assigned twice")
        seen_ports.add(port)
        site = balls.get(ball)
        if site is None:
            errors.append(f"{port}: ball {ball} is not a user I/O of {PACKAGE}")
            continue
        if ball in seen_balls:
            errors.append(f"{port}: ball {ball} already used by {seen_balls[ball]}")
        seen_balls[ball] = port
        bank = site.get("bank")
        function = site.get("function", "")
        if bank != pin["bank"]:
            errors.append(f"{port}: ball {ball} is in bank {bank}, table says {pin['bank']}")
        if bank not in VCCIO:
            errors.append(f"{port}: bank {bank} has no planned supply")
            continue
        io_type, direction = pin["io_type"], pin["direction"]
        if io_type not in OUTPUT_VCCIO:
            errors.append(f"{port}: unknown IO_TYPE {io_type}")
            continue
        needed = OUTPUT_VCCIO[io_type] if direction in ("out", "inout") else INPUT_VCCIO[io_type]
        if needed is not None and needed != VCCIO[bank]:
            errors.append(f"{port}: {io_type} {direction} needs {needed} V, bank {bank} is at {VCCIO[bank]} V")

        differential = io_type == "LVDS"
        if differential:
            # only the true leg is named; its partner is the next pio letter of the same pair
            if site["pio"] not in ("A", "C"):
                errors.append(f"{port}: ball {ball} is pio {site['pio']}, not the true leg of a pair")
            partner = {"A": "B", "C": "D"}.get(site["pio"])
            partner_ball = next((b for b, s in balls.items()
                                 if (s["col"], s["row"], s["pio"]) == (site["col"], site["row"], partner)), None)
            if partner_ball is None:
                errors.append(f"{port}: ball {ball} has no bonded complement")
            else:
                pair_balls[partner_ball] = port
            if bank not in (2, 3, 6, 7):
                errors.append(f"{port}: LVDS only on the side banks, ball {ball} is in bank {bank}")
        if role == "lvds_out" and site["pio"] != "A":
            errors.append(f"{port}: true LVDS output needs an A/B pair, ball {ball} is pio {site['pio']}")
        if role == "pclk" and not re.fullmatch(r"PCLKT\d_\d", function):
            errors.append(f"{port}: ball {ball} is not a PCLK true input ({function or 'no function'})")
        if role == "pll_in" and not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function):
            errors.append(f"{port}: ball {ball} is not a PLL true input ({function or 'no function'})")
    for partner_ball, port in pair_balls.items():
        if partner_ball in seen_balls:
            errors.append(f"{seen_balls[partner_ball]}: ball {partner_ball} is the complement of {port}")
    return errors


HEADER = "# Generated by flow/pinplan.py from constraints/pins.csv and constraints/clocks.csv. Do not edit."


def frequency_line(clock):
    return f'FREQUENCY {clock["kind"]} "{clock["object"]}" {clock["mhz"]:g} MHz;'


def lpf_text(pins, clocks):
    """Pins and the clocks that both grades share."""
    lines = [HEADER, ""]

    lines.append("# CLOCKS")
    per_grade = sorted({clock["object"] for clock in clocks if clock["grade"] is not None})
    if per_grade:
        files = " and ".join(f"grade{grade}.lpf" for grade in grades(clocks))
        lines.append(f"# {', '.join(per_grade)} in {files}")
    for clock in clocks:
        if clock["grade"] is None:
            lines.append(frequency_line(clock))
    lines.append("")

    groups = {}
    for pin in pins:
        groups.setdefault(pin["bank"], []).append(pin)
    for bank in sorted(groups):
        lines.append(f"# BANK {bank} AT {VCCIO[bank]} V")
        for pin in groups[bank]:
            port = pin["port"]
            attributes = f'IO_TYPE={pin["io_type"]}' + EXTRA_ATTRIBUTES[pin["role"]]
            if base_name(port) in PULL_UP_PORTS:
                attributes += " PULLMODE=UP"
            lines.append(f'LOCATE COMP "{port}" SITE "{pin["ball"]}";')
            lines.append(f'IOBUF PORT "{port}" {attributes};')
        lines.append("")
    return "\n".join(lines)


def grade_lpf_text(clocks, grade):
    """The clocks of one speed grade, which the flow joins to the shared LPF."""
    lines = [HEADER, "", f"# CLOCKS OF GRADE {grade}"]
    lines += [frequency_line(clock) for clock in clocks if clock["grade"] == grade]
    return "\n".join(lines) + "\n"


def grade_lpf_path(lpf, grade):
    return lpf.with_name(f"grade{grade}.lpf")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", type=Path, default=IODB)
    parser.add_argument("--pins", type=Path, default=PINS)
    parser.add_argument("--clocks", type=Path, default=CLOCKS)
    parser.add_argument("--out", type=Path, default=LPF, help="shared LPF, the grade files are written beside it")
    args = parser.parse_args()

    if not args.iodb.is_file():
        sys.exit(f"pinplan: database {args.iodb} not found")
    balls = load_iodb(args.iodb)
    pins = load_pins(args.pins)
    errors = check_pins(pins, balls)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        sys.exit(1)
    clocks = load_clocks(args.clocks)
    errors = check_clocks(clocks)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        sys.exit(1)
    args.out.write_text(lpf_text(pins, clocks))
    print(f"pinplan: {len(pins)} ports written to {args.out}")
    for grade in grades(clocks):
        path = grade_lpf_path(args.out, grade)
        path.write_text(grade_lpf_text(clocks, grade))
        print(f"pinplan: grade {grade} clocks written to {path}")


if __name__ == "__main__":
    main()
