import os
import re

import pytest

from conftest import ROOT, run


# Settings of the make that runs these tests (a release with RELEASE_JOBS=5,
# say) must not reach the plan under test, so they are dropped.
MAKE_SETTINGS = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "GNUMAKEFLAGS", "BUILD", "GRADE", "SPEED",
                 "SEED", "PLACER", "ROUTER", "FLOORPLAN", "PNR_ARGS", "RELEASE_JOBS")


def release_plan(build, *options):
    env = {key: value for key, value in os.environ.items() if key not in MAKE_SETTINGS}
    result = run(["make", "-n", "release", "BUILD=%s" % build, *options], cwd=ROOT, env=env)
    assert result.returncode == 0, result.stdout + result.stderr
    assert not any(build.iterdir()), "make -n wrote into the build folder"
    return result.stdout.replace("\\\n", " ")


@pytest.fixture(scope="module")
def plan(tmp_path_factory):
    return release_plan(tmp_path_factory.mktemp("build"))


@pytest.fixture(scope="module")
def plan7(tmp_path_factory):
    return release_plan(tmp_path_factory.mktemp("build"), "GRADE=7")


def proc_clk_line(plan, grade):
    """The proc_clk line that reaches nextpnr: the plan joins the shared LPF and the grade's own."""
    sources = re.findall(r"^cat (constraints/darter.lpf constraints/grade\d.lpf) > \S+/grade%d/darter.lpf$" % grade,
                         plan, re.M)
    assert len(sources) == 1, "the plan writes the grade %d LPF %d times" % (grade, len(sources))
    text = "".join(open(os.path.join(ROOT, f)).read() for f in sources[0].split())
    lines = re.findall(r'^FREQUENCY NET "proc_clk" .*$', text, re.M)
    assert len(lines) == 1, lines
    return lines[0]


def check_seeds(plan, grade):
    """Each release seed is placed, then routed from its own placement at the same seed."""
    placed = re.findall(r"^bash flow/place.sh \S+ \S+/grade%d/darter.lpf (\S+)/s(\d) (\d) %d heap\s*$" % (grade, grade),
                        plan, re.M)
    routed = re.findall(r"^bash flow/pnr.sh (\S+)/s(\d) \S+/pnr/\w+/s(\d) (\d) %d router1\s*$" % grade, plan, re.M)
    assert sorted((s, k) for _, s, k in placed) == [("1", "1"), ("2", "2"), ("3", "3"), ("4", "4")]
    assert sorted(routed) == sorted((folder, s, s, s) for folder, s, _ in placed)


def test_release_runs_its_steps_side_by_side(plan):
    assert re.search(r"^make .*-k -j8 release-steps$", plan, re.M)
    for step in ("flow/chain_equiv.py", "tb/xcheck/run.sh", "tb/top/coverage.sh", "flow/gate_sim.sh tracker",
                 "flow/crossings.py", "flow/crossing_delays.py", "tb/top/run.sh", "product_n46",
                 "flow/full_length.py", "python3 -m pytest -q tests/flow", "--step gate-top"):
        assert step in plan, step
    check_seeds(plan, 8)
    assert re.search(r"release_summary.py --grade 8 --lpf \S+/grade8/darter.lpf --committed 1 "
                     r".*--step crossing-delays .*--step full-length", plan)


def test_grade_8_plan_keeps_its_clock(plan):
    assert proc_clk_line(plan, 8) == 'FREQUENCY NET "proc_clk" 114.57 MHz;'
    assert re.search(r"^bash flow/synth.sh \S+ darter_top 8 ", plan, re.M)
    assert "--speed 7" not in plan and "grade7" not in plan


def test_grade_7_plan_runs_every_step_at_grade_7(plan, plan7):
    assert proc_clk_line(plan7, 7) == 'FREQUENCY NET "proc_clk" 100.54 MHz;'
    assert re.search(r"^bash flow/synth.sh \S+ darter_top 7 ", plan7, re.M)
    check_seeds(plan7, 7)
    for step in ("GRADE=7 bash flow/gate_sim.sh top", "GRADE=7 bash tb/xcheck/run.sh", "GRADE=7 bash tb/top/coverage.sh",
                 "GRADE=7 bash tb/top/run.sh", "flow/chain_equiv.py", "flow/crossings.py", "flow/crossing_delays.py"):
        assert step in plan7, step
    assert re.search(r"release_summary.py --grade 7 --lpf \S+/grade7/darter.lpf ", plan7)

    # The netlist, the runs and every grade folder differ from grade 8's.
    def folders(text, pattern):
        return set(re.findall(pattern, text))
    for pattern in (r"/synth/(\w+)/", r"/place/(\w+)/s\d", r"/pnr/(\w+)/s\d", r"/(grade\d)/"):
        assert folders(plan, pattern) and not folders(plan, pattern) & folders(plan7, pattern), pattern


def test_wrong_grade_is_refused(tmp_path):
    result = run(["make", "-n", "release", "BUILD=%s" % tmp_path, "GRADE=6"], cwd=ROOT)
    assert result.returncode != 0
    assert "GRADE must be 7 or 8" in result.stderr
    assert not any(tmp_path.iterdir())


def test_release_takes_no_allow_option(plan):
    assert "allow-fail" not in plan and "allow-unconstrained" not in plan


@pytest.mark.parametrize("option", ["--timing-allow-fail", "--lpf-allow-unconstrained"])
def test_pnr_refuses_allow_options(tmp_path, option):
    out = tmp_path / "s1"
    for script, options in (("flow/place.sh", ["none.json", "none.lpf", str(out), "1", "8", "heap"]),
                            ("flow/pnr.sh", ["none", str(out), "1", "8", "router1"])):
        result = run(["bash", os.path.join(ROOT, script)] + options + [option])
        assert result.returncode == 2, script
        assert "is not taken" in result.stderr
        assert not out.exists()


def test_plan_ignores_the_callers_make_settings(tmp_path, monkeypatch):
    monkeypatch.setenv("MAKEFLAGS", " -- RELEASE_JOBS=5 GRADE=7")
    monkeypatch.setenv("RELEASE_JOBS", "5")
    plan = release_plan(tmp_path)
    assert re.search(r"^make .*-k -j8 release-steps$", plan, re.M)
    assert "grade7" not in plan


def test_routing_needs_the_placements_clock_lines(tmp_path):
    log = tmp_path / "place.log"
    log.write_text("Info: Max frequency for clock '$glbnet$clk': 80.00 MHz (PASS at 50.00 MHz)\n")
    result = run(["python3", os.path.join(ROOT, "flow/route_clocks.py"), str(log)])
    assert result.returncode == 2
    assert "no 'constraining clock net' line" in result.stderr


def test_failed_placement_fails_the_run(tmp_path):
    place = tmp_path / "place"
    place.mkdir()
    (place / "place.log").write_text("ERROR: Unable to place cell 'x'\n")
    (place / "place.status").write_text("1\n")
    (place / "seconds").write_text("60\n")
    out = tmp_path / "s1"
    result = run(["bash", os.path.join(ROOT, "flow/pnr.sh"), str(place), str(out), "1", "8", "router1"])
    assert result.returncode == 0
    assert (out / "nextpnr.status").read_text().strip() == "1"
    result = run(["python3", os.path.join(ROOT, "flow/pnr_report.py"), "--verdict", str(out)])
    assert result.returncode == 1
    assert "exited 1 before routing finished: ERROR: Unable to place cell" in result.stdout
