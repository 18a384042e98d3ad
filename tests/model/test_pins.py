import os
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import pinplan  # noqa: E402

LPF = Path(os.environ.get("DARTER_LPF", ROOT / "constraints" / "darter.lpf"))
PLAN = ROOT / "doc" / "pins.rst"
GRADES = (7, 8)

SIDE_BANKS = {2, 3, 6, 7}
STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# buffer settings that LVCMOS33 takes, and the ports whose pull-up the interface note relies on
LVCMOS33_SETTINGS = {"DRIVE": {"4", "8", "12", "16"}, "SLEWRATE": {"SLOW", "FAST"}, "PULLMODE": {"UP", "DOWN", "NONE"}}
ATTRIBUTES = {"IO_TYPE", "DIFFRESISTOR", *LVCMOS33_SETTINGS}
PULL_UPS = {"reset_n", "qspi_cs_n", "qspi_io", "cfg_sdio"}

# every clock of the image and its frequency in MHz
PROC_MHZ = {7: 98.56, 8: 112.0}
# proc_clk constraint with 200 ps of assumed PLL period jitter off the period
PROC_CONSTRAINT_MHZ = {grade: round(1.0e6 / (1.0e6 / mhz - 200.0), 2) for grade, mhz in PROC_MHZ.items()}
CLOCKS = {
    "ref_clk": 44.8,
    "link_bit_clk": 268.8,
    "link_gear_clk": 134.4,
    "link_bit90_clk": 268.8,
    **{f"adc{k}_dco": 268.8 for k in range(3)},
    **{f"adc{k}_fco": 89.6 for k in range(3)},
    **{f"gear_clk[{k}]": 134.4 for k in range(3)},
}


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


def plan_banks(text):
    """VCCIO of each bank in the bank table of the pin and bank plan."""
    table = text.split("\nRules\n", 1)[0]
    banks = {int(bank): float(volts)
             for bank, volts in re.findall(r"^   \* - (\d+) \([^)]*\)\n     - ([\d.]+) V$", table, re.M)}
    rows = len(re.findall(r"^   \* - ", table, re.M)) - 1
    if not banks or len(banks) != rows:
        raise AssertionError(f"bank table of the plan not parsed ({len(banks)} of {rows} rows)")
    return banks


def check_settings(port, direction, io_type, ball, attributes, options):
    """Rules for the buffer settings of one port."""
    errors = [f"{port}: unknown attribute {name}" for name in sorted(set(attributes) - ATTRIBUTES)]
    settings = {name: value for name, value in attributes.items() if name in LVCMOS33_SETTINGS}
    if io_type != "LVCMOS33":
        return errors + [f"{port}: {name} set on {io_type}" for name in sorted(settings)]
    required = ("PULLMODE",) if direction == "input" else ("DRIVE", "SLEWRATE", "PULLMODE")
    for name in required:
        if name not in settings:
            errors.append(f"{port}: no {name}")
    for name, value in settings.items():
        if name not in required:
            errors.append(f"{port}: {name} set on an input")
        elif value not in LVCMOS33_SETTINGS[name]:
            errors.append(f"{port}: {name}={value} is not an LVCMOS33 setting")
        elif value not in options.get(ball, {}).get(name, ()):
            errors.append(f"{port}: {name}={value} is not in the Trellis tile data of {ball}")
    if pinplan.base_name(port) in PULL_UPS and settings.get("PULLMODE") != "UP":
        errors.append(f"{port}: the interface relies on its pull-up")
    return errors


def check_lpf(text, ports, balls, grade, banks, options):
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
        errors += check_settings(port, direction, io_type, ball, attributes[port], options)
        bank, function = site.get("bank"), site.get("function", "")
        vccio = banks.get(bank)
        if vccio is None:
            errors.append(f"{port}: bank {bank} has no planned supply")
            continue
        if STANDARD_VCCIO.get(io_type) != vccio:
            errors.append(f"{port}: {io_type} in bank {bank} at {vccio} V")
        if io_type == "LVDS":
            if bank not in SIDE_BANKS:
                errors.append(f"{port}: LVDS in bank {bank}, not a side bank")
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
    for clock, mhz in {**CLOCKS, "proc_clk": PROC_CONSTRAINT_MHZ[grade]}.items():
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
def options():
    return pinplan.tile_options()


