import copy
import json
import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ANCHOR = os.path.join(ROOT, "flow/anchor.py")

TOP = "00000000000000000000000000000001"
KINDS = ("DP16KD", "MULT18X18D")
LABELS = {"DP16KD": ("DP16KD", "EBR"), "MULT18X18D": ("MULT18X18D", "MULT")}

# LFE5U-85F columns, read off the nextpnr-ecp5 device database
EBR_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
               58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
               109, 111, 114, 116, 118, 120]
MULT_COLUMNS = [4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54,
                58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106,
                109, 110, 114, 115, 118, 119]

# sites by name, valued by index in the row
SITES = {
    "DP16KD": {f"X{x}/Y{y}/EBR{i % 4}": i for y in (22, 46, 70, 82) for i, x in enumerate(EBR_COLUMNS)},
    "MULT18X18D": {f"X{x}/Y{y}/MULT18_{(0, 1, 4, 5)[i % 4]}": i
                   for y in (10, 34, 58) for i, x in enumerate(MULT_COLUMNS)},
}

# strips by site index
SECTOR_STRIPS = [range(0, 12), range(12, 24), range(40, 52)]
MIDDLE_STRIP = range(24, 40)

# sites per unit and kind
PLAN = {}
for s in range(3):
    PLAN[f"g_sector[{s}].estimator_unit"] = {"DP16KD": 17, "MULT18X18D": 14}
    PLAN[f"g_sector[{s}].tracker_unit"] = {"DP16KD": 31, "MULT18X18D": 19}
    PLAN[f"g_front[{s}].timing_unit"] = {"DP16KD": 5, "MULT18X18D": 4}
    PLAN[f"g_front[{s}].mixer0"] = {"MULT18X18D": 3}
    PLAN[f"g_front[{s}].mixer1"] = {"MULT18X18D": 3}
    PLAN[f"g_front[{s}].sample_fifo"] = {"DP16KD": 1}
for e in range(2):
    PLAN[f"g_engine[{e}].engine"] = {"DP16KD": 22, "MULT18X18D": 12}
PLAN["link_unit"] = {"DP16KD": 2}

