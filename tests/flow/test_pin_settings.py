import os
import re
import shutil
import sys

import pytest

from conftest import ROOT, run

sys.path.insert(0, os.path.join(ROOT, "flow"))
import pinplan  # noqa: E402

BASE_TYPES = {"input": "INPUT", "output": "OUTPUT", "inout": "BIDIR"}
VCCIO_WORDS = {3.3: "3V3", 2.5: "2V5"}


def shell_text(ports):
    """A darter_top with the real port list and one path through every pin."""
    widths = {}
    for port, direction in ports.items():
        widths.setdefault(pinplan.base_name(port), [direction, 0])[1] += 1
    lines = ["module darter_top (%s);" % ", ".join(widths)]
    for name, (direction, width) in widths.items():
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    sampled = [name for name, (direction, _) in widths.items() if direction != "output"]
    lines.append("  wire sample = ^{%s};" % ", ".join(sampled))
    for name, (direction, width) in widths.items():
        if direction == "output":
            lines.append("  assign %s = {%d{sample}};" % (name, width))
        elif direction == "inout":
            lines.append("  assign %s = reset_n ? {%d{sample}} : {%d{1'bz}};" % (name, width, width))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def config_entries(text):
    """Map each tile of a nextpnr configuration text to its enum settings."""
    entries, tile = {}, None
    for line in text.splitlines():
        if line.startswith(".tile "):
            tile = line.split()[1]
            entries[tile] = {}
        elif line.startswith("enum: ") and tile:
            _, name, value = line.split()
            entries[tile][name] = value
    return entries


def check_config(text, lpf_text, ports, balls, tiles, banks):
    """Compare the I/O settings in a configuration text with the LPF and the bank plan."""
    entries = config_entries(text)
    locations, attributes = {}, {}
    for port, ball in re.findall(r'^LOCATE COMP "([^"]+)" SITE "(\w+)";$', lpf_text, re.M):
        locations[port] = ball
    for port, pairs in re.findall(r'^IOBUF PORT "([^"]+)"((?: \w+=\w+)*);$', lpf_text, re.M):
        attributes[port] = dict(pair.split("=") for pair in pairs.split())
    errors = []
    for port, direction in ports.items():
        if attributes[port]["IO_TYPE"] != "LVCMOS33":
            continue
        site = balls[locations[port]]
        found = {}
        for tile in tiles[site["col"], site["row"], site["pio"]]:
            for name, value in entries.get(tile, {}).items():
                if name.startswith("PIO%s." % site["pio"]):
                    found[name.split(".", 1)[1]] = value
        expected = {"BASE_TYPE": "%s_LVCMOS33" % BASE_TYPES[direction]}
        expected.update({name: value for name, value in attributes[port].items() if name != "IO_TYPE"})
        for name, value in expected.items():
            if found.get(name) != value:
                errors.append("%s: %s is %s in the configuration, %s in the LPF" % (port, name, found.get(name), value))

    # nextpnr writes no VCCIO for a bank of LVDS inputs only
    driven = {balls[locations[port]]["bank"] for port, direction in ports.items() if direction != "input"}
    for bank in sorted({balls[ball]["bank"] for ball in locations.values()}):
        words = [entry["BANK.VCCIO"] for tile, entry in entries.items()
                 if tile.endswith(":BANKREF%d" % bank) and "BANK.VCCIO" in entry]
        if bank in driven and not words:
            errors.append("bank %d: no VCCIO in the configuration" % bank)
        elif words and words != [VCCIO_WORDS.get(banks.get(bank))]:
            errors.append("bank %d: VCCIO %s in the configuration, %s V in the plan" % (bank, words, banks.get(bank)))
    return errors


@pytest.fixture(scope="module")
def shell(tmp_path_factory):
    """The shell synthesized, and a function that places, routes and packs it with an LPF."""
    for tool in ("yosys", "nextpnr-ecp5", "ecppack"):
        assert shutil.which(tool), tool + " not found"
    work = tmp_path_factory.mktemp("pins")
    ports = pinplan.top_ports()
    (work / "shell.v").write_text(shell_text(ports))
    result = run(["yosys", "-q", "-p", "read_verilog -sv %s; synth_ecp5 -top darter_top; write_json %s" %
                  (work / "shell.v", work / "shell.json")])
    assert result.returncode == 0, result.stderr

    def build(lpf_text, name):
        # The shell has none of the clock nets, so the FREQUENCY lines are left out.
        lpf = work / (name + ".lpf")
        lpf.write_text(re.sub(r"^FREQUENCY .*\n", "", lpf_text, flags=re.M))
        config = work / (name + ".config")
        placed = run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json",
                      str(work / "shell.json"), "--lpf", str(lpf), "--seed", "1", "--textcfg", str(config),
                      "-l", str(work / (name + ".log")), "-q"])
        packed = run(["ecppack", str(config), str(work / (name + ".bit"))]) if config.exists() else None
        return placed, packed, config

    return ports, build


@pytest.fixture(scope="module")
def lpf_text():
    lpf = os.path.join(ROOT, "constraints", "darter.lpf")
    return open(lpf).read() + open(os.path.join(ROOT, "constraints", "grade8.lpf")).read()


@pytest.fixture(scope="module")
def database():
    tiles, _ = pinplan.pio_tiles()
    return pinplan.load_iodb(), tiles, pinplan.load_banks()


@pytest.fixture(scope="module")
def built(shell, lpf_text):
    ports, build = shell
    placed, packed, config = build(lpf_text, "darter")
    assert placed.returncode == 0, placed.stderr
    assert packed is not None and packed.returncode == 0, packed and packed.stderr
    return ports, config.read_text()


def test_configuration_has_every_pin_setting(built, lpf_text, database):
    ports, text = built
    errors = check_config(text, lpf_text, ports, *database)
    assert not errors, "\n".join(errors)


def test_configuration_check_catches_a_bank_supply(built, lpf_text, database):
    ports, text = built
    balls, tiles, banks = database
    assert check_config(text, lpf_text, ports, balls, tiles, {**banks, 0: 2.5})
    assert check_config(text, lpf_text, ports, balls, tiles, {**banks, 2: 3.3})
    assert check_config(text.replace("BANK.VCCIO 3V3", "BANK.VCCIO 2V5"), lpf_text, ports, *database)
    assert check_config(re.sub(r"enum: BANK.VCCIO 2V5\n", "", text), lpf_text, ports, *database)


@pytest.mark.parametrize("good, bad", [
    ("DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE", "DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE"),
    ("DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE", "DRIVE=8 SLEWRATE=FAST PULLMODE=NONE"),
    ("DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE", "DRIVE=8 SLEWRATE=SLOW PULLMODE=UP"),
])
def test_configuration_check_catches_a_difference(built, lpf_text, database, good, bad):
    ports, text = built
    line = 'IOBUF PORT "cfg_sclk" IO_TYPE=LVCMOS33 %s;'
    assert line % good in lpf_text
    assert check_config(text, lpf_text.replace(line % good, line % bad), ports, *database)


def test_only_ecppack_rejects_a_drive_outside_the_tile_data(shell, lpf_text):
    _, build = shell
    placed, packed, _ = build(lpf_text.replace('"cfg_sclk" IO_TYPE=LVCMOS33 DRIVE=8', '"cfg_sclk" IO_TYPE=LVCMOS33 DRIVE=2'),
                              "drive2")
    assert placed.returncode == 0, placed.stderr
    assert packed is not None and packed.returncode != 0