@pytest.fixture(scope="module")
def ports():
    return pinplan.top_ports()


@pytest.fixture(scope="module")
def banks():
    return plan_banks(PLAN.read_text())


@pytest.mark.parametrize("grade", GRADES)
def test_lpf_meets_pin_plan(balls, ports, banks, options, grade):
    errors = check_lpf(grade_text(grade), ports, balls, grade, banks, options)
    assert not errors, "\n".join(errors)


def test_bank_table_matches_plan(banks):
    assert pinplan.load_banks() == banks, "constraints/banks.csv differs from the bank table of doc/pins.rst"
    assert {pin["bank"] for pin in pinplan.load_pins()} <= set(banks)


def test_lpf_is_generated_from_table(balls, banks, options):
    text = LPF.read_text()
    assert text.splitlines()[0].startswith("# Generated by flow/pinplan.py")
    pins = pinplan.load_pins()
    clocks = pinplan.load_clocks()
    assert not pinplan.check_pins(pins, balls, banks, options)
    assert not pinplan.check_clocks(clocks)
    assert pinplan.grades(clocks) == list(GRADES)
    assert text == pinplan.lpf_text(pins, clocks, banks), "LPF differs from the pin table"
    for grade in GRADES:
        path = pinplan.grade_lpf_path(LPF, grade)
        assert path.read_text() == pinplan.grade_lpf_text(clocks, grade), f"{path.name} differs from the clock table"


def test_only_proc_clk_depends_on_grade():
    texts = {grade: grade_text(grade).splitlines() for grade in GRADES}
    differing = set(texts[7]).symmetric_difference(texts[8])
    assert {line for line in differing if not line.startswith("#")} == {
        'FREQUENCY NET "proc_clk" 100.54 MHz;', 'FREQUENCY NET "proc_clk" 114.57 MHz;'}


def test_proc_constraint_takes_the_jitter():
    assert PROC_CONSTRAINT_MHZ == {7: 100.54, 8: 114.57}
    for clock in pinplan.load_clocks():
        expected = 200.0 if clock["object"] == "proc_clk" else 0.0
        assert clock["jitter_ps"] == expected, clock
        assert pinplan.constraint_mhz(clock) >= clock["mhz"]


def test_clock_table_checker():
    clocks = pinplan.load_clocks()
    proc = [clock for clock in clocks if clock["object"] == "proc_clk"]
    assert pinplan.check_clocks(clocks + [dict(proc[0], grade=None)])          # shared and per grade
    assert pinplan.check_clocks(clocks + [dict(proc[0], object="spare_clk")])  # for one grade only
    assert pinplan.check_clocks(clocks + [proc[0]])                            # twice for a grade


def test_checker_catches_wrong_grade_clock(balls, ports, banks, options):
    assert check_lpf(grade_text(8), ports, balls, 7, banks, options)
    assert check_lpf(grade_text(7), ports, balls, 8, banks, options)
    assert check_lpf(LPF.read_text(), ports, balls, 8, banks, options)
    assert check_lpf(grade_text(7) + grade_text(8), ports, balls, 8, banks, options)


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
def test_checker_catches_wrong_site(balls, ports, banks, options, mutation):
    port, good, bad = mutation
    text = grade_text(8).replace(f'"{port}" SITE "{good}"', f'"{port}" SITE "{bad}"')
    assert text != grade_text(8)
    assert check_lpf(text, ports, balls, 8, banks, options)


