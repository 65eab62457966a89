#!/usr/bin/env python3
import atexit
import contextlib
import functools
import io
import re
import shutil
import subprocess
import sys
import tempfile
import traceback
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
RTL = Path(__file__).resolve().parent.parent / "rtl"

import frame_cycles
import prove_bit_perm
import receiver
import standard
import transmitter
from config import FrameConfig, level_config, packet_beats, packet_payloads


def qam64(n, n1, depth, rates_a, rates_b, multipliers=(None, 13, 21), **extra):
    levels = tuple(level_config(a, b, m) for a, b, m in zip(rates_a, rates_b, multipliers))
    return FrameConfig(64, n, n1, depth, levels, **extra)


def qam16(n, n1, depth, rates_a, rates_b, multipliers=(13, 21), **extra):
    levels = tuple(level_config(a, b, m) for a, b, m in zip(rates_a, rates_b, multipliers))
    return FrameConfig(16, n, n1, depth, levels, **extra)


class Link:
    def __init__(self, seed=1, noise=0.0, erased=0.0, revision=receiver.BASE, decoder=None):
        self.rng = np.random.default_rng(seed)
        self.sender = transmitter.Transmitter(self.rng)
        self.frames = {}
        self.noise = noise
        self.erased = erased
        self.receiver = receiver.Receiver(decoder or self.decode, revision)
        self.sent = []

    def decode(self, config, level, count, metrics):
        bits = self.frames[config.tag].info[level]
        assert len(bits) == count
        return bits

    def send(self, config, before_end=None):
        # before_end runs after the last cell and before the end marker that the FIFO writes behind it
        tag = len(self.frames)
        config = config.with_tag(tag)
        frame, cells_i, cells_q = self.sender.send(config)
        self.frames[tag] = frame
        words = transmitter.channel(config, cells_i, cells_q, self.rng, noise=self.noise, erased=self.erased)
        for beat in packet_beats(config):
            self.receiver.consume_beat(beat, 1, 0, tag)
        for word in words[:-1]:
            self.receiver.consume_beat(word, 0, 0)
        self.receiver.consume_word(receiver.fifo_words(words[-1], 0, 0)[0])
        if before_end:
            before_end()
        self.receiver.consume_word(receiver.END_MARKER)
        self.sent.append((config, cells_i, cells_q, words))
        return frame


def test_cell_permutation_figures():
    table = standard.cell_permutation(4096)
    position = int(np.flatnonzero(table == 1)[0])
    assert position == 2723 and position % 5 == 3
    assert table[1] == 1023 and table[1] // 2 == 511
    assert standard.cell_permutation(100)[31] == 40


def test_bit_permutation_figures():
    table = standard.bit_permutation(8192, 13)
    assert table[1] == 2047
    assert table[2047] == 3781
    assert table[2939] == 1


def test_bank_conflict_figure():
    table = standard.bit_permutation(2 * 2049, 13)
    wanted = {2233, 3713, 3401, 1297}
    groups = [set(table[start:start + 8].tolist()) for start in range(0, len(table), 8)]
    hits = [group for group in groups if wanted <= group]
    assert len(hits) == 1
    assert all(x % 8 == 1 for x in wanted)


def test_permutations_are_bijections():
    for size in (64, 100, 2049, 2181, 4096, 4098, 6144, 8192):
        for t0 in (5, 13, 21):
            table = standard.permutation(size, t0)
            assert np.array_equal(np.sort(table), np.arange(size))
            assert table[0] == 0


def test_proof_uses_the_same_permutation():
    orbits = prove_bit_perm.Orbits()
    for xin in (64, 66, 130, 4098, 4362, 6144, 8192):
        for t0 in (13, 21):
            values, valid = prove_bit_perm.part_sequence(orbits, xin, t0)
            assert np.array_equal(values, standard.bit_permutation(xin, t0))
            assert valid.sum() == xin
    x, loads = prove_bit_perm.pass_sequence(orbits, 4096, 1024, 13, 16)
    assert np.array_equal(x[:2048], standard.bit_permutation(2048, 13))
    assert np.array_equal(x[2048:], 2048 + standard.bit_permutation(6144, 13))
    assert loads.sum() == 8192


