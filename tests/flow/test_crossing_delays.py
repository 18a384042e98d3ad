import json
import os
import re
import shutil
import sys

import pytest

from conftest import ROOT, run

CHECK = os.path.join(ROOT, "flow/crossing_delays.py")


def check(groups, run_dir, *extra):
    return run(["python3", CHECK, str(groups), str(run_dir / "report.json"), str(run_dir / "pnr.log"), *extra])


def rows(report):
    lines = report.split("ROUTED DELAYS OF THE CROSSINGS\n", 1)[1].split("\n\n", 1)[0].splitlines()
    header = re.split(r"\s{2,}", lines[0].strip())
    return {(r["launch"], r["capture"], r["capture scope"]): r
            for r in (dict(zip(header, re.split(r"\s{2,}", line.strip()))) for line in lines[2:])}


VERDICT = re.compile(r"^[A-Z][A-Z ]*[A-Z]: .*$", re.M)


def verdicts(report, launch, capture):
    return [line for line in VERDICT.findall(report) if "%s -> %s" % (launch, capture) in line]


def path_row(report, launch, capture):
    section = report.split("CROSS-DOMAIN PATHS REPORTED BY NEXTPNR\n", 1)[1].split("\n\n", 1)[0]
    [line] = re.findall(r"^%s\s+%s\s.*$" % (launch, capture), section, re.M)
    return line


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


# CROSSING THROUGH A LUT OF BOTH DOMAINS
# nextpnr gives a LUT's output net one launch clock. The OR in front of
# sync_b takes a flip-flop of each clock, and the report carries clk_b only,
# so the crossing's own arrival is not in it.
@pytest.fixture
def or_reset(routed):
    return routed["case"]("or_reset")[1], routed["run"](top="or_reset")


def test_crossing_through_a_lut_hidden_from_the_report_is_missing(or_reset):
    groups, run_dir = or_reset
    result = check(groups, run_dir)
    assert result.returncode == 1
    assert "MISSING: clk_a -> clk_b sync_b" in result.stdout


def test_crossing_through_a_lut_is_taken_from_the_sdf(or_reset):
    groups, run_dir = or_reset
    result = check(groups, run_dir, "--sdf", str(run_dir / "routed.sdf"))
    assert result.returncode == 0, result.stdout + result.stderr
    row = rows(result.stdout)[("clk_a", "clk_b", "sync_b")]
    assert (row["mechanism"], row["verdict"]) == ("reset_sync", "met")
    assert 0.5 < float(row["worst ns"]) < 5
    assert "clk_a -> clk_b sync_b: 2 of 2 pins, clock to output, cells and routing from the launch flip-flop" \
        in result.stdout


def test_crossing_through_a_lut_needs_the_launch_clock_arc(or_reset, tmp_path):
    # Without the launch flip-flop's clock-to-output arc the path is not
    # followed, and the group stays missing.
    groups, run_dir = or_reset
    sdf = tmp_path / "routed.sdf"
    text = (run_dir / "routed.sdf").read_text()
    start = text.index("(INSTANCE hold_a_TRELLIS_FF_Q)")
    end = text.index("(CELL", start)
    sdf.write_text(text[:start] + text[start:end].replace("(IOPATH CLK Q", "(IOPATH CLK X") + text[end:])
    result = check(groups, run_dir, "--sdf", str(sdf))
    assert result.returncode == 1
    assert "MISSING: clk_a -> clk_b sync_b" in result.stdout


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


def test_multiplier_name_alone_excuses_nothing(routed, tmp_path):
    # The worst clk_a -> clk_b path runs through this register, which is no
    # multiplier and shares no DSP block, so the listed crossing still explains it.
    listing = json.loads(routed["groups"].read_text())
    listing["multipliers"] = ["fifo.wr_bin_TRELLIS_FF_Q_1"]
    groups = tmp_path / "groups.json"
    groups.write_text(json.dumps(listing))
    result = check(groups, routed["run"]())
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"clk_a\s+clk_b\s+[\d.]+\s+4\s+crossing, cdc_fifo pointer fifo.u_wr_ptr_sync", result.stdout)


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


