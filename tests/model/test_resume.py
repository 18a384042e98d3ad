import json
import os
import subprocess
import sys

import numpy as np
import pytest

from model import air, chain, ddc, estimator, stimulus, timing, tx

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests/cases/restart_short.json")
SCRIPT = os.path.join(ROOT, "tb/top/resume.py")
sys.path.insert(0, os.path.join(ROOT, "tb/top"))

import resume  # noqa: E402

SECTOR = 1
PAIR_PS = 1e12 / air.BASEBAND_RATE
CUT = 8 * air.NSYM + 1000           # inside the second frame's T1
LATENCY_PS = 60_000_000
OUTAGE_PS = 1_500_000_000
RELEASE_PS = 20_000_000             # clock_start to the timing unit's reset release


@pytest.fixture(scope="module")
def stream():
    case = stimulus.load_case(CASE)
    settings = case["sectors"][SECTOR]
    converter = stimulus.uplinks(case)[SECTOR].converter
    baseband = np.stack([ddc.ddc(converter[:, a]) for a in range(2)], axis=-1)
    return case, settings, converter, baseband


@pytest.fixture(scope="module")
def scenario(stream):
    case, settings, _, baseband = stream
    segments = [baseband[:CUT], baseband[CUT:]]
    stop = int(CUT * PAIR_PS)
    resets = [0, stop + OUTAGE_PS + RELEASE_PS]
    symbols = []
    for start, pairs in zip(resets, segments):
        receiver = chain.SectorChain(SECTOR, settings["n"], settings["modulation"], fixed=True)
        receiver.run_baseband(pairs)
        symbols.append([(int(header) & 0xFFFFFFFF, resume.link.symbol_words(values),
                         start + int((end + 1) * PAIR_PS) + LATENCY_PS)
                        for (header, values), end in zip(receiver.codes, receiver.ends)])
    assert [len(s) for s in symbols] == [2, 2]

    # The reset cuts the second symbol of the first segment after 20 of its
    # 28 cells, and the decoder closes it just after the release.
    first = [list(s) for s in symbols[0]]
    first[1][1] = first[1][1][:20 * 48] + [None] * (8 * 48)
    first[1][2] = resets[1] + 4_000_000
    got = first + [list(s) for s in symbols[1]]
    events = [(stop + 1_000_000, "clock_stop", SECTOR, ""),
              (stop + OUTAGE_PS, "clock_start", SECTOR, "")]
    return {"case": case, "segments": segments, "resets": resets, "got": got, "events": events}


def write(folder, scenario, got=None, events=None):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "case.json").write_text(json.dumps(scenario["case"]) + "\n")
    lines = []
    for start, pairs in zip(scenario["resets"], scenario["segments"]):
        lines.append(f"reset {start}")
        parts = [np.rint(p).astype(np.int64) & 0xFFF for p in
                 (pairs[:, 0].real, pairs[:, 0].imag, pairs[:, 1].real, pairs[:, 1].imag)]
        values = (parts[0] << 36) | (parts[1] << 24) | (parts[2] << 12) | parts[3]
        lines.extend(f"{int(v):012x}" for v in values)
    (folder / f"taken{SECTOR}.txt").write_text("\n".join(lines) + "\n")

    rows = []
    for header, words, done in scenario["got"] if got is None else got:
        present = [w for w in words if w is not None]
        text = " ".join("-" if w is None else f"{w:012x}" for w in words)
        rows.append(f"{done} {header:08x} {len(present)} {text}\n")
    (folder / f"got{SECTOR}.txt").write_text("".join(rows))

    rows = [f"EVENT {ps} {name} {sector} {detail}".rstrip() + "\n"
            for ps, name, sector, detail in (scenario["events"] if events is None else events)]
    (folder / "events.txt").write_text("".join(rows))
    return folder


def check(folder, capsys):
    code = resume.main([str(folder), "--sector", str(SECTOR)])
    lines = capsys.readouterr().out.splitlines()
    return code, lines


# BASEBAND ENTRY
def test_baseband_entry_matches_run(stream):
    _, settings, converter, baseband = stream
    assert np.all(baseband.real == np.rint(baseband.real)) and np.all(baseband.imag == np.rint(baseband.imag))
    assert min(baseband.real.min(), baseband.imag.min()) >= -2048
    assert max(baseband.real.max(), baseband.imag.max()) <= 2047

    full = chain.SectorChain(SECTOR, settings["n"], settings["modulation"], fixed=True)
    full.run(converter)
    entry = chain.SectorChain(SECTOR, settings["n"], settings["modulation"], fixed=True)
    entry.run_baseband(baseband)
    assert not full.standins and not entry.standins
    assert len(full.codes) == 6 and len(entry.codes) == len(full.codes)
    for (h0, v0), (h1, v1) in zip(full.codes, entry.codes):
        assert int(h0) == int(h1)
        assert np.array_equal(v0, v1)
    assert entry.ends == full.ends


