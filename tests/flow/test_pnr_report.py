import json
import os
from pathlib import Path

import pytest

from conftest import ROOT, run

REPORT = os.path.join(ROOT, "flow/pnr_report.py")
SUMMARY = os.path.join(ROOT, "flow/release_summary.py")

CLOCKS = {"$glbnet$proc_clk": (112.54, 112.01), "$glbnet$ref_clk$TRELLIS_IO_IN": (157.11, 44.80)}


def fabricate(folder, clocks=CLOCKS, status=0, hold=0, hold_paths=None, packed=True, routed=True, json_clocks=None,
              utilization=True, seconds=3405, placed_clocks=None):
    """A run folder as flow/pnr.sh leaves it, with the log lines nextpnr 0.11.1 writes."""
    folder.mkdir(parents=True)
    log = ["Info: Max frequency for clock '%s': 10.00 MHz (FAIL at %.2f MHz)" % (n, t) for n, (_, t) in clocks.items()]
    if routed:
        log += ["Info: Routing complete.", "Info: Critical path report for clock '$glbnet$proc_clk' (posedge -> "
                "posedge):", "Info:   clk-to-q  0.40  0.40 Source a_TRELLIS_FF_Q.Q"]
        if hold:
            log.append("Info: %d Hold/min time violations (showing 10 worst paths):" % hold)
            log += ["ERROR: Hold/min time violation for clock '$glbnet$proc_clk':"] * \
                (min(hold, 10) if hold_paths is None else hold_paths)
        for name, (fmax, target) in clocks.items():
            verdict = "PASS" if fmax >= target else "FAIL"
            prefix = "Info" if verdict == "PASS" else "ERROR"
            log.append("%s: Max frequency for clock '%s': %.2f MHz (%s at %.2f MHz)" % (prefix, name, fmax, verdict,
                                                                                    target))
        log.append("Info: Program finished normally.")
    (folder / "pnr.log").write_text("\n".join(log) + "\n")
    if placed_clocks != {}:
        (folder / "place.log").write_text("".join(
            "Info: Max frequency for clock '%s': 80.00 MHz (FAIL at %.2f MHz)\n" % (n, t)
            for n, (_, t) in (placed_clocks or clocks).items()))
    report = {"fmax": {n: {"achieved": f, "constraint": t} for n, (f, t) in (json_clocks or clocks).items()},
              "critical_paths": []}
    if utilization:
        report["utilization"] = {"TRELLIS_COMB": {"used": 74800, "available": 83640}}
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "nextpnr.status").write_text("%d\n" % status)
    if seconds is not None:
        (folder / "seconds").write_text("%d\n" % seconds)
    (folder / "ecppack.status").write_text("0\n" if packed else "1\n")
    if packed:
        (folder / "darter.bit").write_bytes(b"\xff" * 16)
    return folder


def verdict(folder):
    return run(["python3", REPORT, "--verdict", str(folder)])


