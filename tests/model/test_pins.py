import os
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import pinplan  # noqa: E402

TOP = ROOT / "rtl" / "darter_top.sv"
LPF = Path(os.environ.get("DARTER_LPF", ROOT / "constraints" / "darter.lpf"))
GRADES = (7, 8)

SIDE_BANKS = {2, 3, 6, 7}

# every clock of the image and its frequency in MHz
PROC_MHZ = {7: 98.56, 8: 112.0}
CLOCKS = {
    "ref_clk": 44.8,
    "link_bit_clk": 268.8,
    "link_gear_clk": 134.4,
    "link_bit90_clk": 268.8,
    **{f"adc{k}_dco": 268.8 for k in range(3)},
    **{f"adc{k}_fco": 89.6 for k in range(3)},
    **{f"gear_clk[{k}]": 134.4 for k in range(3)},
}


def top_ports(path=TOP):
    """Expand the port list of the top module into single-bit names and directions."""
    text = path.read_text()
    header = re.search(r"module\s+darter_top\s*(?:import[^;]*;\s*)?(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);",
                       text, re.S)
    if header is None:
        raise AssertionError(f"no darter_top port list in {path}")
    ports = {}
    body = re.sub(r"//[^\n]*", "", header.group(1))
    direction, high, low = None, "", ""
    for item in body.split(","):
        match = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?(?:(?:logic|wire)\s*)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", item)
        if match is None:
            raise AssertionError(f"port declaration not parsed: {item.strip()}")
        if match.group(1):
            direction, high, low = match.group(1), match.group(2) or "", match.group(3) or ""
        name = match.group(4)
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise AssertionError("empty port list")
    return ports


def parse_lpf(text):
    """Return locations, attributes and frequencies of an LPF; unknown lines are errors."""
    locations, attributes, frequencies, errors = {}, {}, {}, []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if match := re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"\s*;', line):
            locations[match.group(1)] = match.group(2)
        elif match := re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)\s*;', line):
            attributes[match.group(1)] = dict(a.split("=") for a in match.group(2).split())
        elif match := re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHz\s*;', line):
            # nextpnr-ecp5 takes the last of repeated lines without a warning
            if match.group(2) in frequencies:
                errors.append(f"line {number}: second FREQUENCY for {match.group(2)}")
            frequencies[match.group(2)] = (match.group(1), float(match.group(3)))
        else:
            errors.append(f"line {number}: not parsed: {line}")
    return locations, attributes, frequencies, errors


def grade_text(grade, lpf=LPF):
    """The LPF that place and route reads for a grade: the shared file, then the grade's own."""
    return lpf.read_text() + pinplan.grade_lpf_path(lpf, grade).read_text()


def check_lpf(text, ports, balls, grade):
    """List every rule of the pin and bank plan that the LPF of a grade breaks."""
    locations, attributes, frequencies, errors = parse_lpf(text)
    used = {}
    for port, direction in ports.items():
        ball = locations.get(port)
        io_type = attributes.get(port, {}).get("IO_TYPE")
        if ball is None:
            errors.append(f"{port}: no LOCATE")
            continue
        if io_type is None:
            errors.append(f"{port}: no IO_TYPE")
            continue
        expected_type = "LVDS" if re.match(r"(adc\d|link)_", port) else "LVCMOS33"
        if io_type != expected_type:
            errors.append(f"{port}: IO_TYPE {io_type}, expected {expected_type}")
        site = balls.get(ball)
        if site is None:
            errors.append(f"{port}: {ball} is not a user I/O ball")
            continue
        if ball in used:
            errors.append(f"{port}: {ball} also used by {used[ball]}")
        used[ball] = port
        bank, function = site.get("bank"), site.get("function", "")
        vccio = pinplan.VCCIO.get(bank)
        if vccio is None:
            errors.append(f"{port}: bank {bank} has no planned supply")
            continue
        if io_type == "LVCMOS33" and vccio != 3.3:
            errors.append(f"{port}: LVCMOS33 in bank {bank} at {vccio} V")
        if io_type == "LVDS":
            if bank not in SIDE_BANKS or vccio != 2.5:
                errors.append(f"{port}: LVDS in bank {bank} at {vccio} V")
            if site["pio"] not in ("A", "C"):
                errors.append(f"{port}: {ball} is not the true leg of a pair")
            if direction != "input" and site["pio"] != "A":
                errors.append(f"{port}: LVDS output on {ball} (pio {site['pio']}) has no true LVDS driver")
        if re.fullmatch(r"adc\d_(dco|fco)", port) and not re.fullmatch(r"PCLKT\d_\d", function):
            errors.append(f"{port}: {ball} is not a PCLK input")
        if port == "ref_clk" and not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function):
            errors.append(f"{port}: {ball} is not a PLL input")

    # the complement ball of a differential pair must stay free
    for port, ball in locations.items():
        if attributes.get(port, {}).get("IO_TYPE") != "LVDS" or ball not in balls:
            continue
        site = balls[ball]
        partner = {"A": "B", "C": "D"}.get(site["pio"])
        for other, other_ball in locations.items():
            other_site = balls.get(other_ball, {})
            if (other_site.get("col"), other_site.get("row"), other_site.get("pio")) == (site["col"], site["row"], partner):
                errors.append(f"{other}: {other_ball} is the complement of {port}")

    for port in set(locations) | set(attributes):
        if port not in ports:
            errors.append(f"{port}: constrained but not a top port")
    for clock, mhz in {**CLOCKS, "proc_clk": PROC_MHZ[grade]}.items():
        if clock not in frequencies:
            errors.append(f"{clock}: no FREQUENCY constraint")
        elif abs(frequencies[clock][1] - mhz) > 1e-6:
            errors.append(f"{clock}: FREQUENCY {frequencies[clock][1]} MHz, expected {mhz}")
    return errors


