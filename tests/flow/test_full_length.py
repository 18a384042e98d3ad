import os

import pytest

from conftest import ROOT, run

PARSER = os.path.join(ROOT, "flow/full_length.py")

LINES = {
    "rate": "RATE symbols=1242 bins=1907712 first_us=310.5 last_us=1736.4 gbps=1.694",
    "r1_0": "PASS: R1 sector 0: T2 last sample to W ready, worst 199.2 us over 3 frames, 0 without W (limit 228.6 us)",
    "r1_1": "PASS: R1 sector 1: T2 last sample to W ready, worst 213.0 us over 3 frames, 0 without W (limit 228.6 us)",
    "r1_2": "PASS: R1 sector 2: T2 last sample to W ready, worst 213.1 us over 3 frames, 0 without W (limit 228.6 us)",
    "latency": "PASS: latency: last sample at the pins to last bin on the link, worst 174.6 us (sector 2 symbol 4) "
               "over 414 symbols, 0 not received (limit 457.1 us)",
    "r9": "PASS: R9: LINK_STATUS 00000000 (link drops, format drops), status 00",
    "r9_0": "PASS: R9 sector 0: SECTOR_STATUS c0000000, status 00",
    "r9_1": "PASS: R9 sector 1: SECTOR_STATUS c0000000, status 00",
    "r9_2": "PASS: R9 sector 2: SECTOR_STATUS c0000000, status 00",
    "total": "41 passed, 0 failed",
}


def parse(tmp_path, status=0, **changes):
    lines = dict(LINES, **changes)
    path = tmp_path / "sim.log"
    path.write_text("\n".join(v for v in lines.values() if v is not None) + "\n")
    return run(["python3", PARSER, str(path), "--bench-status", str(status)])


def test_full_length_passes(tmp_path):
    result = parse(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "output rate 1.694 Gb/s against 1.69 Gb/s of symbols (1.620 Gb/s over frames of 46 data" in result.stdout
    assert "worst latency 174.6 us against 457 us" in result.stdout
    assert "sector 2: estimate in use 213.1 us after T2 against 228.6 us, 3 frames" in result.stdout
    assert result.stdout.rstrip().endswith("FULL LENGTH: PASS")


@pytest.mark.parametrize("changes, message", [
    (dict(rate=None), "expected one RATE line, found 0"),
    (dict(rate="RATE symbols=1242 bins=? gbps=1.7"), "unparsed rate line"),
    (dict(rate=LINES["rate"].replace("gbps=1.694", "gbps=1.600")), "output rate 1.600 Gb/s outside"),
    (dict(rate=LINES["rate"].replace("gbps=1.694", "gbps=2.950")), "output rate 2.950 Gb/s outside"),
    (dict(r9="FAIL: R9: LINK_STATUS 00030000 (link drops, format drops), status 00"), "cells dropped (R9)"),
    (dict(r9_1="FAIL: R9 sector 1: SECTOR_STATUS c0000002, status 00"), "cells dropped (R9)"),
    (dict(r9_2=None), "one R9 line per sector"),
    (dict(latency=LINES["latency"].replace("worst 174.6", "worst 457.1")), "latency"),
    (dict(latency=LINES["latency"].replace("0 not received", "2 not received")), "latency"),
    (dict(latency=None), "expected one latency line, found 0"),
    (dict(r1_1=LINES["r1_1"].replace("worst 213.0", "worst 228.6")), "sector 1: estimate or frames"),
    (dict(r1_0=LINES["r1_0"].replace("over 3 frames", "over 1 frames")), "sector 0: estimate or frames"),
    (dict(r1_2="PASS: R1 sector 2: T2 last sample to W ready, worst n/a"), "unparsed R1 line"),
    (dict(total="40 passed, 1 failed"), "bench summary missing or with failed checks"),
    (dict(total=None), "bench summary missing"),
])
def test_full_length_miss_fails(tmp_path, changes, message):
    result = parse(tmp_path, **changes)
    assert result.returncode == 1
    assert message in result.stdout
    assert "FULL LENGTH: FAIL" in result.stdout


def test_bench_failure_fails(tmp_path):
    result = parse(tmp_path, status=1)
    assert result.returncode == 1
    assert "tb/top/run.sh exited 1" in result.stdout


def test_missing_log_fails(tmp_path):
    result = run(["python3", PARSER, str(tmp_path / "none.log"), "--bench-status", "0"])
    assert result.returncode == 1
    assert "cannot read" in result.stdout