# GRAY POINTERS
def set_arrivals(groups, run_dir, scope, delays):
    """Gives the capture pins of one group, in cell name order, these arrivals."""
    [group] = [g for g in json.loads(groups.read_text())["groups"] if g["scope"] == scope]
    arrival = dict(zip(sorted(pin["cell"] for pin in group["capture"] if not pin["inside"]), delays))
    assert len(arrival) == len(delays)
    found = set()

    def change(report):
        for net in report["detailed_net_timings"]:
            for sink in net["endpoints"]:
                if sink["cell"] in arrival and sink["port"] in ("DI", "M"):
                    sink["delay"] = [arrival[sink["cell"]]] * 2
                    found.add(sink["cell"])
    edit_report(run_dir, change)
    assert found == set(arrival)


@pytest.fixture
def uneven(routed, tmp_path):
    # clk_a writes at 134.4 MHz (7.44 ns), clk_b reads at 89.6 MHz (11.16 ns).
    return copy_run(routed["run"](89.6, clk_a_mhz=134.4), tmp_path)


def test_pointer_skew_over_the_faster_source_period_fails(routed, uneven):
    set_arrivals(routed["groups"], uneven, "fifo.u_wr_ptr_sync", [0.5, 5.0, 9.5])
    result = check(routed["groups"], uneven)
    assert result.returncode == 1, result.stdout + result.stderr
    pointer = rows(result.stdout)[("clk_a", "clk_b", "fifo.u_wr_ptr_sync")]
    assert (pointer["worst ns"], pointer["skew ns"]) == ("9.50", "9.00")
    assert pointer["verdict"] != "met"
    assert any("fifo.u_wr_ptr_sync" in line for line in verdicts(result.stdout, "clk_a", "clk_b"))
    skew_bound = [value for name, value in pointer.items() if "skew" in name and "bound" in name]
    assert skew_bound in ([], ["7.44"])


def test_pointer_skew_within_the_faster_source_period_passes(routed, uneven):
    set_arrivals(routed["groups"], uneven, "fifo.u_wr_ptr_sync", [0.5, 4.0, 7.5])
    result = check(routed["groups"], uneven)
    assert result.returncode == 0, result.stdout + result.stderr
    pointer = rows(result.stdout)[("clk_a", "clk_b", "fifo.u_wr_ptr_sync")]
    assert (pointer["skew ns"], pointer["verdict"]) == ("7.00", "met")


def test_pointer_arrival_bound_stays_one_destination_period(routed, uneven):
    set_arrivals(routed["groups"], uneven, "fifo.u_wr_ptr_sync", [10.0, 10.2, 10.4])
    result = check(routed["groups"], uneven)
    assert result.returncode == 0, result.stdout + result.stderr
    pointer = rows(result.stdout)[("clk_a", "clk_b", "fifo.u_wr_ptr_sync")]
    assert (pointer["worst ns"], pointer["verdict"]) == ("10.40", "met")


@pytest.mark.parametrize("delays, passed", [([0.2, 3.0, 7.2], True), ([0.1, 3.0, 7.7], False)])
def test_pointer_into_the_faster_destination(routed, uneven, delays, passed):
    set_arrivals(routed["groups"], uneven, "fifo.u_rd_ptr_sync", delays)
    result = check(routed["groups"], uneven)
    assert result.returncode == (0 if passed else 1), result.stdout + result.stderr
    pointer = rows(result.stdout)[("clk_b", "clk_a", "fifo.u_rd_ptr_sync")]
    assert (pointer["verdict"] == "met") == passed


def test_pointer_without_a_source_period_fails(routed, uneven):
    def forget(report):
        report["fmax"] = {name: entry for name, entry in report["fmax"].items() if "clk_a" not in name}
    edit_report(uneven, forget)
    result = check(routed["groups"], uneven)
    assert result.returncode == 1 or (result.returncode == 2 and "clk_a" in result.stderr), \
        result.stdout + result.stderr
    if "ROUTED DELAYS OF THE CROSSINGS" in result.stdout:
        assert rows(result.stdout)[("clk_a", "clk_b", "fifo.u_wr_ptr_sync")]["verdict"] != "met"


# MULTIPLIERS
def test_mixed_block_paths_within_the_faster_period_pass(routed):
    groups = routed["case"]("mixed")[1]
    result = check(groups, routed["run"](top="mixed"))
    assert result.returncode == 0, result.stdout + result.stderr
    for launch, capture in (("clk_a", "clk_b"), ("clk_b", "clk_a")):
        assert "product_b.mult" in path_row(result.stdout, launch, capture)
        assert "UNEXPLAINED" not in path_row(result.stdout, launch, capture)
        assert verdicts(result.stdout, launch, capture) == []


