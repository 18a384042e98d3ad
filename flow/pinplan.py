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
BANKS = ROOT / "constraints" / "banks.csv"
CLOCKS = ROOT / "constraints" / "clocks.csv"
LPF = ROOT / "constraints" / "darter.lpf"
TOP = ROOT / "rtl" / "darter_top.sv"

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

# buffer settings of the pin table and the values each standard takes
SETTING_COLUMNS = {"drive": "DRIVE", "slew": "SLEWRATE", "pull": "PULLMODE"}
STANDARD_SETTINGS = {
    "LVCMOS33": {"DRIVE": ("4", "8", "12", "16"), "SLEWRATE": ("SLOW", "FAST"), "PULLMODE": ("UP", "DOWN", "NONE")},
}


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


def pio_tiles(iodb=IODB):
    """Names of the tiles that hold the settings of each PIO site, with the tile grid."""
    with open(iodb.with_name("tilegrid.json")) as handle:
        grid = json.load(handle)

    # A site's settings are spread over the tiles of its row whose PIO site of
    # the same letter sits in its column (PIOT0 and PIOT1 on the top edge).
    tiles = {}
    for tile, record in grid.items():
        position = re.search(r"_R(\d+)C\d+:", tile)
        if position is None:
            continue
        for site in record["sites"]:
            if re.fullmatch(r"PIO[A-D]", site["name"]):
                tiles.setdefault((int(site["pos_col"]), int(position.group(1)), site["name"][-1]), []).append(tile)
    return tiles, grid


def tile_options(iodb=IODB):
    """Values that DRIVE, SLEWRATE and PULLMODE of each ball take in the Trellis tile data.

    Only the balls of the top and bottom edges are found. A side ball gets no
    entry, so a setting on it is reported as missing from the tile data.
    """
    tiles, grid = pio_tiles(iodb)
    tiledata = iodb.parent.parent / "tiledata"
    enums = {}

    def tile_enums(tile_type):
        if tile_type not in enums:
            enums[tile_type] = {}
            name = None
            for line in (tiledata / tile_type / "bits.db").read_text().splitlines():
                if line.startswith(".config_enum "):
                    name = line.split()[1]
                    enums[tile_type][name] = set()
                elif name and line.strip():
                    enums[tile_type][name].add(line.split()[0])
                else:
                    name = None
        return enums[tile_type]

    options = {}
    for ball, site in load_iodb(iodb).items():
        values = {}
        for tile in tiles.get((site["col"], site["row"], site["pio"]), []):
            for name, choices in tile_enums(grid[tile]["type"]).items():
                prefix, _, setting = name.partition(".")
                if prefix == f"PIO{site['pio']}" and setting in ("DRIVE", "SLEWRATE", "PULLMODE"):
                    values.setdefault(setting, set()).update(choices)
        if values:
            options[ball] = values
    return options


def load_pins(path=PINS):
    with open(path, newline="") as handle:
        return [dict(row, bank=int(row["bank"])) for row in csv.DictReader(handle)]


def load_banks(path=BANKS):
    """Planned VCCIO of each bank in volts."""
    with open(path, newline="") as handle:
        return {int(row["bank"]): float(row["vccio"]) for row in csv.DictReader(handle)}


def settings(pin):
    return {attribute: pin[column] for column, attribute in SETTING_COLUMNS.items() if pin.get(column)}


def top_ports(path=TOP):
    """Expand the port list of the top module into single-bit names and directions."""
    text = path.read_text()
    header = re.search(r"module\s+darter_top\s*(?:import[^;]*;\s*)?(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);",
                       text, re.S)
    if header is None:
        raise ValueError(f"no darter_top port list in {path}")
    ports = {}
    body = re.sub(r"//[^\n]*", "", header.group(1))
    direction, high, low = None, "", ""
    for item in body.split(","):
        match = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?(?:(?:logic|wire)\s*)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", item)
        if match is None:
            raise ValueError(f"port declaration not parsed: {item.strip()}")
        if match.group(1):
            direction, high, low = match.group(1), match.group(2) or "", match.group(3) or ""
        name = match.group(4)
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError("empty port list")
    return ports