def test_checker_catches_missing_constraints(balls, ports, banks, options):
    text = grade_text(8)
    assert check_lpf(re.sub(r'IOBUF PORT "cfg_sclk" .*\n', "", text), ports, balls, 8, banks, options)
    assert check_lpf(re.sub(r'FREQUENCY NET "proc_clk".*\n', "", text), ports, balls, 8, banks, options)
    assert check_lpf(re.sub(r'FREQUENCY NET "link_gear_clk".*\n', "", text), ports, balls, 8, banks, options)
    assert check_lpf(text + "BLOCK RESETPATHS;\n", ports, balls, 8, banks, options)


@pytest.mark.parametrize("port, good, bad", [
    ("cfg_sclk", " SLEWRATE=SLOW", ""),                # no slew rate
    ("cfg_cs_n[1]", " DRIVE=4", ""),                   # no drive
    ("host_irq_n", " PULLMODE=NONE", ""),              # no pull mode
    ("reset_n", " PULLMODE=UP", ""),                   # input without its pull
    ("qspi_io[2]", "DRIVE=8", "DRIVE=2"),              # not an LVCMOS33 drive
    ("cfg_sclk", "SLEWRATE=SLOW", "SLEWRATE=MEDIUM"),  # not a slew rate
    ("host_irq_n", "PULLMODE=NONE", "PULLMODE=KEEPER"),  # no bus keeper in the tile data
    ("cfg_sdio", "PULLMODE=UP", "PULLMODE=NONE"),      # pull-up the interface relies on
    ("qspi_sck", "PULLMODE=DOWN", "DRIVE=8 PULLMODE=DOWN"),  # drive on an input
    ("link_clk", "IO_TYPE=LVDS", "IO_TYPE=LVDS PULLMODE=NONE"),  # setting on LVDS
    ("cfg_cs_n[0]", "SLEWRATE=SLOW", "SLEWRTE=SLOW"),  # misspelt attribute
])
def test_checker_catches_wrong_setting(balls, ports, banks, options, port, good, bad):
    text = grade_text(8)
    line = re.search(rf'^IOBUF PORT "{re.escape(port)}" .*$', text, re.M).group(0)
    assert good in line
    assert check_lpf(text.replace(line, line.replace(good, bad)), ports, balls, 8, banks, options)


def test_checker_catches_wrong_bank_supply(balls, ports, banks, options):
    text = grade_text(8)
    assert check_lpf(text, ports, balls, 8, {**banks, 0: 2.5}, options)   # LVCMOS33 in a 2.5 V bank
    assert check_lpf(text, ports, balls, 8, {**banks, 7: 3.3}, options)   # LVDS in a 3.3 V bank
    missing = {bank: vccio for bank, vccio in banks.items() if bank != 1}
    assert check_lpf(text, ports, balls, 8, missing, options)


def test_checker_needs_trellis_tile_data(balls, ports, banks):
    assert check_lpf(grade_text(8), ports, balls, 8, banks, {})


def test_bank_table_parser_rejects_changes():
    text = PLAN.read_text()
    assert plan_banks(text.replace("   * - 0 (top, left)\n     - 3.3 V", "   * - 0 (top, left)\n     - 2.5 V"))[0] == 2.5
    with pytest.raises(AssertionError):
        plan_banks(text.replace("   * - 6 (left, lower)\n     - 2.5 V", "   * - 6 (left, lower)\n     - 2.5V"))
    with pytest.raises(AssertionError):
        plan_banks(text.replace("\nRules\n", "\nRule list\n").split(".. list-table::")[0])


def test_table_checker_catches_wrong_setting(balls, banks, options):
    pins = pinplan.load_pins()
    index = next(i for i, pin in enumerate(pins) if pin["port"] == "cfg_sclk")
    for change in ({"slew": ""}, {"drive": "6"}, {"pull": "KEEPER"}, {"bank": 1}):
        wrong = pins[:index] + [dict(pins[index], **change)] + pins[index + 1:]
        assert pinplan.check_pins(wrong, balls, banks, options), change
    assert pinplan.check_pins(pins, balls, {**banks, 0: 2.5}, options)
    assert pinplan.check_pins(pins, balls, banks, {})