def test_one_lsb_changes_the_symbols(stream):
    _, settings, converter, baseband = stream
    full = chain.SectorChain(SECTOR, settings["n"], settings["modulation"], fixed=True)
    full.run(converter)
    pairs = baseband.copy()
    pairs[30000, 0] += 1
    entry = chain.SectorChain(SECTOR, settings["n"], settings["modulation"], fixed=True)
    entry.run_baseband(pairs)
    assert len(entry.codes) == len(full.codes)
    assert not all(np.array_equal(v0, v1) for (_, v0), (_, v1) in zip(full.codes, entry.codes))


@pytest.mark.parametrize("bad", [0.5, 2048.0, -2049.0])
def test_baseband_entry_rejects_other_scales(stream, bad):
    _, settings, _, baseband = stream
    pairs = baseband[:air.NSYM].copy()
    pairs[7, 1] = bad
    receiver = chain.SectorChain(SECTOR, settings["n"], settings["modulation"], fixed=True)
    with pytest.raises(ValueError):
        receiver.run_baseband(pairs)


# PASSING CASES
def test_restart_passes(scenario, tmp_path, capsys):
    code, lines = check(write(tmp_path, scenario), capsys)
    assert code == 0, lines
    assert lines[-1] == "3 passed, 0 failed"
    assert "2 of 2 expected symbols bit-exact, 0 incomplete" in lines[1]
    assert "1 of 2 expected symbols bit-exact, 1 incomplete, 0 lost" in lines[0]
    assert "after clock_start, bound 2 frames" in lines[2]


def test_proc_reset_is_the_reference(scenario, tmp_path, capsys):
    release = scenario["resets"][1]
    events = [(release - 30_000_000, "domain_reset", "-", "1"), (release - 10_000_000, "reset_end", "-", "proc")]
    code, lines = check(write(tmp_path, scenario, events=events), capsys)
    assert code == 0, lines
    assert "after reset_end proc" in lines[2]


def test_cli_exit_code(scenario, tmp_path):
    folder = write(tmp_path, scenario)
    good = subprocess.run([sys.executable, SCRIPT, str(folder), "--sector", str(SECTOR)],
                          capture_output=True, text=True)
    assert good.returncode == 0, good.stdout + good.stderr
    (folder / f"got{SECTOR}.txt").unlink()
    bad = subprocess.run([sys.executable, SCRIPT, str(folder), "--sector", str(SECTOR)],
                         capture_output=True, text=True)
    assert bad.returncode != 0
    assert bad.stdout.splitlines()[-1] == "0 passed, 1 failed"


# FAILING CASES
def edited(scenario, index, words=None, done=None):
    got = [list(s) for s in scenario["got"]]
    if words is not None:
        got[index][1] = words
    if done is not None:
        got[index][2] = done
    return got


def test_flipped_bit_fails(scenario, tmp_path, capsys):
    words = list(scenario["got"][2][1])
    words[100] ^= 1 << 17
    code, lines = check(write(tmp_path, scenario, got=edited(scenario, 2, words=words)), capsys)
    assert code != 0
    assert any(line.startswith("FAIL:") and "1 words differ, first word 100" in line for line in lines)


def test_missing_symbol_fails(scenario, tmp_path, capsys):
    code, lines = check(write(tmp_path, scenario, got=scenario["got"][:3]), capsys)
    assert code != 0
    assert any(line.startswith("FAIL:") and "segment 1" in line and "not received" in line for line in lines)


def test_extra_symbol_fails(scenario, tmp_path, capsys):
    header, words, done = scenario["got"][3]
    got = scenario["got"] + [(header, words, done + 200_000_000)]
    code, lines = check(write(tmp_path, scenario, got=got), capsys)
    assert code != 0
    assert any(line.startswith("FAIL:") and "is extra" in line for line in lines)


def test_early_loss_fails(scenario, tmp_path, capsys):
    # Zero pairs after the cut push both symbols of the first segment more
    # than the latency limit before its end, so neither may be lost.
    segments = [np.concatenate([scenario["segments"][0], np.zeros((4 * air.NSYM, 2), complex)]),
                scenario["segments"][1]]
    longer = {**scenario, "segments": segments}
    code, lines = check(write(tmp_path, longer, got=scenario["got"][2:]), capsys)
    assert code != 0
    assert "0 of 2 expected symbols bit-exact, 0 incomplete, 2 lost" in lines[0]
    assert lines[0].startswith("FAIL:") and "ends more than 10240 pairs before the reset" in lines[0]