@pytest.fixture(scope="module")
def balls():
    assert pinplan.IODB.is_file(), f"database {pinplan.IODB} is missing"
    return pinplan.load_iodb()


@pytest.fixture(scope="module")
def ports():
    return top_ports()


@pytest.mark.parametrize("grade", GRADES)
def test_lpf_meets_pin_plan(balls, ports, grade):
    errors = check_lpf(grade_text(grade), ports, balls, grade)
    assert not errors, "\n".join(errors)


def test_lpf_is_generated_from_table(balls):
    text = LPF.read_text()
    assert text.splitlines()[0].startswith("# Generated by flow/pinplan.py")
    pins = pinplan.load_pins()
    clocks = pinplan.load_clocks()
    assert not pinplan.check_pins(pins, balls)
    assert not pinplan.check_clocks(clocks)
    assert pinplan.grades(clocks) == list(GRADES)
    assert text == pinplan.lpf_text(pins, clocks), "LPF differs from the pin table"
    for grade in GRADES:
        path = pinplan.grade_lpf_path(LPF, grade)
        assert path.read_text() == pinplan.grade_lpf_text(clocks, grade), f"{path.name} differs from the clock table"


def test_only_proc_clk_depends_on_grade():
    texts = {grade: grade_text(grade).splitlines() for grade in GRADES}
    differing = set(texts[7]).symmetric_difference(texts[8])
    assert {line for line in differing if not line.startswith("#")} == {
        'FREQUENCY NET "proc_clk" 98.56 MHz;', 'FREQUENCY NET "proc_clk" 112 MHz;'}


def test_clock_table_checker():
    clocks = pinplan.load_clocks()
    proc = [clock for clock in clocks if clock["object"] == "proc_clk"]
    assert pinplan.check_clocks(clocks + [dict(proc[0], grade=None)])          # shared and per grade
    assert pinplan.check_clocks(clocks + [dict(proc[0], object="spare_clk")])  # for one grade only
    assert pinplan.check_clocks(clocks + [proc[0]])                            # twice for a grade


def test_checker_catches_wrong_grade_clock(balls, ports):
    assert check_lpf(grade_text(8), ports, balls, 7)
    assert check_lpf(grade_text(7), ports, balls, 8)
    assert check_lpf(LPF.read_text(), ports, balls, 8)
    assert check_lpf(grade_text(7) + grade_text(8), ports, balls, 8)


def test_reference_on_planned_pll_input(balls):
    locations, _, _, _ = parse_lpf(LPF.read_text())
    assert balls[locations["ref_clk"]]["function"] == "URC_GPLL1T_IN"
    assert balls[locations["ref_clk"]]["bank"] == 1


def test_converter_and_link_banks(balls):
    locations, _, _, _ = parse_lpf(LPF.read_text())
    expected = {"adc0": 7, "adc1": 6, "adc2": 3, "link": 2}
    for port, ball in locations.items():
        prefix = port.split("_")[0]
        if prefix in expected:
            assert balls[ball]["bank"] == expected[prefix], f"{port} on {ball}"


@pytest.mark.parametrize("mutation", [
    ("link_clk", "H18", "J17"),          # C/D pair, no true LVDS driver
    ("adc1_dco", "G2", "J4"),            # not a PCLK input
    ("ref_clk", "A19", "A18"),           # not a PLL input
    ("adc0_d[1]", "H5", "H3"),           # complement leg
    ("qspi_sck", "A16", "E16"),          # LVCMOS33 in a 2.5 V bank
])
def test_checker_catches_wrong_site(balls, ports, mutation):
    port, good, bad = mutation
    text = grade_text(8).replace(f'"{port}" SITE "{good}"', f'"{port}" SITE "{bad}"')
    assert text != grade_text(8)
    assert check_lpf(text, ports, balls, 8)


def test_checker_catches_missing_constraints(balls, ports):
    text = grade_text(8)
    assert check_lpf(text.replace('IOBUF PORT "cfg_sclk" IO_TYPE=LVCMOS33;\n', ""), ports, balls, 8)
    assert check_lpf(re.sub(r'FREQUENCY NET "proc_clk".*\n', "", text), ports, balls, 8)
    assert check_lpf(re.sub(r'FREQUENCY NET "link_gear_clk".*\n', "", text), ports, balls, 8)
    assert check_lpf(text + "BLOCK RESETPATHS;\n", ports, balls, 8)
