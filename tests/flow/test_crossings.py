import json
import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests/cases/crossings")
CHECK = os.path.join(ROOT, "flow/crossings.py")
LIBRARY = ["cdc_sync.v", "reset_sync.v", "cdc_handshake.v", "cdc_fifo.v"]


def run(args):
    return subprocess.run(args, capture_output=True, text=True)


@pytest.fixture(scope="module")
def synth(tmp_path_factory):
    assert shutil.which("yosys"), "yosys not found"
    work = tmp_path_factory.mktemp("crossings")
    done = {}

    def netlist(top):
        if top not in done:
            sources = " ".join(os.path.join(CASES, f) for f in [top + ".v"] + LIBRARY)
            path = work / (top + ".json")
            result = run(["yosys", "-q", "-p", f"read_verilog {sources}; synth_ecp5 -top {top}; write_json {path}"])
            assert result.returncode == 0, result.stderr
            done[top] = path
        return done[top]

    return netlist


def check(netlist, allow=None, tmp_path=None):
    args = ["python3", CHECK, str(netlist)]
    if allow is not None:
        path = tmp_path / "allowed.txt"
        path.write_text(allow)
        args += ["--allow", str(path)]
    return run(args)


def rows(report):
    """Crossing table as dictionaries keyed by its header."""
    lines = report.split("CROSSINGS\n", 1)[1].split("\n\n", 1)[0].splitlines()
    header = re.split(r"\s{2,}", lines[0].strip())
    return [dict(zip(header, re.split(r"\s{2,}", line.strip()))) for line in lines[2:]]


def test_clean_synchronizers_pass(synth):
    result = check(synth("clean"))
    assert result.returncode == 0, result.stdout + result.stderr
    found = {(r["from"], r["to"], r["capture scope"]): r for r in rows(result.stdout)}
    toggle = found[("clk_a", "clk_b", "sync_toggle")]
    assert (toggle["mechanism"], toggle["levels"]) == ("cdc_sync", "0")
    reset = found[("pad:rst_n", "clk_b", "sync_reset_b")]
    assert (reset["mechanism"], reset["inputs"]) == ("reset_sync", "async_reset")


def test_crossing_without_synchronizer_fails(synth):
    result = check(synth("bare"))
    assert result.returncode == 1
    [row] = rows(result.stdout)
    assert (row["from"], row["to"], row["capture scope"]) == ("clk_a", "clk_b", "(top)")
    assert row["mechanism"] == "UNACCOUNTED"
    assert "UNACCOUNTED\nclk_a -> clk_b (top)" in result.stdout


def test_gate_before_first_stage_is_one_level(synth):
    result = check(synth("gated"))
    assert result.returncode == 0, result.stdout + result.stderr
    [row] = rows(result.stdout)
    assert (row["mechanism"], row["levels"], row["launch"]) == ("cdc_sync", "1", "2")


def test_handshake_and_fifo_are_accounted(synth):
    result = check(synth("transfers"))
    assert result.returncode == 0, result.stdout + result.stderr
    found = {r["capture scope"]: r["mechanism"] for r in rows(result.stdout) if r["from"] == "clk_a"}
    assert found == {
        "transfer": "cdc_handshake word",
        "transfer.sync_request": "cdc_handshake sync",
        "fifo": "cdc_fifo RAM",
        "fifo.u_wr_ptr_sync": "cdc_fifo pointer",
    }


def test_ram_read_into_another_domain_is_a_crossing(synth):
    result = check(synth("lutram"))
    assert result.returncode == 1
    [row] = [r for r in rows(result.stdout) if r["from"] == "clk_a"]
    assert (row["to"], row["mechanism"]) == ("clk_b", "UNACCOUNTED")
    assert re.search(r"^clk_a -> clk_b \(top\): mem\S* to TRELLIS_FF", result.stdout, re.M)


def test_multiplier_registers_on_two_clocks(synth):
    result = check(synth("dsp"))
    assert result.returncode == 1
    [row] = [r for r in rows(result.stdout) if r["from"] == "clk_a"]
    assert (row["to"], row["inputs"], row["mechanism"]) == ("clk_b", "dsp_register", "UNACCOUNTED")


def test_allow_list_accepts_a_listed_group(synth, tmp_path):
    result = check(synth("bare"), "clk_a clk_b (top) data The count is a test pattern.\n", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows(result.stdout)[0]["mechanism"] == "allowed, line 1"


def test_allow_entry_for_other_inputs_does_not_match(synth, tmp_path):
    result = check(synth("bare"), "clk_a clk_b (top) async_reset Only a reset would be allowed.\n", tmp_path)
    assert result.returncode == 1
    assert "UNACCOUNTED\nclk_a -> clk_b (top)" in result.stdout
    assert "STALE ALLOW ENTRIES\nline 1:" in result.stdout


def test_stale_allow_entry_fails(synth, tmp_path):
    result = check(synth("clean"), "clk_b clk_a (top) data Nothing crosses this way.\n", tmp_path)
    assert result.returncode == 1
    assert "STALE ALLOW ENTRIES\nline 1: clk_b clk_a (top) data" in result.stdout
    assert "1 stale allow entries" in result.stderr


def test_allow_entry_without_reason_fails(synth, tmp_path):
    result = check(synth("bare"), "clk_a clk_b (top) data\n", tmp_path)
    assert result.returncode == 2
    assert "reason" in result.stderr


def test_untraceable_clock_fails(synth):
    result = check(synth("ripple"))
    assert result.returncode == 2
    assert "half" in result.stderr and "cannot be traced" in result.stderr


def test_unknown_cell_type_fails(synth, tmp_path):
    design = json.loads(synth("gated").read_text())
    cells = design["modules"]["gated"]["cells"]
    gate = next(c for c in cells.values() if c["type"] == "LUT4")
    gate["type"] = "LUT4_UNKNOWN"
    path = tmp_path / "unknown.json"
    path.write_text(json.dumps(design))
    result = check(path)
    assert result.returncode == 2
    assert "LUT4_UNKNOWN" in result.stderr


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "broken.json"
    path.write_text('{"modules": {"top": ')
    result = check(path)
    assert result.returncode == 2
    assert "cannot read netlist" in result.stderr