def test_incomplete_outside_drain_fails(scenario, tmp_path, capsys):
    late = scenario["resets"][1] + int(resume.DRAIN_US * 1e6) + 1_000_000
    code, lines = check(write(tmp_path, scenario, got=edited(scenario, 1, done=late)), capsys)
    assert code != 0
    assert any(line.startswith("FAIL:") and "segment 1" in line and "after the drain window" in line for line in lines)


def test_incomplete_in_last_segment_fails(scenario, tmp_path, capsys):
    words = list(scenario["got"][3][1])
    words[-48:] = [None] * 48
    code, lines = check(write(tmp_path, scenario, got=edited(scenario, 3, words=words)), capsys)
    assert code != 0
    assert any(line.startswith("FAIL:") and "segment 1" in line and "1296 of 1344" in line for line in lines)


def test_clock_return_is_the_reference(scenario, tmp_path, capsys):
    # The sequencer's reset_end comes about 100 us after the clock returns;
    # the bound runs from the return.
    release = scenario["resets"][1]
    events = scenario["events"] + [(release - 1_000_000, "reset_end", SECTOR, "converter")]
    code, lines = check(write(tmp_path, scenario, events=events), capsys)
    assert code == 0, lines
    assert "after clock_start, bound 2 frames" in lines[2]


def test_lane_slip_needs_no_resume(scenario, tmp_path, capsys):
    release = scenario["resets"][1]
    events = [(release - 1_000_000, "lane_slip", SECTOR, "2")]
    code, lines = check(write(tmp_path, scenario, events=events), capsys)
    assert code == 0, lines
    assert "is not detected by the capture" in lines[2]


def test_slow_resume_fails(scenario, tmp_path, capsys):
    frame_ps = (scenario["case"]["sectors"][SECTOR]["n"] + 2) * air.NSYM * PAIR_PS
    events = [(ps - (int(frame_ps) if name == "clock_start" else 0), name, sector, detail)
              for ps, name, sector, detail in scenario["events"]]
    code, lines = check(write(tmp_path, scenario, events=events), capsys)
    assert code != 0
    assert any(line.startswith("FAIL: sector 1 resumed") for line in lines)


def test_clock_that_never_returns_fails(scenario, tmp_path, capsys):
    code, lines = check(write(tmp_path, scenario, events=scenario["events"][:1]), capsys)
    assert code != 0
    assert any(line.startswith("FAIL:") and "never followed by clock_start" in line for line in lines)


@pytest.mark.parametrize("name", ["case.json", "taken1.txt", "got1.txt", "events.txt"])
def test_missing_file_fails(scenario, tmp_path, capsys, name):
    folder = write(tmp_path, scenario)
    (folder / name).unlink()
    code, lines = check(folder, capsys)
    assert code != 0
    assert lines[-1].endswith(" 1 failed") and lines[0].startswith("FAIL:")


@pytest.mark.parametrize("name, line, text", [
    ("taken1.txt", 5, "0123456789xz"),
    ("taken1.txt", 0, "reset"),
    ("got1.txt", 1, "12 0000 1"),
    ("events.txt", 0, "EVENT 100 clock_pause 1"),
    ("case.json", 0, "{"),
])
def test_unparsable_file_fails(scenario, tmp_path, capsys, name, line, text):
    folder = write(tmp_path, scenario)
    rows = (folder / name).read_text().splitlines()
    rows[line] = text
    (folder / name).write_text("\n".join(rows) + "\n")
    code, lines = check(folder, capsys)
    assert code != 0
    assert lines[-1].endswith(" 1 failed") and lines[0].startswith("FAIL:")


# RELOCK ON A PATH MOVE
# The only path moves 200 samples later at a frame boundary. The windows then
# start 184 samples inside the new prefix, so every frame stays usable, but
# the timing unit sees its peak 200 samples late, drops lock after four
# periods and reacquires on the new path. Symbols are counted on, so after the
# gap the old frame no longer matches the symbol counts.
STATIC_GAINS = np.array([[0.9, 0.2], [0.25, 0.85]])
MOVE = 200
LEAD_IN = (timing.BACKOFF, timing.BACKOFF + MOVE)


@pytest.fixture
def recorded(monkeypatch):
    """The chain's timing and estimator models, with every estimator event kept."""
    units = {}

    class Timing(timing.TimingModel):
        def __init__(self, *args, **kwargs):
            super().__init__(*args, **kwargs)
            units["timing"] = self

    class Estimator(estimator.EstimatorModel):
        def __init__(self, *args, **kwargs):
            super().__init__(*args, **kwargs)
            self.log = []
            units["estimator"] = self

        def push(self, *args):
            events = super().push(*args)
            self.log.extend(event for event in events if event[0] != "h")
            return events

    monkeypatch.setattr(timing, "TimingModel", Timing)
    monkeypatch.setattr(estimator, "EstimatorModel", Estimator)
    return units