def test_proof_sizes_follow_the_rtl():
    package = (RTL / "level_pkg.sv").read_text()
    for constant in ("BANKS", "CANDIDATES_PER_LANE", "POSITION_ROWS", "BANK_WRITES", "WRITE_RESERVE", "READ_STAGES",
                     "LANE_LATENCY", "DECISION_STAGE"):
        found = re.search(rf"localparam int {constant} = (\d+);", package)
        assert found and int(found.group(1)) == getattr(prove_bit_perm, constant), constant
    assert "pass_depth = lanes == 2 ? 4 : lanes == 3 ? 6 : 12;" in package
    assert "return pass_depth > WRITE_RESERVE ? pass_depth : WRITE_RESERVE + 1;" in package
    assert "return queue_depth(lanes) + (lanes == 2 ? 0 : lanes == 3 ? 1 : 4);" in package
    assert "return (CANDIDATES_PER_LANE * lanes + BANKS - 1) / BANKS;" in package
    assert "localparam int METRIC_SLOTS = QUEUE_DEPTH + BANK_WRITES;" in (RTL / "pos_xbar.sv").read_text()
    assert "localparam int INDEX_SLOTS = INDEX_DEPTH + INDEX_WRITES;" in (RTL / "pos_xbar.sv").read_text()
    assert "localparam int DECISION_FIFO = (LANES > 2) ? 4 : 3;" in (RTL / "pos_xbar.sv").read_text()
    assert "localparam int READ_LATENCY = 3;" in (RTL / "cell_store.sv").read_text()
    sizes = [prove_bit_perm.rtl_sizes(lanes) for lanes in (2, 3, 4)]
    assert [(s.metric_depth, s.metric_slots, s.index_depth, s.index_slots) for s in sizes] == [
        (7, 9, 7, 9), (7, 9, 8, 10), (12, 14, 16, 19)]
    assert [s.store_buffer for s in sizes] == [12, 24, 20]
    assert [s.decision_fifo for s in sizes] == [3, 4, 4]


def test_proof_rejects_bad_designs():
    orbits = prove_bit_perm.Orbits()
    for bad, lanes, kind in (("short-index-queue", [4], "index queue overflow"),
                             ("part-b-carry", [2], "a metric at the wrong code bit")):
        with contextlib.redirect_stdout(io.StringIO()):
            failures = prove_bit_perm.prove(orbits, lanes, 0, bad, 200)
        assert any(kind in failure for failure in failures), bad
    with contextlib.redirect_stdout(io.StringIO()):
        assert prove_bit_perm.prove(orbits, [2], 0, None, 200) == []


def test_mother_code_impulse():
    response = standard.mother_code([1, 0, 0, 0, 0, 0, 0])
    for k, octal in enumerate(("133", "171", "145", "133")):
        taps = [int(bit) for bit in format(int(octal, 8), "07b")]
        assert response[:, k].tolist() == taps


def test_puncturing_tables():
    for rate in standard.RATES:
        numerator, denominator = (int(part) for part in rate.name.split("/"))
        assert (rate.rx, rate.ry) == (numerator, denominator)
        assert all(len(row) == rate.rx for row in rate.rows)
        assert all(rate.column(k)[0] == 1 for k in range(rate.rx))
    for r, tail in enumerate(standard.TAIL_RATES):
        assert tail.rx == 6 and tail.ry == 12 + r


def test_mapping_labels():
    for qam, labels in standard.AXIS_LABELS.items():
        levels = standard.LEVELS[qam]
        top = (1 << levels) - 1
        for k, label in enumerate(labels):
            assert standard.axis_value(standard.amplitude_index(label), levels) == top - 2 * k
        for left, right in zip(labels, labels[1:]):
            assert left[0] != right[0]


def test_information_counts_match():
    rng = np.random.default_rng(3)
    for _ in range(300):
        qam = 64 if rng.random() < 0.5 else 16
        n = int(rng.integers(64, 4097))
        rate_a = standard.RATES[int(rng.integers(0, 13))]
        rate_b = standard.RATES[int(rng.integers(0, 13))]
        n1 = 0
        if rng.random() < 0.7:
            n1 = int(rng.integers(32, n - 31))
            n1 -= n1 % rate_a.ry
            if n1 < 32:
                n1 = 0
        config = FrameConfig(qam, n, n1, 1, (receiver.LevelConfig(standard.RATES.index(rate_a),
                                                                  standard.RATES.index(rate_b)),))
        information, plan = receiver.puncture_plan(config, config.levels[0])
        first, second = standard.level_bits(n1, n - n1, rate_a, rate_b)
        assert information == first + second
        assert sum(sum(column) for column in plan) == 2 * n
        assert plan[-6:] == [standard.TAIL_RATES[standard.tail_index(n - n1, rate_b)].column(k)
                             for k in range(6)]