def load_clocks(path=CLOCKS):
    """Clock rows; grade is None for a clock that both speed grades share."""
    with open(path, newline="") as handle:
        return [dict(row, mhz=float(row["mhz"]), grade=int(row["grade"]) if row["grade"] else None,
                     jitter_ps=float(row["jitter_ps"]) if row["jitter_ps"] else 0.0)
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


def check_pins(pins, balls, banks, options):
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
        if bank not in banks:
            errors.append(f"{port}: bank {bank} has no planned supply")
            continue
        io_type, direction = pin["io_type"], pin["direction"]
        if io_type not in OUTPUT_VCCIO:
            errors.append(f"{port}: unknown IO_TYPE {io_type}")
            continue
        needed = OUTPUT_VCCIO[io_type] if direction in ("out", "inout") else INPUT_VCCIO[io_type]
        if needed is not None and needed != banks[bank]:
            errors.append(f"{port}: {io_type} {direction} needs {needed} V, bank {bank} is at {banks[bank]} V")

        # buffer settings
        allowed = STANDARD_SETTINGS.get(io_type, {})
        required = ("DRIVE", "SLEWRATE", "PULLMODE") if direction in ("out", "inout") else ("PULLMODE",)
        if allowed:
            errors += [f"{port}: no {attribute}" for attribute in required if attribute not in settings(pin)]
        for attribute, value in settings(pin).items():
            if attribute not in required or attribute not in allowed:
                errors.append(f"{port}: {attribute} is not set on a {io_type} {direction}")
            elif value not in allowed[attribute]:
                errors.append(f"{port}: {attribute}={value} is not a setting of {io_type}")
            elif value not in options.get(ball, {}).get(attribute, ()):
                errors.append(f"{port}: {attribute}={value} is not in the Trellis tile data of ball {ball}")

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


HEADER = ("# Generated by flow/pinplan.py from constraints/pins.csv, constraints/banks.csv and constraints/clocks.csv."
          " Do not edit.")


def constraint_mhz(clock):
    """Nominal frequency with the assumed period jitter taken off the period."""
    period_ps = 1.0e6 / clock["mhz"] - clock["jitter_ps"]
    return round(1.0e6 / period_ps, 2)


def frequency_line(clock):
    line = f'FREQUENCY {clock["kind"]} "{clock["object"]}" {constraint_mhz(clock):g} MHz;'
    if clock["jitter_ps"]:
        line = f'# {clock["mhz"]:g} MHz less {clock["jitter_ps"]:g} ps of assumed PLL period jitter\n' + line
    return line


def lpf_text(pins, clocks, banks):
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
        lines.append(f"# BANK {bank} AT {banks[bank]} V")
        for pin in groups[bank]:
            port = pin["port"]
            attributes = f'IO_TYPE={pin["io_type"]}' + EXTRA_ATTRIBUTES[pin["role"]]
            attributes += "".join(f" {attribute}={value}" for attribute, value in settings(pin).items())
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
    parser.add_argument("--banks", type=Path, default=BANKS)
    parser.add_argument("--clocks", type=Path, default=CLOCKS)
    parser.add_argument("--out", type=Path, default=LPF, help="shared LPF, the grade files are written beside it")
    args = parser.parse_args()

    if not args.iodb.is_file():
        sys.exit(f"pinplan: database {args.iodb} not found")
    balls = load_iodb(args.iodb)
    pins = load_pins(args.pins)
    banks = load_banks(args.banks)
    errors = check_pins(pins, balls, banks, tile_options(args.iodb))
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
    args.out.write_text(lpf_text(pins, clocks, banks))
    print(f"pinplan: {len(pins)} ports written to {args.out}")
    for grade in grades(clocks):
        path = grade_lpf_path(args.out, grade)
        path.write_text(grade_lpf_text(clocks, grade))
        print(f"pinplan: grade {grade} clocks written to {path}")


if __name__ == "__main__":
    main()
