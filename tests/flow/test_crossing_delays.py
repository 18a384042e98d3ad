import json
import os
import re
import shutil

from conftest import ROOT, run

CHECK = os.path.join(ROOT, "flow/crossing_delays.py")


def check(groups, run_dir, *extra):
    return run(["python3", CHECK, str(groups), str(run_dir / "report.json"), str(run_dir / "pnr.log"), *extra])


def rows(report):
    lines = report.split("ROUTED DELAYS OF THE CROSSINGS\n", 1)[1].split("\n\n", 1)[0].splitlines()
    header = re.split(r"\s{2,}", lines[0].strip())
    return {(r["launch"], r["capture"], r["capture scope"]): r
            for r in (dict(zip(header, re.split(r"\s{2,}", line.strip()))) for line in lines[2:])}


def copy_run(source, tmp_path):
    target = tmp_path / "run"
    shutil.copytree(source, target)
    return target


def edit_report(run_dir, change):
    path = run_dir / "report.json"
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report))


def test_every_group_within_its_bound(routed):
    result = check(routed["groups"], routed["run"]())
    assert result.returncode == 0, result.stdout + result.stderr
    found = rows(result.stdout)
    assert len(found) == 10
    pointer = found[("clk_a", "clk_b", "fifo.u_wr_ptr_sync")]
    assert (pointer["mechanism"], pointer["bits"], pointer["bound ns"]) == ("cdc_fifo pointer", "3", "11.11")
    assert 0 < float(pointer["skew ns"]) <= float(pointer["worst ns"])
    word = found[("clk_a", "clk_b", "transfer")]
    assert (word["mechanism"], word["bits"], word["bound ns"]) == ("cdc_handshake word", "8", "22.22")
    reset = found[("pad:rst_n", "clk_b", "sync_reset_b")]
    assert (reset["mechanism"], reset["skew ns"], reset["verdict"]) == ("reset_sync", "-", "met")
    assert re.search(r"clk_a\s+clk_b\s+[\d.]+\s+4\s+crossing, cdc_fifo pointer fifo.u_wr_ptr_sync", result.stdout)
    assert "0 unexplained" in result.stdout


def test_bound_too_tight_fails(routed):
    # clk_b at 1,500 MHz leaves 0.67 ns, less than any routed path into it.
    result = check(routed["groups"], routed["run"](1500))
    assert result.returncode == 1, result.stdout + result.stderr
    found = rows(result.stdout)
    assert found[("clk_a", "clk_b", "fifo.u_wr_ptr_sync")]["verdict"] == "EXCEEDED"
    assert found[("clk_b", "clk_a", "fifo.u_rd_ptr_sync")]["verdict"] == "met"
    assert "EXCEEDED: clk_a -> clk_b transfer.sync_request" in result.stdout


def test_skew_is_latest_less_earliest_arrival(routed, tmp_path):
    run_dir = copy_run(routed["run"](), tmp_path)

    def spread(report):
        for net in report["detailed_net_timings"]:
            for sink in net["endpoints"]:
                if sink["cell"].startswith("word_TRELLIS_FF_Q") and sink["port"] == "M":
                    sink["delay"] = [0.1, 0.2] if sink["cell"] == "word_TRELLIS_FF_Q" else [21.0, 22.5]
    edit_report(run_dir, spread)
    result = check(routed["groups"], run_dir)
    assert result.returncode == 1
    word = rows(result.stdout)[("clk_a", "clk_b", "transfer")]
    assert (word["worst ns"], word["skew ns"], word["verdict"]) == ("22.50", "22.40", "EXCEEDED")


def test_group_missing_from_the_routed_report_fails(routed, tmp_path):
    run_dir = copy_run(routed["run"](), tmp_path)

    def drop(report):
        for net in report["detailed_net_timings"]:
            net["endpoints"] = [s for s in net["endpoints"] if "u_rd_ptr_sync.stage_meta" not in s["cell"]
                                or s["port"] != "M"]
    edit_report(run_dir, drop)
    result = check(routed["groups"], run_dir)
    assert result.returncode == 1
    assert rows(result.stdout)[("clk_b", "clk_a", "fifo.u_rd_ptr_sync")]["verdict"] == "MISSING"
    assert "MISSING: clk_b -> clk_a fifo.u_rd_ptr_sync" in result.stdout


def test_report_without_net_timings_fails(routed, tmp_path):
    run_dir = copy_run(routed["run"](), tmp_path)
    edit_report(run_dir, lambda report: report.pop("detailed_net_timings"))
    result = check(routed["groups"], run_dir)
    assert result.returncode == 2
    assert "--detailed-timing-report" in result.stderr


def test_unreadable_clock_event_fails(routed, tmp_path):
    run_dir = copy_run(routed["run"](), tmp_path)

    def garble(report):
        report["detailed_net_timings"][0]["event"] = "rising clk_a"
    edit_report(run_dir, garble)
    result = check(routed["groups"], run_dir)
    assert result.returncode == 2
    assert "cannot read clock event" in result.stderr


def test_multiplier_path_is_a_dsp_artefact(routed, tmp_path):
    listing = json.loads(routed["groups"].read_text())
    listing["multipliers"] = ["fifo.wr_bin_TRELLIS_FF_Q_1"]
    groups = tmp_path / "groups.json"
    groups.write_text(json.dumps(listing))
    result = check(groups, routed["run"]())
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"clk_a\s+clk_b\s+[\d.]+\s+\d+\s+DSP block timing artefact", result.stdout)


def test_unexplained_cross_domain_path_fails(routed, tmp_path):
    listing = json.loads(routed["groups"].read_text())
    listing["groups"] = [g for g in listing["groups"] if g["scope"] != "fifo.u_wr_ptr_sync"]
    groups = tmp_path / "groups.json"
    groups.write_text(json.dumps(listing))
    result = check(groups, routed["run"]())
    assert result.returncode == 1
    assert "UNEXPLAINED: cross-domain path clk_a -> clk_b" in result.stdout


def test_untimed_pll_lock_is_taken_from_the_sdf(routed):
    groups = routed["case"]("pll_lock")[1]
    run_dir = routed["run"](top="pll_lock")
    result = check(groups, run_dir, "--sdf", str(run_dir / "routed.sdf"))
    assert result.returncode == 0, result.stdout + result.stderr
    lock = rows(result.stdout)[("async:pll.LOCK", "clk_in", "sync_lock")]
    assert (lock["mechanism"], lock["bound ns"], lock["verdict"]) == ("cdc_sync", "40.00", "met")
    assert 0 < float(lock["worst ns"]) < 10
    assert "async:pll.LOCK -> clk_in sync_lock: 1 of 1 pins, routing from the source pin only" in result.stdout


def test_untimed_pll_lock_without_sdf_is_missing(routed):
    groups = routed["case"]("pll_lock")[1]
    result = check(groups, routed["run"](top="pll_lock"))
    assert result.returncode == 1
    assert "MISSING: async:pll.LOCK -> clk_in sync_lock" in result.stdout