FULL = {(unit, kind): n for unit, kinds in PLAN.items() for kind, n in kinds.items()}
PARTIAL = {key: max(1, n // 2) for key, n in FULL.items()}


def run(args):
    return subprocess.run(args, capture_output=True, text=True)


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]


def strip_of(unit):
    if unit.startswith("g_sector[") or unit.endswith(".mixer0"):
        return SECTOR_STRIPS[int(re.search(r"\[(\d+)\]", unit).group(1))]
    return MIDDLE_STRIP


def cell(kind, bit, **attributes):
    output = "DOA0" if kind == "DP16KD" else "P0"
    return {"type": kind, "attributes": dict(attributes),
            "connections": {"CLK": [2], output: [bit]},
            "port_directions": {"CLK": "input", output: "output"}}


def netlist(counts, tops=1):
    cells = {}
    bit = 3
    for (unit, kind), n in counts.items():
        for i in range(n):
            leaf = f"ram{i}" if kind == "DP16KD" else f"mul{i}"
            name = f"{unit}.core.{leaf}" if i % 2 else f"{unit}.{leaf}"
            cells[name] = cell(kind, bit, src=f"rtl/{kind.lower()}.sv:{i + 1}.3-{i + 1}.20")
            bit += 1
    # other cells
    cells["g_sector[0].tracker_unit.valid_reg"] = cell("TRELLIS_FF", bit)
    cells["control.state_lut"] = cell("LUT4", bit + 1)
    top = {"attributes": {"top": TOP} if tops else {},
           "ports": {"clk": {"direction": "input", "bits": [2]}},
           "cells": cells,
           "netnames": {"clk": {"hide_name": 0, "bits": [2], "attributes": {}}}}
    # The block RAM outside the top module must be left as it is.
    modules = {"receiver": top,
               "sample_buffer": {"attributes": {}, "ports": {}, "cells": {"ram": cell("DP16KD", 3)},
                                 "netnames": {}}}
    if tops == 2:
        modules["spare"] = {"attributes": {"top": TOP}, "ports": {}, "cells": {"lut": cell("LUT4", 3)},
                            "netnames": {}}
    return {"creator": "Yosys", "modules": modules}


def anchor(work, design, *extra):
    assert shutil.which("python3"), "python3 not found"
    assert os.path.isfile(ANCHOR), f"{ANCHOR} not found"
    source, out = work / "netlist.json", work / "anchored.json"
    source.write_text(json.dumps(design))
    return run(["python3", ANCHOR, str(source), str(out), *extra]), out


def placed(work, counts, *extra):
    design = netlist(counts)
    result, out = anchor(work, design, *extra)
    assert result.returncode == 0, result.stdout + result.stderr
    return work, design, json.loads(out.read_text())


def bels(anchored):
    found = {}
    for name, c in anchored["modules"]["receiver"]["cells"].items():
        if c["type"] in KINDS:
            assert "BEL" in c["attributes"], f"{name} has no BEL"
            found[name] = (c["type"], c["attributes"]["BEL"])
    return found


def assert_placed(counts, anchored):
    found = bels(anchored)
    assert len(found) == sum(counts.values())
    for name, (kind, bel) in found.items():
        assert isinstance(bel, str) and bel in SITES[kind], f"{name}: {bel!r} is not a {kind} site"
        assert SITES[kind][bel] in strip_of(unit_of(name)), f"{name} at {bel} is outside its strip"
    used = [bel for _, bel in found.values()]
    assert len(set(used)) == len(used), "a site is used twice"
    return found


@pytest.fixture(scope="module")
def full(tmp_path_factory):
    return placed(tmp_path_factory.mktemp("full"), FULL)


@pytest.fixture(scope="module")
def partial(tmp_path_factory):
    work = tmp_path_factory.mktemp("partial")
    return placed(work, PARTIAL, "--report", str(work / "report.txt"))


def test_plan_fills_the_block_sites():
    totals = {kind: sum(n for (_, k), n in FULL.items() if k == kind) for kind in KINDS}
    assert totals == {"DP16KD": 208, "MULT18X18D": 153}
    assert len(SITES["DP16KD"]) == 208 and len(SITES["MULT18X18D"]) == 156


def test_every_block_gets_a_distinct_site_in_its_strip(full):
    _, _, anchored = full
    assert_placed(FULL, anchored)


def test_all_block_ram_sites_are_used(full):
    _, _, anchored = full
    used = {bel for kind, bel in bels(anchored).values() if kind == "DP16KD"}
    assert used == set(SITES["DP16KD"])


def test_only_bel_attributes_are_added(full):
    _, design, anchored = full
    stripped = copy.deepcopy(anchored)
    for c in stripped["modules"]["receiver"]["cells"].values():
        if c["type"] in KINDS:
            del c["attributes"]["BEL"]
    assert stripped == design


def test_units_below_their_plan_are_placed(partial):
    _, _, anchored = partial
    assert_placed(PARTIAL, anchored)


def test_plan_naming_a_missing_unit_fails(tmp_path):
    # A planned unit with no blocks means the plan no longer matches the netlist's names
    counts = {key: n for key, n in PARTIAL.items() if key[0] != "g_front[2].sample_fifo"}
    result, _ = anchor(tmp_path, netlist(counts))
    assert result.returncode != 0
    assert "g_front[2].sample_fifo" in result.stdout + result.stderr


def test_report_counts_cells_and_sites(partial):
    work, _, _ = partial
    lines = (work / "report.txt").read_text().splitlines()
    for (unit, kind), cells in PARTIAL.items():
        matches = [line.split() for line in lines if unit in line.split() and set(LABELS[kind]) & set(line.split())]
        assert len(matches) == 1, (unit, kind, matches)
        numbers = [word for word in matches[0] if word.isdigit()]
        assert numbers == [str(cells), str(FULL[unit, kind])], matches[0]


@pytest.mark.parametrize("unit, kind", [("g_sector[2].estimator_unit", "DP16KD"),
                                        ("g_front[1].mixer1", "MULT18X18D"),
                                        ("link_unit", "DP16KD"),
                                        ("g_front[0].mixer0", "DP16KD")])
def test_unit_over_its_plan_fails(tmp_path, unit, kind):
    counts = dict(PARTIAL)
    counts[unit, kind] = FULL.get((unit, kind), 0) + 1
    result, _ = anchor(tmp_path, netlist(counts))
    assert result.returncode != 0
    assert result.stdout + result.stderr and "Traceback" not in result.stderr


@pytest.mark.parametrize("name, kind", [("debug_unit.trace.ram", "DP16KD"),
                                        ("g_sector[3].estimator_unit.mul", "MULT18X18D")])
def test_unplanned_unit_fails(tmp_path, name, kind):
    design = netlist(PARTIAL)
    design["modules"]["receiver"]["cells"][name] = cell(kind, 9999)
    result, _ = anchor(tmp_path, design)
    assert result.returncode != 0
    assert result.stdout + result.stderr and "Traceback" not in result.stderr


@pytest.mark.parametrize("tops", [0, 2])
def test_top_module_must_be_unique(tmp_path, tops):
    result, _ = anchor(tmp_path, netlist(PARTIAL, tops))
    assert result.returncode != 0
    assert result.stdout + result.stderr and "Traceback" not in result.stderr
