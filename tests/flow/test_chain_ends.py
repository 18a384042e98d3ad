import json
import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests/cases/chain_ends.sv")
ENDS = os.path.join(ROOT, "flow/chain_ends.py")
EQUIV = os.path.join(ROOT, "flow/chain_equiv.py")


def run(args, **kwargs):
    return subprocess.run(args, capture_output=True, text=True, **kwargs)


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} not found"
    work = tmp_path_factory.mktemp("chains")
    raw = work / "raw.json"
    result = run(["yosys", "-q", "-p", f"read_slang {CASE} --top chain_ends; synth_ecp5 -top chain_ends -json {raw}"])
    assert result.returncode == 0, result.stderr
    return work, raw


def rewrite(work, raw, *extra):
    out = work / ("rewritten" + "".join(e.strip("-") for e in extra) + ".json")
    result = run(["python3", ENDS, str(raw), str(out), "--top", "chain_ends", *extra])
    return result, out


def comb(work, path):
    log = work / (path.stem + ".pack.log")
    result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--json", str(path), "--pack-only",
                  "--out-of-context", "-q", "-l", str(log)])
    assert result.returncode == 0, result.stderr
    match = re.search(r"TRELLIS_COMB:\s+(\d+)/", log.read_text())
    assert match, "no TRELLIS_COMB line in the pack log"
    return int(match.group(1))


def test_rewrite_is_proven_equivalent(netlist):
    work, raw = netlist
    result, out = rewrite(work, raw)
    assert result.returncode == 0, result.stderr
    counts = dict(re.findall(r"^(.*) (\d+)$", result.stdout, re.M))
    assert int(counts["chain heads generating their own carry"]) > 0
    assert int(counts["unread carry outputs disconnected"]) > 0
    assert int(counts["bit-0 sums moved to a LUT4"]) > 0
    proof = run(["python3", EQUIV, str(raw), str(out), "--top", "chain_ends", "--work", str(work / "equiv")])
    assert proof.returncode == 0, proof.stdout + proof.stderr


def test_rewrite_saves_lut_slots(netlist):
    work, raw = netlist
    _, out = rewrite(work, raw)
    before, after = comb(work, raw), comb(work, out)
    assert after < before, (before, after)


def test_own_check_catches_a_wrong_carry(netlist):
    work, raw = netlist
    result, _ = rewrite(work, raw, "--break-check")
    assert result.returncode != 0
    assert "differs from the original" in result.stderr


def test_proof_catches_a_wrong_carry(netlist):
    work, raw = netlist
    _, out = rewrite(work, raw)
    design = json.loads(out.read_text())
    heads = [c for c in design["modules"]["chain_ends"]["cells"].values()
             if c["type"] == "CCU2C" and c["connections"]["CIN"] == ["x"]]
    assert heads
    init = int(heads[0]["parameters"]["INIT0"], 2)
    heads[0]["parameters"]["INIT0"] = format(init ^ 0xF, "016b")
    broken = work / "broken.json"
    broken.write_text(json.dumps(design))
    proof = run(["python3", EQUIV, str(raw), str(broken), "--top", "chain_ends", "--work", str(work / "broken")])
    assert proof.returncode != 0
    assert "FAIL" in proof.stdout
