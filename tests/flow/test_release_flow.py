import os
import re

import pytest

from conftest import ROOT, run


@pytest.fixture(scope="module")
def plan(tmp_path_factory):
    build = tmp_path_factory.mktemp("build")
    result = run(["make", "-n", "release", "BUILD=%s" % build], cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    assert not any(build.iterdir()), "make -n wrote into the build folder"
    return result.stdout.replace("\\\n", " ")


def test_release_runs_its_steps_side_by_side(plan):
    assert re.search(r"^make .*-k -j8 release-steps$", plan, re.M)
    for step in ("flow/chain_equiv.py", "tb/xcheck/run.sh", "tb/top/coverage.sh", "flow/gate_sim.sh tracker",
                 "flow/crossings.py", "flow/crossing_delays.py", "tb/top/run.sh", "product_n46",
                 "flow/full_length.py", "python3 -m pytest -q tests/flow", "--step gate-top"):
        assert step in plan, step
    seeds = re.findall(r"^bash flow/pnr.sh \S+ constraints/darter.lpf \S+/s(\d) (\d) 8 heap router1\s*$", plan, re.M)
    assert sorted(seeds) == [("1", "1"), ("2", "2"), ("3", "3"), ("4", "4")]
    assert re.search(r"release_summary.py --committed 1 .*--step crossing-delays .*--step full-length", plan)


def test_release_takes_no_allow_option(plan):
    assert "allow-fail" not in plan and "allow-unconstrained" not in plan


@pytest.mark.parametrize("option", ["--timing-allow-fail", "--lpf-allow-unconstrained"])
def test_pnr_refuses_allow_options(tmp_path, option):
    out = tmp_path / "s1"
    result = run(["bash", os.path.join(ROOT, "flow/pnr.sh"), "none.json", "none.lpf", str(out), "1", "8", "heap",
                  "router1", option])
    assert result.returncode == 2
    assert "is not taken" in result.stderr
    assert not out.exists()