def test_reencoding_matches_transmitter():
    rng = np.random.default_rng(4)
    config = qam64(2181, 436, 1, ("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"))
    frame = transmitter.code_frame(config, transmitter.random_info(config, rng))
    for level in range(3):
        _, plan = receiver.puncture_plan(config, config.levels[level])
        assert np.array_equal(receiver.reencode(frame.info[level], plan), frame.coded[level])


def test_noise_free_metric_signs():
    cases = (
        qam64(300, 60, 5, ("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"), (13, 13, 21)),
        qam64(257, 0, 1, ("1/4", "1/2", "3/4"), ("1/2", "3/4", "7/8")),
        qam16(200, 33, 1, ("1/3", "2/3"), ("1/2", "3/4")),
        qam16(129, 0, 5, ("1/3", "2/3"), ("1/3", "2/3"), (None, 21)),
    )
    for config in cases:
        link = Link(seed=config.n)
        for _ in range(config.depth + 1):
            link.send(config)
        records = link.receiver.output.frames
        assert len(records) == 2
        for record in records:
            frame = link.frames[record["config"].tag]
            for level in range(config.level_count):
                metrics = record["metrics"][level]
                code = frame.coded[level]
                assert np.all(metrics != 0)
                assert np.array_equal(metrics > 0, code == 0)
                assert np.array_equal(record["decisions"][level], code)


def test_deinterleaved_store():
    config = qam64(64, 0, 5, ("1/4",) * 3, ("1/2", "3/4", "7/8"))
    link = Link(seed=9)
    stored = []
    original = link.receiver.process
    link.receiver.process = lambda slot: (stored.append(slot), original(slot))
    for _ in range(6):
        link.send(config)
    for slot in stored:
        frame = link.frames[slot.config.tag]
        values_i = np.array([receiver.signed12(word) for word in slot.words])
        assert np.array_equal(values_i, standard.axis_value(frame.index_i, 3) * 256)


def test_store_layout():
    seen = set()
    for frame in range(5):
        for cell in range(4096):
            macro, address, half = receiver.store_location(frame, cell)
            assert 0 <= address < receiver.STORE_WORDS
            seen.add((macro, address, half))
    assert len(seen) == 5 * 4096
    assert receiver.store_location(7, 1234) == receiver.store_location(2, 1234)


def test_depth5_warm_up_and_restart():
    config = qam64(80, 0, 5, ("1/4",) * 3, ("1/2", "3/4", "7/8"))
    link = Link(seed=11)
    for _ in range(4):
        link.send(config)
    assert not link.receiver.output.frames
    link.send(config)
    assert len(link.receiver.output.frames) == 1

    changed = qam64(96, 0, 5, ("1/4",) * 3, ("1/2", "3/4", "7/8"))
    link.sender.restart()
    for _ in range(4):
        link.send(changed)
    assert len(link.receiver.output.frames) == 1
    link.send(changed)
    assert len(link.receiver.output.frames) == 2


def test_framing_errors():
    config = qam16(64, 0, 1, ("1/3", "2/3"), ("1/3", "2/3"))
    link = Link(seed=12)
    link.send(config)
    assert len(link.receiver.output.frames) == 1 and not link.receiver.error

    for beat in packet_beats(config):
        link.receiver.consume_beat(beat, 1, 0)
    for i in range(10):
        link.receiver.consume_beat(0x40000000, 0, int(i == 9))
    assert link.receiver.error and link.receiver.state == "wait"

    link.send(replace(config, clear=True))
    assert len(link.receiver.output.frames) == 2 and not link.receiver.error

    link.receiver.consume_beat(0x40000000, 0, 0)
    assert link.receiver.error and link.receiver.state == "discard"

    bad = packet_payloads(config)
    bad[2] = 13
    for index, payload in enumerate(bad):
        link.receiver.consume_beat(payload | (index << 20), 1, 0)
    assert link.receiver.state == "discard"


