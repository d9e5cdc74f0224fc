import os
import random
import re
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import cases
import decode
import fec
import frame
import gf
import params
import window
from params import P, local_module

component_code = local_module("code")
PER_TILE = P["COMPONENTS_PER_TILE"]
ROOT = Path(__file__).resolve().parent.parent


def syndrome_of(locators):
    s1 = 0
    s3 = 0
    for value in locators:
        s1 ^= value
        s3 ^= gf.CUBE[value]
    return s1, s3, len(locators) & 1


def test_params_come_from_package(tmp_path):
    source = (ROOT / "rtl" / "fec_pkg.sv").read_text()
    for name in ("CHIEN_P", "DECODE_LATENCY", "ISSUE_INTERVAL", "QUEUE_DEPTH", "FLIP_LIST_SIZE",
                 "WINDOW", "MAX_PASSES"):
        assert f"localparam int {name}" in source
        assert name in P
    assert P["CHIEN_CYCLES"] == -(-255 // P["CHIEN_P"])
    assert P["ISSUE_INTERVAL"] == max(P["CHIEN_CYCLES"], 4)
    assert P["DECODE_LATENCY"] == P["DECODE_FIXED_DEPTH"] + P["CHIEN_CYCLES"]

    package = tmp_path / "pkg.sv"
    package.write_text(
        "package p;\n"
        "  localparam int A = 'h1F; // hex\n"
        "  localparam int B = (A + 3) / 4 * 2 - 1;\n"
        "  localparam int C = (B > A) ? B : A;\n"
        "  localparam int D = (B > 4) ? B - 4 : 4 - B;\n"
        "endpackage\n")
    assert params.read(package) == {"A": 31, "B": 15, "C": 31, "D": 11}


def test_field_and_code():
    assert gf.mul(gf.alpha(200), gf.alpha(100)) == gf.alpha(300)
    assert all(gf.mul(x, gf.inverse(x)) == 1 for x in range(1, 256))
    assert component_code.G.shape == (239, 256)
    assert component_code.K == 28441
    assert (component_code.M1, component_code.M3, component_code.GENERATOR_POLY) == (0x11D, 0x177, 0x16F63)


def test_encoder_frames_are_clean():
    rng = np.random.default_rng(11)
    for _ in range(3):
        array = component_code.random_codeword(rng)
        assert (array == array.T).all()
        assert not array.diagonal().any()
        assert all(s == (0, 0, 0) for s in component_code.frame_syndromes(array))


def test_lane_map_is_a_bijection():
    frame.check_lane_map()
    rng = np.random.default_rng(12)
    array = component_code.random_codeword(rng)
    assert (frame.words_to_array(frame.array_to_words(array)) == array).all()


def test_decoder_corrects_within_capacity():
    rng = random.Random(13)
    for _ in range(3000):
        erased = rng.randint(0, 4)
        errors = rng.randint(0, (4 - erased) // 2)
        positions = rng.sample(range(1, 256), erased + errors)
        erasures = positions[:erased]
        values = [rng.randint(0, 1) for _ in erasures]
        hard = sorted(positions[erased:], key=lambda value: gf.LOG[value])
        wrong = [value for value, bit in zip(erasures, values) if bit] + hard
        result = decode.decode(*syndrome_of(wrong), tuple(erasures))
        if not wrong and not erasures:
            continue
        assert result.ok, (erasures, values, hard, result.reason)
        assert result.actions == tuple(zip(erasures, values)) + tuple((value, 1) for value in hard)


def test_three_errors_are_mostly_vetoed():
    rng = random.Random(14)
    trials = 2000
    vetoed = sum(not decode.decode(*syndrome_of(rng.sample(range(1, 256), 3)), ()).ok for _ in range(trials))
    assert vetoed >= 0.95 * trials


def test_window_corrects_a_single_error():
    item = cases.Frame(15)
    item.error(3, 200)
    item.run()
    assert item.result.corrected_bits == 1
    assert item.result.failed_components == 0
    assert item.residual() == 0


def arrivals(item):
    window = item.result.window
    return sorted(((message.arrival, message.source, message.target, message.round, message.event)
                   for message in window.messages if message.arrival >= 0))


def message_to(component, round_, flip=1):
    return window.Message(-1, component ^ round_, component // PER_TILE, component % PER_TILE, round_, flip, -1)


def test_stand_back_events():
    state = window.State([0] * 256, [0] * 256, [0] * 256, [[] for _ in range(256)])
    deliver = window.Window(state, 4).deliver
    # 0x35 is the higher end in round 0x20 and the lower end in round 0x40
    owner = 0x35
    state.flips[owner] = [0x20, 0x40]

    deliver(0, [message_to(owner, 0x20)], [])
    assert state.standing[owner] == {0x20} and state.suspended(owner)
    deliver(1, [message_to(owner, 0x07, flip=0), message_to(owner ^ 0x80, 0x09)], [])
    assert state.suspended(owner)
    deliver(2, [message_to(owner, 0x40)], [])
    assert state.retry[owner] and not state.suspended(owner)
    deliver(3, [message_to(owner, 0x20)], [])
    assert state.standing[owner] == set() and state.retry[owner]

    # a message acts after a commit in the same cycle
    def commit():
        state.standing[owner].clear()
        state.retry[owner] = 0
    deliver(4, [message_to(owner, 0x20)], [commit])
    assert state.standing[owner] == {0x20} and not state.retry[owner] and state.suspended(owner)
    deliver(5, [message_to(owner, 0x40)], [commit])
    assert state.standing[owner] == set() and state.retry[owner]


def test_seed_10022_decodes_again_over_its_own_stand_back():
    item = cases.random_frame(10022)
    item.run()
    assert item.residual() == 0
    assert item.result.failed_components == 0
    events = {}
    for cycle, source, target, round_, event in arrivals(item):
        events.setdefault((source, target, round_), []).append((cycle, event))
    # 171 is the lower end of bit (171, 239) and the higher end of bit (153, 171)
    [(retry, retry_event)] = events[(239, 171, 0x44)]
    [(stand, stand_event), (_, lapse_event)] = events[(153, 171, 0x32)]
    assert (retry_event, stand_event) == ("retry", "stand")
    assert any(issue > max(retry, stand) for issue in item.result.window.issues[171])
    assert [event for _, event in events[(171, 239, 0x44)]] == ["stand", "lapse"]
    # 171 holds 0x32 at that commit, so 153's second flip ends its stand-back
    assert lapse_event == "lapse"


def test_seed_10070_keeps_its_stand_back_over_another_round():
    item = cases.random_frame(10070)
    item.run()
    assert item.residual() == 0
    assert item.result.failed_components == 0
    to_205 = [entry for entry in arrivals(item) if entry[2] == 205]
    stand = next(entry for entry in to_205 if entry[3] == 0x84 and entry[4] == "stand")
    lapse = next(entry for entry in to_205 if entry[3] == 0x84 and entry[4] == "lapse")
    assert (stand[1], lapse[1]) == (73, 73)
    assert any(entry[3] == 0xa4 and stand[0] < entry[0] < lapse[0] for entry in to_205)
    assert not any(stand[0] < issue <= lapse[0] for issue in item.result.window.issues[205])


def test_commit_holds_the_rounds_it_stands_back_on():
    state = window.State([0] * 256, [0] * 256, [0] * 256, [[] for _ in range(256)])
    owner = 0x35
    state.flips[owner] = [0x20, 0x40]
    state.standing[owner] = {0x20, 0x40}
    state.retry[owner] = 1
    state.s1[owner], state.s3[owner], state.parity[owner] = syndrome_of([0x20, 0x61])
    result = decode.decode(state.s1[owner], state.s3[owner], state.parity[owner], ())
    assert sorted(result.flips) == [0x20, 0x61]

    runner = window.Window(state, 4)
    flight = window.Flight(owner, owner % PER_TILE, 0, window.DECODE_LATENCY, result)
    pushes = []
    runner.commit(runner.tiles[owner // PER_TILE], flight, window.DECODE_LATENCY, pushes)()
    assert [(message.round, message.flip) for message in pushes] == [(0x61, 1)]
    assert state.flips[owner] == [0x20, 0x40, 0x61]
    assert (state.s1[owner], state.s3[owner], state.parity[owner]) == syndrome_of([0x20])
    # the stand-back on 0x40 ends with the commit, the one on the held round stays
    assert state.standing[owner] == {0x20} and not state.retry[owner] and state.suspended(owner)


# 186 stands back on 0xdf and is bound to decode again by its crossing with 212 on 0x6e. It holds
# 0xdf at its second commit instead of crossing 101 again, and 101's second flip corrects the bit.
def test_seed_10005_holds_the_round_it_stands_back_on():
    item = cases.random_frame(10005)
    item.run()
    assert item.residual() == 0
    assert item.result.failed_components == 0
    events = [entry for entry in arrivals(item) if entry[2] == 186]
    assert any(entry[1:] == (101, 186, 0xdf, "stand") for entry in events)
    assert any(entry[1:] == (212, 186, 0x6e, "retry") for entry in events)
    flips = [source for _, source, messages in item.result.window.commits
             if source in (101, 186) and any(message.round == 0xdf for message in messages)]
    assert sorted(flips) == [101, 101, 186]
    second = max(item.result.window.issues[186]) + window.DECODE_LATENCY
    assert any(entry[0] > second and entry[1:] == (101, 186, 0xdf, "lapse") for entry in events)
    assert any(entry[1:] == (186, 212, 0x6e, "lapse") for entry in arrivals(item))


# 40's first result is vetoed with no message in flight, so it waits for 114's flip before it
# decodes again. Without the stale bit it decodes again at once and crosses 169 on 0x81.
def test_seed_10213_waits_on_the_stale_bit_of_a_discard(monkeypatch):
    item = cases.random_frame(10213)
    item.run()
    assert item.residual() == 0
    assert item.result.window.issues[40][:2] == [11, 50]

    class Unset(list):
        def __setitem__(self, key, value):
            super().__setitem__(key, 0)

    setup = window.State.__init__

    def without_stale(self, *args):
        setup(self, *args)
        self.stale = Unset(self.stale)

    monkeypatch.setattr(window.State, "__init__", without_stale)
    item = cases.random_frame(10213)
    item.run()
    assert item.result.window.issues[40][:2] == [11, 34]
    assert item.residual() == 1


def reversed_flip(item, message):
    own = [other for other in item.result.window.messages if other.source == message.target
           and other.target == message.source and other.round == message.round and other.flip]
    return any(0 <= other.arrival < message.commit for other in own)


# 179 and 138 flip back the two wrong flips that 238 made in cycle 21, after those flips reached
# them. No crossing happened, but 238 still lists both rounds, so it stands back on each, and no
# further flip ends either. 238 is skipped for the rest of the window with two errors left.
def test_seed_51570_stands_back_after_a_reversal_to_the_end():
    item = cases.random_frame(51570, errors=150)
    item.run()
    state = item.result.window.state
    out_bits = fec.as_bits(item.result.words)
    wrong = [(int(frame.END_A[word, lane]), int(frame.END_B[word, lane]), int(word) + 1)
             for word, lane in np.argwhere(out_bits != item.sent)]
    assert [(min(a, b), max(a, b), round_) for a, b, round_ in wrong] == [(238, 239, 0x01)]
    stands = [message for message in item.result.window.messages if message.target == 238 and message.event == "stand"]
    assert sorted((message.source, message.round) for message in stands) == [(138, 0x64), (179, 0x5d)]
    assert all(reversed_flip(item, message) for message in stands)
    assert state.standing[238] == {0x5d, 0x64} and not state.retry[238] and not state.stale[238]
    assert state.dirty(238) and item.result.window.issues[238] == [0]


def case_frames():
    folder = ROOT / "tests" / "cases"
    names = sorted(path.name for path in folder.iterdir() if (path / "frames.hex").exists()) \
        if folder.exists() else []
    if names:
        for name in names:
            for index, item in enumerate(fec.read_case(folder / name)):
                yield name, index, item
        return
    for name, build in cases.CASES.items():
        for index, item in enumerate(build()):
            item.run()
            yield name, index, {
                "data": item.data_words, "flags": item.flag_words, "pass_limit": item.pass_limit,
                "expected": item.result.words, "corrected_bits": item.result.corrected_bits,
                "failed_components": item.result.failed_components,
            }


def test_invariant_holds_on_the_cases():
    count = 0
    for name, index, item in case_frames():
        result = fec.decode_frame(item["data"], item["flags"], item["pass_limit"], check=True)
        assert result.words == item["expected"], f"{name} frame {index}"
        assert result.corrected_bits == item["corrected_bits"], f"{name} frame {index}"
        assert result.failed_components == item["failed_components"], f"{name} frame {index}"
        count += 1
    assert count > 0


def test_invariant_check_catches_a_corrupted_output():
    item = cases.random_frame(16)
    item.run()
    out_bits = fec.as_bits(item.result.words)
    fec.check_invariant(item.result.window, out_bits)
    out_bits[100, 7] ^= 1
    with pytest.raises(fec.InvariantError):
        fec.check_invariant(item.result.window, out_bits)


def test_case_rerun_writes_a_trace(tmp_path):
    folder = tmp_path / "clean"
    frames = cases.clean_case()
    for item in frames:
        item.run()
    cases.write_case(folder, frames)
    trace = tmp_path / "clean.trace"
    assert fec.main(["--case", str(folder), "--trace", str(trace)]) == 0
    assert trace.read_text().startswith("frame 0")
    assert (folder / "input.hex").read_text().splitlines()[0] == cases.HEADER


@pytest.mark.parametrize("chien_p", [value for value in (24, 32, 64) if value != P["CHIEN_P"]][:2])
def test_other_chien_parallelism(tmp_path, chien_p):
    source = (ROOT / "rtl" / "fec_pkg.sv").read_text()
    changed = re.sub(r"localparam int CHIEN_P = \d+;", f"localparam int CHIEN_P = {chien_p};", source)
    assert changed != source
    package = tmp_path / "fec_pkg.sv"
    package.write_text(changed)
    environment = dict(os.environ, FEC_PACKAGE=str(package))
    trace = tmp_path / "erasures.trace"
    run = subprocess.run([sys.executable, str(ROOT / "model" / "fec.py"), "--case", str(ROOT / "tests" / "cases" / "erasures"),
                          "--trace", str(trace)],
                         env=environment, capture_output=True, text=True, cwd=ROOT)
    # the invariant holds at every parallelism, and every result takes the changed latency
    assert "Traceback" not in run.stderr, run.stderr
    frames = [line for line in run.stdout.splitlines() if line.startswith("frame ")]
    assert len(frames) == 4
    latency = P["DECODE_FIXED_DEPTH"] + -(-255 // chien_p)
    issued = {}
    latencies = set()
    for line in trace.read_text().splitlines():
        fields = line.split()
        if len(fields) > 4 and fields[1].startswith("t") and fields[2] in ("issue", "commit", "discard"):
            if fields[2] == "issue":
                issued[fields[4]] = int(fields[0])
            else:
                latencies.add(int(fields[0]) - issued.pop(fields[4]))
    assert latencies == {latency}