@pytest.mark.parametrize("clk_a_mhz, clk_b_mhz", [(1500, 90), (100, 1500)])
def test_mixed_block_path_over_the_faster_period_fails(routed, clk_a_mhz, clk_b_mhz):
    # Either clock at 1,500 MHz leaves 0.67 ns, less than either routed path
    # through the block (about 1.8 and 2.6 ns), while the other clock leaves
    # 10 or 11 ns.
    groups = routed["case"]("mixed")[1]
    result = check(groups, routed["run"](clk_b_mhz, top="mixed", clk_a_mhz=clk_a_mhz))
    assert result.returncode == 1, result.stdout + result.stderr
    assert verdicts(result.stdout, "clk_a", "clk_b")
    assert verdicts(result.stdout, "clk_b", "clk_a")


def test_mixed_block_hold_is_checked_or_said_unchecked(routed, tmp_path):
    # nextpnr leaves hold of unrelated clocks out, but the report gives the
    # earliest arrival. Arrivals before the launching edge fail any hold check.
    run_dir = copy_run(routed["run"](top="mixed"), tmp_path)

    def early(report):
        for net in report["detailed_net_timings"]:
            for sink in net["endpoints"]:
                if {net["event"], sink["event"]} == {"posedge $glbnet$clk_a$TRELLIS_IO_IN",
                                                      "posedge $glbnet$clk_b$TRELLIS_IO_IN"}:
                    sink["delay"][0] = -0.5
    edit_report(run_dir, early)
    result = check(routed["case"]("mixed")[1], run_dir)
    unchecked = re.search(r"^.*hold.*not checked.*$|^.*not checked.*hold.*$", result.stdout, re.M | re.I)
    failed = result.returncode == 1 and any(re.search("hold", line, re.I)
                                            for pair in (("clk_a", "clk_b"), ("clk_b", "clk_a"))
                                            for line in verdicts(result.stdout, *pair))
    assert unchecked or failed, result.stdout + result.stderr


def test_lone_multiplier_crossing_is_a_listed_crossing(routed):
    groups = routed["case"]("lone")[1]
    result = check(groups, routed["run"](top="lone"))
    assert result.returncode == 0, result.stdout + result.stderr
    row = path_row(result.stdout, "clk_a", "clk_b")
    assert "crossing, cdc_sync sync_product" in row and "product_a.mult" in row