def test_fifo_coding():
    assert receiver.fifo_words(0x00ABCDEF, 0, 0) == [0]
    assert receiver.fifo_words(0x12ABCDEF, 0, 1) == [0x12ABCDEF, receiver.END_MARKER]
    assert receiver.fifo_words(0xFF3ABCDE, 1, 1) == [0x00BABCDE]


def test_packet_round_trip():
    config = qam64(4096, 1024, 5, ("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"), (13, 13, 21),
                   mode=2, iterations=5, clear=True)
    assert receiver.parse_packet(packet_payloads(config)) == config


def test_metric_range():
    for qam in (16, 64):
        levels = standard.LEVELS[qam]
        scale = {16: 512, 64: 256}[qam]
        amplitudes = standard.axis_value(np.arange(1 << levels), levels) * scale
        y = np.arange(-2048, 2048)
        largest = 0
        for first in amplitudes:
            for second in amplitudes:
                difference = (y - second) ** 2 - (y - first) ** 2
                assert np.all(difference % scale == 0)
                largest = max(largest, int(np.abs(difference // scale).max()))
        assert largest < 1 << 17
        assert largest * 255 < 1 << 25


def test_noisy_decisions_follow_decoder():
    config = qam64(500, 100, 1, ("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"), (13, 13, 21))
    link = Link(seed=13, noise=0.2, erased=0.02)
    frame = link.send(config)
    record = link.receiver.output.frames[0]
    for level in range(3):
        assert np.array_equal(record["decisions"][level], frame.coded[level])
        agree = np.mean((record["metrics"][level] >= 0) == (frame.coded[level] == 0))
        assert agree > 0.9


def test_frame_cycles_of_iterations():
    lanes = 2
    for config in (frame_cycles.worst_config(),
                   FrameConfig(16, 4096, 0, 5, (receiver.LevelConfig(12, 12, 13), receiver.LevelConfig(12, 12, 21)))):
        limits = frame_cycles.worst_limits(config, lanes)
        base = frame_cycles.frame_passes(config, lanes, receiver.BASE, limits)
        levels = config.level_count
        again = sum(p.cycles for p in base[:levels - 1])
        for iterations in range(8):
            passes = frame_cycles.frame_passes(replace(config, iterations=iterations), lanes, receiver.FINAL, limits)
            assert [p.level for p in passes] == list(range(levels)) + list(range(levels - 1)) * iterations
            assert sum(p.cycles for p in passes) == sum(p.cycles for p in base) + iterations * again
            assert all(p.metric + frame_cycles.STREAM_START_LEAD <= frame_cycles.pass_limit(config, lanes)
                       for p in passes)
            assert all((p.copy > 0) == (config.levels[p.level].multiplier is not None) for p in passes)
        budget = frame_cycles.DUTY_LIMIT * frame_cycles.FRAME_MS * 1000 * frame_cycles.CLOCK_MHZ
        assert sum(p.cycles for p in passes) < budget

    # the copy loads of the specification's figures: 2 N1 = 2048 and 2 N2 = 6144 give sets over 2048 and 8192
    # candidates, 2 N1 = 2052 over 4096 and 8192
    assert frame_cycles.copy_loads(4096, 1024, 13, 2) == 2 * (205 + 820)
    assert frame_cycles.copy_loads(4096, 1026, 13, 2) == 2 * (410 + 820)
    assert frame_cycles.copy_loads(4096, 1026, 13, 4) == 3 * (205 + 410)
    workload = frame_cycles.workload_config()
    assert frame_cycles.pass_gap(workload, 0, 2) == 2174 + 32 + 2050 + 64
    assert frame_cycles.pass_gap(frame_cycles.worst_config(), 2, 2) == 2174 + 32 + 2460 + 64
    assert frame_cycles.pass_gap(replace(workload, levels=(receiver.LevelConfig(0, 2),) * 3), 0, 2) == 2174 + 32


def read_hex(path):
    lines = [line.strip() for line in path.read_text().splitlines()]
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(CASES / "generate.py"), "--root", folder],
                       check=True, capture_output=True)
        fresh = sorted(path.relative_to(folder) for path in Path(folder).rglob("*") if path.is_file())
        assert fresh, "the generator wrote nothing"
        for name in fresh:
            committed = CASES / name
            assert committed.is_file(), f"{name} is missing from tests/cases"
            assert committed.read_bytes() == (Path(folder) / name).read_bytes(), f"{name} is out of date"


@functools.cache
def base_cases():
    # the tree holds the final revision's workload and iteration cases, so the replays read the base revision's
    # cases, written afresh by the generator
    folder = Path(tempfile.mkdtemp(prefix="base_cases_"))
    atexit.register(shutil.rmtree, folder, ignore_errors=True)
    subprocess.run([sys.executable, str(CASES / "generate.py"), "--revision", "base", "--root", str(folder)],
                   check=True, capture_output=True)
    return folder


def replay(name, revision=receiver.BASE, clear_iterations=False):
    folder = base_cases()
    beats = read_hex(folder / name / "input.hex")
    expected = read_hex(folder / name / "metrics.hex")
    decoded = read_hex(folder / name / "decoded.hex")
    assert beats[-1] == 1 << 35 and expected[-1] == 1 << 71 and decoded[-1] == 8

    returned = iter(decoded[:-1])

    def decoder(config, level, count, metrics):
        bits = []
        while True:
            word = next(returned)
            bits += [word & 1, (word >> 1) & 1]
            if word & 4:
                break
        assert len(bits) - count in (0, 1)
        return bits[:count]

    model = receiver.Receiver(decoder, revision)
    for beat in beats[:-1]:
        tdata, tuser, tlast = beat & 0xFFFFFFFF, (beat >> 32) & 1, (beat >> 33) & 1
        if clear_iterations and tuser and (tdata >> 20) & 7 == 0:
            tdata &= ~(7 << 17)
        model.consume_beat(tdata, tuser, tlast)
    produced = [data | (user << 64) | (last << 68) for data, user, last in model.output.metric_beats]
    assert produced == [value & ((1 << 69) - 1) for value in expected[:-1]], name
    assert next(returned, None) is None, name


REPLAYED = ("workload", "depth1_qam16", "skip_lengths", "backpressure", "config_change", "framing", "iteration",
            "idle")


def test_cases_replay():
    for name in REPLAYED:
        replay(name)


def test_final_revision_at_iterations_zero_is_the_base():
    # the iteration case is the base revision's answer to its packets, which is also the answer to them with
    # the field at 0
    for name in REPLAYED + ("noisy",):
        replay(name, receiver.FINAL, clear_iterations=name == "iteration")


def test_iteration_count_follows_its_frame():
    # at depth 5 deinterleaved frame o takes the count of received frame o, and the beats replay from the
    # decoded beats alone
    config = qam16(64, 0, 5, ("1/3", "2/3"), ("1/2", "3/4"))
    link = Link(seed=24, noise=0.3, revision=receiver.FINAL)
    counts = (2, 0, 3, 1, 0, 1, 4)
    for count in counts:
        link.send(replace(config, iterations=count))
    records = link.receiver.output.frames
    assert [record["config"].iterations for record in records] == [2, 0, 3]
    assert [len(record["levels"]) for record in records] == [4, 2, 5]

    returned = iter([beat for record in records for bits in record["bits"] for beat in receiver.decoded_beats(bits)])

    def decoder(config, level, count, metrics):
        bits = []
        while True:
            data, last = next(returned)
            bits += [data & 1, (data >> 1) & 1]
            if last:
                return bits[:count]

    again = receiver.Receiver(decoder, receiver.FINAL)
    for sent, (config_sent, _, _, words) in zip(counts, link.sent):
        for beat in packet_beats(config_sent):
            again.consume_beat(beat, 1, 0)
        for i, word in enumerate(words):
            again.consume_beat(word, 0, int(i == len(words) - 1))
    assert again.output.metric_beats == link.receiver.output.metric_beats
    assert next(returned, None) is None


def pass_streams(beats):
    streams = [[]]
    for data, user, last in beats:
        streams[-1].append((data, user))
        if last:
            streams.append([])
    assert not streams[-1]
    return streams[:-1]


def test_iteration_pass_order_and_count():
    calls = []

    def decoder(config, level, count, metrics):
        calls.append(level)
        return np.zeros(count, dtype=np.int64)

    for config in (qam64(64, 0, 1, ("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"), (None, 13, 21)),
                   qam16(66, 0, 1, ("1/3", "2/3"), ("1/2", "3/4"))):
        levels = config.level_count
        for revision in (receiver.BASE, receiver.FINAL):
            for iterations in range(8):
                calls.clear()
                link = Link(seed=iterations, revision=revision, decoder=decoder)
                link.send(replace(config, iterations=iterations))
                streams = pass_streams(link.receiver.output.metric_beats)
                count = iterations if revision == receiver.FINAL else 0
                wanted = list(range(levels)) + list(range(levels - 1)) * count
                assert [stream[0][1] & 3 for stream in streams] == wanted
                assert len(wanted) == levels + count * (levels - 1)
                assert all(len(stream) == -(-2 * config.n // 8) for stream in streams)
                assert all(user & 3 == stream[0][1] & 3 for stream in streams for _, user in stream)
                assert calls == wanted
                assert link.receiver.output.frames[0]["levels"] == wanted
                assert receiver.pass_levels(link.receiver.output.frames[0]["config"], revision) == wanted


def reference_metric(y, csi, decided, level, config):
    # the interface chapter's rule, one position at a time
    levels = config.level_count
    scale = {16: 512, 64: 256}[config.qam]
    shift = {16: 12, 64: 11}[config.qam]
    best = [None, None]
    for t in range(1 << levels):
        if any((t >> j) & 1 != bit for j, bit in decided.items()):
            continue
        distance = (y - scale * ((1 << levels) - 1 - 2 * t)) ** 2
        bit = (t >> level) & 1
        best[bit] = distance if best[bit] is None else min(best[bit], distance)
    r = (best[1] - best[0]) // scale
    magnitude = min(127, (abs(r) * csi) >> shift)
    return magnitude if r >= 0 else -magnitude


def test_iteration_prunes_by_every_other_level():
    # a decoder of random bits makes every pass's decisions new, so each pass shows which decisions it used
    rng = np.random.default_rng(21)

    def decoder(config, level, count, metrics):
        return rng.integers(0, 2, count, dtype=np.int64)

    for config in (qam64(72, 36, 1, ("1/4", "1/2", "2/3"), ("1/3", "2/3", "4/5"), (None, 13, 21), iterations=2),
                   qam16(64, 0, 1, ("1/3", "2/3"), ("1/2", "3/4"), (13, 21), iterations=2)):
        link = Link(seed=22, noise=0.4, revision=receiver.FINAL, decoder=decoder)
        link.send(config)
        record = link.receiver.output.frames[0]
        words = np.empty(config.n, dtype=np.int64)
        words[standard.cell_permutation(config.n)] = link.sent[0][3]
        values = np.empty(2 * config.n, dtype=np.int64)
        values[0::2] = [receiver.signed12(word) for word in words]
        values[1::2] = [receiver.signed12(word >> 12) for word in words]
        csi = np.repeat((words >> 24) & 0xFF, 2)

        latest = {}
        for number, level in enumerate(record["levels"]):
            order = receiver.code_bit_order(config, config.levels[level].multiplier)
            expected = np.empty(2 * config.n, dtype=np.int64)
            for p in range(2 * config.n):
                decided = {j: int(d[p]) for j, d in latest.items() if j != level}
                expected[order[p]] = reference_metric(int(values[p]), int(csi[p]), decided, level, config)
            assert np.array_equal(record["metrics"][number], expected), (config.qam, number)
            if number >= config.level_count:
                assert len(latest) == config.level_count
            latest[level] = record["decisions"][number][order]

        first, again = record["metrics"][0], record["metrics"][config.level_count]
        assert np.mean(first != again) > 0.2


def test_iteration_noise_free_decisions():
    cases = (
        qam64(300, 60, 5, ("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"), (13, 13, 21), iterations=2),
        qam16(129, 0, 1, ("1/3", "2/3"), ("1/3", "2/3"), (None, 21), iterations=1),
    )
    for config in cases:
        link = Link(seed=config.n, revision=receiver.FINAL)
        for _ in range(config.depth + 1):
            link.send(config)
        records = link.receiver.output.frames
        assert len(records) == 2
        for record in records:
            frame = link.frames[record["config"].tag]
            for number, level in enumerate(record["levels"]):
                metrics = record["metrics"][number]
                assert np.all(metrics != 0)
                assert np.array_equal(metrics > 0, frame.coded[level] == 0)
                assert np.array_equal(record["decisions"][number], frame.coded[level])


def test_qam16_iterations_repeat_the_first():
    # level 1 is never decoded again, so a decoder that depends only on its metrics repeats level 0 exactly
    def decoder(config, level, count, metrics):
        return (metrics[:count] < 0).astype(np.int64)

    config = qam16(100, 0, 1, ("1/3", "2/3"), ("1/2", "3/4"), iterations=3)
    link = Link(seed=23, noise=0.5, revision=receiver.FINAL, decoder=decoder)
    link.send(config)
    record = link.receiver.output.frames[0]
    assert record["levels"] == [0, 1, 0, 0, 0]
    assert not np.array_equal(record["metrics"][0], record["metrics"][2])
    for number in (3, 4):
        assert np.array_equal(record["metrics"][number], record["metrics"][2])


def frame_values(link, index):
    config, _, _, words = link.sent[index]
    stored = np.empty(config.n, dtype=np.int64)
    stored[standard.cell_permutation(config.n)] = words
    values = np.empty(2 * config.n, dtype=np.int64)
    values[0::2] = [receiver.signed12(word) for word in stored]
    values[1::2] = [receiver.signed12(word >> 12) for word in stored]
    return values, np.repeat((stored >> 24) & 0xFF, 2)


def position_decisions(record, number):
    config = record["config"]
    order = receiver.code_bit_order(config, config.levels[record["levels"][number]].multiplier)
    return record["decisions"][number][order]


def test_pass_ends_with_its_decisions():
    # the level-0 iteration pass of the second frame prunes with that frame's own level-2 decisions, which land
    # only when its level-2 decoder answers, and never with the first frame's
    config = qam64(200, 48, 1, ("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"), (13, 13, None), iterations=1)
    link = Link(seed=31, noise=0.3)

    def decoder(config, level, count, metrics):
        if config.tag == 0:
            return np.zeros(count, dtype=np.int64)
        return link.frames[config.tag].info[level]

    link.receiver.decoder = decoder
    link.receiver.revision = receiver.FINAL
    link.send(config)
    link.send(config)
    first, second = link.receiver.output.frames
    assert second["levels"] == [0, 1, 2, 0, 1]
    assert not position_decisions(first, 2).any() and position_decisions(second, 2).any()

    values, csi = frame_values(link, 1)
    own = {1: position_decisions(second, 1), 2: position_decisions(second, 2)}
    stale = {1: position_decisions(second, 1), 2: position_decisions(first, 2)}
    expected = receiver.level_metrics(values, csi, own, 0, config)
    wrong = receiver.level_metrics(values, csi, stale, 0, config)
    order = receiver.code_bit_order(config, 13)
    assert np.array_equal(second["metrics"][3][order], expected)
    assert not np.array_equal(expected, wrong)


def test_missing_and_early_last():
    config = qam64(120, 0, 1, ("1/4", "1/2", "3/4"), ("1/3", "1/2", "2/3"), (13, 13, 21), iterations=2)

    def run(change, iterations=2, frames=1):
        passes = []
        link = Link(seed=32, noise=0.2, revision=receiver.FINAL)

        def decoder(config, level, count, metrics):
            number = len(passes)
            passes.append(level)
            bits = link.frames[config.tag].info[level]
            beats = receiver.decoded_beats(bits)
            return receiver.DecodedBeats(change(number, beats))

        link.receiver.decoder = decoder
        for _ in range(frames):
            link.send(replace(config, iterations=iterations))
        return link

    clean = run(lambda number, beats: beats)
    assert clean.receiver.errors_raised == 0
    reference = clean.receiver.output.frames[0]

    # missing s_dec_last on the last beat of the first iteration's level-0 pass: the pass ends at its M-th bit and
    # the decoder's next beats belong to the next pass
    missing = run(lambda number, beats: beats[:-1] + [(beats[-1][0], 0)] if number == 3 else beats)
    record = missing.receiver.output.frames[0]
    assert missing.receiver.errors_raised == 1 and record["decoder_errors"] == [0, 0, 0, 1, 0, 0, 0]
    assert missing.receiver.output.metric_beats == clean.receiver.output.metric_beats
    assert all(np.array_equal(a, b) for a, b in zip(record["decisions"], reference["decisions"]))

    # after the last pass of a frame the next beat belongs to the next frame's first pass
    pair = run(lambda number, beats: beats, frames=2)
    across = run(lambda number, beats: beats[:-1] + [(beats[-1][0], 0)] if number == 6 else beats, frames=2)
    assert across.receiver.errors_raised == 1 and len(across.receiver.output.frames) == 2
    assert across.receiver.output.metric_beats == pair.receiver.output.metric_beats

    # early s_dec_last halfway through the second iteration's level-0 pass: the rest is taken as 0
    early = run(lambda number, beats: beats[:len(beats) // 2 - 1] + [(beats[len(beats) // 2 - 1][0], 1)]
                if number == 5 else beats)
    record = early.receiver.output.frames[0]
    assert early.receiver.errors_raised == 1 and len(record["levels"]) == 7
    half = 2 * (-(-len(reference["bits"][5]) // 2) // 2)
    assert not record["bits"][5][half:].any()
    assert np.array_equal(record["bits"][5][:half], reference["bits"][5][:half])
    assert np.array_equal(record["bits"][6], reference["bits"][6])
    assert not np.array_equal(record["metrics"][6], reference["metrics"][6])

    # a frame without iterations keeps the base revision's rule and waits for a beat with s_dec_last
    try:
        run(lambda number, beats: beats[:-1] + [(beats[-1][0], 0)] if number == 1 else beats, iterations=0)
        raise AssertionError("the base rule should wait for s_dec_last")
    except receiver.DecoderWait:
        pass
    extra = run(lambda number, beats: beats[:-1] + [(beats[-1][0], 0), (3, 0), (0, 1)] if number == 1 else beats,
                iterations=0)
    assert extra.receiver.errors_raised == 1 and len(extra.receiver.output.frames) == 1


def test_frame_in_process_from_its_end_marker():
    # depth 5: a clk_fe reset before the end marker that completes deinterleaved frame 0 drops it, and one after
    # the marker leaves it to run all nine passes
    config = qam64(96, 0, 5, ("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"), (13, 13, 21), iterations=3)
    for reset_after_marker in (False, True):
        link = Link(seed=33, noise=0.2, revision=receiver.FINAL)
        for _ in range(4):
            link.send(config)
        if reset_after_marker:
            link.send(config)
            link.receiver.reset_fe()
        else:
            link.send(config, before_end=link.receiver.reset_fe)
        records = list(link.receiver.output.frames)
        assert link.receiver.error and link.receiver.errors_raised == 1
        assert [len(record["levels"]) for record in records] == ([9] if reset_after_marker else [])
        for _ in range(4):
            link.send(config)
        assert len(link.receiver.output.frames) == len(records)
        link.send(config)
        assert len(link.receiver.output.frames) == len(records) + 1


def test_lane_masks_undecided_levels():
    # 64-QAM frames leave level-2 decisions in bit 11, which a 16-QAM frame must never prune with
    rng = np.random.default_rng(34)

    def decoder(config, level, count, metrics):
        return rng.integers(0, 2, count, dtype=np.int64)

    wide = qam64(100, 0, 1, ("1/4", "1/2", "3/4"), ("1/3", "2/3", "4/5"), (None, 13, 21), iterations=1)
    narrow = qam16(64, 0, 1, ("1/3", "2/3"), ("1/2", "3/4"), (13, 21), iterations=1)
    for unmasked in (False, True):
        link = Link(seed=35, noise=0.4, revision=receiver.FINAL, decoder=decoder)
        original = receiver.pruning_levels
        if unmasked:
            receiver.pruning_levels = lambda config, level, iteration: [j for j in range(3) if j != level] \
                if iteration else original(config, level, iteration)
        try:
            link.send(wide)
            link.send(wide)
            assert link.receiver.bank[2, :2 * narrow.n].any()
            link.send(narrow)
        finally:
            receiver.pruning_levels = original

        record = link.receiver.output.frames[-1]
        values, csi = frame_values(link, 2)
        latest = {}
        matches = []
        for number, level in enumerate(record["levels"]):
            assert 2 not in receiver.pruning_levels(narrow, level, number >= narrow.level_count)
            order = receiver.code_bit_order(narrow, narrow.levels[level].multiplier)
            expected = np.empty(2 * narrow.n, dtype=np.int64)
            for p in range(2 * narrow.n):
                decided = {j: int(d[p]) for j, d in latest.items() if j != level}
                expected[order[p]] = reference_metric(int(values[p]), int(csi[p]), decided, level, narrow)
            matches.append(np.array_equal(record["metrics"][number], expected))
            latest[level] = position_decisions(record, number)
        assert all(matches) != unmasked


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"ok {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