def moved_path(modulation, frames_before, frames_after, delay, seed):
    """Decimator output (n, 2) and the useful start of each symbol on air."""
    sent = tx.transmit(modulation, 1, frames_before + frames_after, seed, lead_symbols=2)
    rng = np.random.default_rng(seed + 1)
    h = STATIC_GAINS * np.exp(2j * np.pi * rng.random((2, 2)))
    y = sent.samples @ h.T
    y = np.concatenate([np.zeros((delay, 2)), y * 400.0 / np.sqrt(np.mean(np.abs(y) ** 2) / 2)])

    boundary = delay + sent.frame_starts[frames_before]
    rx = np.concatenate([y[:boundary], y[boundary - MOVE:]])
    rx = np.clip(np.round(rx.real), -2048, 2047) + 1j * np.clip(np.round(rx.imag), -2048, 2047)
    useful = delay + np.arange(sent.symbol_count) * air.NSYM + air.NCP
    useful[sent.frame_starts[frames_before] // air.NSYM:] += MOVE
    return rx, sent, useful


# A few 256-QAM decisions go wrong in the frame that is received 184 samples
# inside the prefix, so that modulation is allowed 0.5% of its points. A
# symbol taken from the wrong frame gets most of them wrong.
@pytest.mark.parametrize("modulation, allowed", [("qpsk", 0), ("qam256", 13)])
def test_no_data_from_a_frame_found_before_relock(recorded, modulation, allowed):
    rx, sent, useful = moved_path(modulation, 3, 6, 300, seed=61)
    receiver = chain.SectorChain(0, 1, modulation, fixed=True)
    out = receiver.run_baseband(rx)
    unit, frames = recorded["timing"], recorded["estimator"]

    locks = [e[0] for e in unit.events if e[1] == "lock"]
    unlocks = [e for e in unit.events if e[1] == "unlock"]
    assert len(locks) == 2 and len(unlocks) == 1 and unlocks[0][2] == "error", unit.events
    relock = locks[1]

    # air symbol of every window, at either lead-in
    symbol_of = {}
    for seq, start in unit.starts.items():
        match = [k for k, u in enumerate(useful) if any(abs(u - start - lead) <= 4 for lead in LEAD_IN)]
        assert len(match) == 1, (seq, start, match)
        symbol_of[seq] = match[0]
    kinds = sent.kinds

    # every symbol classified as data is one, under the frame of its own pair
    found = [e[1] for e in frames.log if e[0] == "sync"]
    assert any(abs(useful[symbol_of[seq]] - unit.starts[seq] - LEAD_IN[1]) <= 4 for seq in found)
    data = {}
    pair = None
    for event in frames.log:
        if event[0] == "sync":
            pair = event[1]
        if event[0] != "cls" or not event[2]:
            continue
        seq, header = event[1], event[3]
        assert pair is not None, seq
        k = symbol_of[seq]
        index = (header >> 22) & 63
        assert kinds[k] == "data", "symbol %d (%s on air, window %d samples after the relock) classified " \
            "as data, header %08x, pair found at symbol %d" % (seq, kinds[k], unit.starts[seq] - relock, header, pair)
        assert symbol_of[pair] == k - index and kinds[k - index] == "T1", (seq, k, index, pair)
        assert unit.starts[pair] > relock or unit.starts[seq] < relock, (seq, pair)
        data[seq] = k

    # the first complete pair after the relock is found, and its data symbol follows
    after = sorted(seq for seq in unit.starts if unit.starts[seq] > relock)
    pairs = [seq for seq in after if kinds[symbol_of[seq]] == "T1"
             and (seq + 1) in symbol_of and symbol_of[seq + 1] == symbol_of[seq] + 1]
    assert pairs and pairs[0] in found and (pairs[0] + 2) in data, (pairs, found)
    assert not [seq for seq in data if unit.starts[seq] > relock and seq < pairs[0]]

    # decisions of every output symbol
    assert len(out) == len(data) == len(receiver.ends)
    seq_of_end = {unit.starts[seq] + air.NFFT - 1: seq for seq in data}
    data_index = np.cumsum([kind == "data" for kind in kinds]) - 1
    code = tx.modulation_code(modulation)
    for (header, values), end in zip(out, receiver.ends):
        k = data[seq_of_end[end]]
        decided = chain.slice_points(values, code)
        errors = int(np.sum(~np.isclose(decided, sent.points[data_index[k]], atol=1e-6)))
        assert errors <= allowed, (seq_of_end[end], k, header, errors)