def test_lone_multiplier_path_off_the_list_is_unexplained(routed, tmp_path):
    listing = json.loads(routed["case"]("lone")[1].read_text())
    listing["groups"] = [g for g in listing["groups"] if g["scope"] != "sync_product"]
    groups = tmp_path / "groups.json"
    groups.write_text(json.dumps(listing))
    result = check(groups, routed["run"](top="lone"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "UNEXPLAINED: cross-domain path clk_a -> clk_b" in result.stdout


# PLACED SITES
def flow_module(name):
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    return __import__(name)


def move_multiplier(run_dir, name, site):
    path = run_dir / "routed.json"
    netlist = json.loads(path.read_text())
    attributes = netlist["modules"]["top"]["cells"][name]["attributes"]
    if site is None:
        del attributes["NEXTPNR_BEL"]
    else:
        attributes["NEXTPNR_BEL"] = site
    path.write_text(json.dumps(netlist))


@pytest.mark.parametrize("site, shared", [("X8/Y13/MULT18_4", True), ("X9/Y13/MULT18_5", True),
                                          ("X13/Y13/MULT18_0", False), ("X5/Y37/MULT18_1", False)])
def test_block_is_taken_from_the_placed_site(routed, tmp_path, site, shared):
    # The log and report stay those of X5/Y13, so only the block changes.
    run_dir = copy_run(routed["run"](top="mixed"), tmp_path)
    move_multiplier(run_dir, "product_b.mult", site)
    result = check(routed["case"]("mixed")[1], run_dir)
    assert result.returncode == (0 if shared else 1), result.stdout + result.stderr
    for launch, capture in (("clk_a", "clk_b"), ("clk_b", "clk_a")):
        assert ("UNEXPLAINED" in path_row(result.stdout, launch, capture)) != shared
    if shared:
        assert re.search(r"^X4/Y13\s+%s\s+clk_b\s+product_b.mult$" % site, result.stdout, re.M)


def test_multiplier_without_a_placed_site_fails(routed, tmp_path):
    run_dir = copy_run(routed["run"](top="mixed"), tmp_path)
    move_multiplier(run_dir, "product_a.mult", None)
    result = check(routed["case"]("mixed")[1], run_dir)
    assert result.returncode == 2
    assert "product_a.mult has no placed site" in result.stderr


def test_missing_routed_netlist_fails(routed, tmp_path):
    run_dir = copy_run(routed["run"](top="mixed"), tmp_path)
    (run_dir / "routed.json").unlink()
    result = check(routed["case"]("mixed")[1], run_dir)
    assert result.returncode == 2
    assert "routed netlist" in result.stderr


def test_listed_multiplier_missing_from_the_routed_netlist_fails(routed, tmp_path):
    listing = json.loads(routed["case"]("mixed")[1].read_text())
    listing["multiplier_clocks"]["product_c.mult"] = ["clk_c"]
    groups = tmp_path / "groups.json"
    groups.write_text(json.dumps(listing))
    result = check(groups, routed["run"](top="mixed"))
    assert result.returncode == 2
    assert "product_c.mult" in result.stderr


@pytest.mark.parametrize("site, passed", [("X69/Y34/MULT18_0", True), ("X70/Y34/MULT18_1", False)])
def test_multiplier_off_the_anchor_plan_fails(routed, tmp_path, site, passed):
    # A lone multiplier of g_front[0].mixer1 takes the first site of its strip.
    run_dir = copy_run(routed["run"](top="mixed"), tmp_path)
    path = run_dir / "routed.json"
    netlist = json.loads(path.read_text())
    cells = netlist["modules"]["top"]["cells"]
    cells["g_front[0].mixer1.mult"] = dict(cells["product_a.mult"], attributes={"NEXTPNR_BEL": site})
    path.write_text(json.dumps(netlist))
    listing = json.loads(routed["case"]("mixed")[1].read_text())
    listing["multiplier_clocks"]["g_front[0].mixer1.mult"] = ["clk_c"]
    groups = tmp_path / "groups.json"
    groups.write_text(json.dumps(listing))
    result = check(groups, run_dir, "--anchor-plan")
    assert result.returncode == (0 if passed else 1), result.stdout + result.stderr
    assert ("OFF PLAN: multiplier g_front[0].mixer1.mult placed at %s, planned at X69/Y34/MULT18_0" % site
            in result.stdout) != passed


def test_anchor_plan_without_planned_multipliers_fails(routed):
    result = check(routed["case"]("mixed")[1], routed["run"](top="mixed"), "--anchor-plan")
    assert result.returncode == 2
    assert "anchor plan" in result.stderr


def test_blocks_of_the_anchor_plan():
    anchor = flow_module("anchor")
    delays = flow_module("crossing_delays")
    slots = sorted(set(slot for (kind, _), members in anchor.plan().items() if kind == "MULT" for slot in members))
    blocks = {slot: delays.block_of(anchor.mult_site(*slot)) for slot in slots}
    for first in slots:
        for second in slots:
            same = (first[0], first[1] // 4) == (second[0], second[1] // 4)
            assert (blocks[first] == blocks[second]) == same, (first, second)


def test_multiplier_off_the_anchor_plan_is_found():
    anchor = flow_module("anchor")
    delays = flow_module("crossing_delays")
    placed = {"%s.mult_%03d" % (unit, index): anchor.mult_site(*slot)
              for (kind, unit), members in anchor.plan().items() if kind == "MULT"
              for index, slot in enumerate(members)}
    placed["bare_mult"] = "X118/Y10/MULT18_4"
    assert delays.off_plan(placed) == ([], len(placed) - 1)
    placed["g_front[1].mixer1.mult_000"], placed["g_front[1].mixer1.mult_001"] = \
        placed["g_front[1].mixer1.mult_001"], placed["g_front[1].mixer1.mult_000"]
    placed["g_front[2].mixer1.mult_003"] = "X119/Y10/MULT18_5"
    strays, checked = delays.off_plan(placed)
    assert checked == len(placed) - 1
    assert sorted(name for name, _, _ in strays) == ["g_front[1].mixer1.mult_000", "g_front[1].mixer1.mult_001",
                                                     "g_front[2].mixer1.mult_003"]
    assert ("g_front[2].mixer1.mult_003", "X119/Y10/MULT18_5", "none") in strays