def test_passing_run_states_each_margin(tmp_path):
    result = verdict(fabricate(tmp_path / "s1"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "proc_clk 112.54 MHz against 112.01, margin 0.5%" in result.stdout
    assert "hold violations after routing: 0" in result.stdout
    assert "3405 s, bitstream packed" in result.stdout
    assert result.stdout.rstrip().endswith("VERDICT: PASS")


def test_failing_clock_fails(tmp_path):
    clocks = dict(CLOCKS, **{"$glbnet$proc_clk": (110.20, 112.01)})
    result = verdict(fabricate(tmp_path / "s1", clocks=clocks, status=1))
    assert result.returncode == 1
    assert "proc_clk 110.20 MHz against 112.01, margin -1.6% FAIL" in result.stdout
    assert "clocks below their constraint: proc_clk" in result.stdout


def test_hold_violation_fails(tmp_path):
    result = verdict(fabricate(tmp_path / "s1", status=1, hold=12))
    assert result.returncode == 1
    assert "12 hold violations" in result.stdout


def test_unpacked_bitstream_fails(tmp_path):
    result = verdict(fabricate(tmp_path / "s1", packed=False))
    assert result.returncode == 1
    assert "bitstream not packed" in result.stdout


def test_run_stopped_before_routing_fails(tmp_path):
    result = verdict(fabricate(tmp_path / "s1", status=137, routed=False, packed=False))
    assert result.returncode == 1
    assert "nextpnr exited 137 before routing finished" in result.stdout


def test_error_exit_without_timing_failure_fails(tmp_path):
    result = verdict(fabricate(tmp_path / "s1", status=1))
    assert result.returncode == 1
    assert "exited 1 without a failing clock or hold violation" in result.stdout


@pytest.mark.parametrize("damage, message", [
    (dict(routed=False), "does not show routing finishing"),
    (dict(utilization=False), "no fmax and utilization sections"),
    (dict(json_clocks={"$glbnet$proc_clk": (112.54, 112.01)}), "differ from those of the log"),
    (dict(json_clocks={"$glbnet$proc_clk": (113.54, 112.01), "$glbnet$ref_clk$TRELLIS_IO_IN": (157.11, 44.80)}),
     "differs between report.json"),
    (dict(hold=3, hold_paths=2, status=1), "hold report after routing does not add up"),
    (dict(seconds=None), "seconds is missing"),
    (dict(placed_clocks={}), "place.log is missing"),
])
def test_unreadable_report_fails(tmp_path, damage, message):
    result = verdict(fabricate(tmp_path / "s1", **damage))
    assert result.returncode == 2
    assert message in result.stderr


@pytest.mark.parametrize("placed", [
    {"$glbnet$proc_clk": (0, 112.01)},
    {"$glbnet$proc_clk": (0, 100.54), "$glbnet$ref_clk$TRELLIS_IO_IN": (0, 44.80)},
])
def test_routing_without_the_placements_clocks_fails(tmp_path, placed):
    clocks = {"$glbnet$proc_clk": (112.54, 112.01), "$glbnet$ref_clk$TRELLIS_IO_IN": (157.11, 44.80)}
    result = verdict(fabricate(tmp_path / "s1", clocks=clocks, placed_clocks=placed))
    assert result.returncode == 1
    assert "clock constraints of the routing" in result.stdout


def test_small_routed_run_passes(routed):
    result = verdict(routed["run"]())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_b " in result.stdout and "against 90.00" in result.stdout


def test_small_run_over_its_clock_fails_with_every_output(routed):
    # Without --timing-allow-fail nextpnr 0.11.1 exits 1 but still writes the
    # report, the routed netlist and the configuration.
    folder = routed["run"](1500)
    assert (folder / "nextpnr.status").read_text().strip() == "1"
    for name in ("report.json", "routed.json", "darter.config", "darter.bit"):
        assert (folder / name).stat().st_size > 0, name
    assert "ERROR: Max frequency for clock '$glbnet$clk_b$TRELLIS_IO_IN'" in (folder / "pnr.log").read_text()
    result = verdict(folder)
    assert result.returncode == 1
    assert "clocks below their constraint: clk_b" in result.stdout
    assert "bitstream packed" in result.stdout


# RELEASE SUMMARY
def seeds(tmp_path, passing, unreadable=()):
    runs = []
    for seed in (1, 2, 3, 4):
        folder = tmp_path / "pnr" / ("s%d" % seed)
        if seed in unreadable:
            fabricate(folder, seconds=None)
        elif seed in passing:
            fabricate(folder)
        else:
            fabricate(folder, clocks=dict(CLOCKS, **{"$glbnet$proc_clk": (99.46, 112.01)}), status=1)
        runs.append(str(folder))
    return runs


def summary(runs, *extra, grade="8", proc_line='FREQUENCY NET "proc_clk" 112 MHz;'):
    lpf = Path(runs[0]).parent.parent / ("grade%s.lpf" % grade)
    lpf.write_text('FREQUENCY PORT "ref_clk" 44.8 MHz;\n%s\n' % proc_line)
    return run(["python3", SUMMARY, "--grade", grade, "--lpf", str(lpf), "--committed", "1", *extra, *runs])


def test_committed_and_one_other_pass(tmp_path):
    result = summary(seeds(tmp_path, passing=(1, 3)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.startswith("GRADE 8, proc_clk 112 MHz")
    assert "seed verdicts: 1 PASS, 2 FAIL, 3 PASS, 4 FAIL" in result.stdout
    assert "proc_clk 99.46 MHz against 112.01, margin -11.2% FAIL" in result.stdout
    assert "RELEASE TIMING: PASS" in result.stdout


@pytest.mark.parametrize("passing, message", [
    ((2, 3, 4), "committed seed 1 fails"),
    ((1,), "none of the other seeds passes"),
])
def test_release_timing_fails(tmp_path, passing, message):
    result = summary(seeds(tmp_path, passing=passing))
    assert result.returncode == 1
    assert message in result.stdout


def test_unreadable_seed_is_reported_and_fails(tmp_path):
    result = summary(seeds(tmp_path, passing=(1, 2, 4), unreadable=(3,)))
    assert result.returncode == 1
    for seed in "124":
        assert "seed %s: PASS" % seed in result.stdout
    assert "seed 3: UNREADABLE" in result.stdout
    assert "seeds without a readable report: 3" in result.stdout


def test_missing_seed_fails(tmp_path):
    result = summary(seeds(tmp_path, passing=(1, 2, 3, 4))[:3])
    assert result.returncode == 1
    assert "need the committed seed and three others" in result.stdout


def test_failed_release_step_fails(tmp_path):
    runs = seeds(tmp_path, passing=(1, 2, 3, 4))
    steps = tmp_path / "release"
    steps.mkdir()
    (steps / "test.pass").touch()
    result = summary(runs, "--steps", str(steps), "--step", "test", "--step", "xcheck")
    assert result.returncode == 1
    assert "RELEASE TIMING: PASS" in result.stdout
    assert "RELEASE: FAIL (steps not passed: xcheck)" in result.stdout
    (steps / "xcheck.pass").touch()
    result = summary(runs, "--steps", str(steps), "--step", "test", "--step", "xcheck")
    assert result.returncode == 0, result.stdout
    assert "RELEASE: PASS" in result.stdout


def test_seeds_of_the_other_grade_fail(tmp_path):
    result = summary(seeds(tmp_path, passing=(1, 2, 3, 4)), grade="7",
                     proc_line='FREQUENCY NET "proc_clk" 98.56 MHz;')
    assert result.returncode == 1
    assert result.stdout.startswith("GRADE 7, proc_clk 98.56 MHz")
    assert "seed 1: FAIL (proc_clk constrained at 112.01 MHz, not 98.56 MHz)" in result.stdout


def test_grade_7_seeds_pass_at_their_clock(tmp_path):
    runs = []
    for seed in (1, 2, 3, 4):
        runs.append(str(fabricate(tmp_path / "pnr" / ("s%d" % seed),
                                  clocks=dict(CLOCKS, **{"$glbnet$proc_clk": (99.10, 98.56)}))))
    result = summary(runs, grade="7", proc_line='FREQUENCY NET "proc_clk" 98.56 MHz;')
    assert result.returncode == 0, result.stdout + result.stderr
    assert "proc_clk 99.10 MHz against 98.56, margin 0.5%" in result.stdout


@pytest.mark.parametrize("proc_line", ["", 'FREQUENCY NET "proc_clk" 112 MHz;\nFREQUENCY NET "proc_clk" 98.56 MHz;'])
def test_summary_needs_one_proc_clk_line(tmp_path, proc_line):
    result = summary(seeds(tmp_path, passing=(1, 2, 3, 4)), proc_line=proc_line)
    assert result.returncode != 0
    assert "proc_clk FREQUENCY lines, expected one" in result.stderr
