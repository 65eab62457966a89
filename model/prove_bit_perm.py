#!/usr/bin/env python3
import argparse
import contextlib
import io
import multiprocessing
import os
import subprocess
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

# level_pkg and cell_store
BANKS = 8
CANDIDATES_PER_LANE = 5
POSITION_ROWS = 8
BANK_WRITES = 2
WRITE_RESERVE = 6
LANE_LATENCY = 12
DECISION_STAGE = 3
READ_STAGES = 4
STORE_READ_LATENCY = 3

# pass_done to the first m_metric_tvalid: pass_busy, frame_ctrl's phase, the stream's start, four read stages
# and its output register
STREAM_LATENCY = 8
OVERHEAD_LIMIT = 126

MULTIPLIERS = (None, 13, 21)
BATCH = 4096

BAD_CASES = {
    "short-index-queue": "index queues of one entry fewer than the RTL's",
    "part-b-carry": "part B's word offset without the carry for the banks below its residue",
}

PROBLEMS = (None, "a set whose first eight candidates share a bank",
            "the kept candidates are not a permutation of the code bits",
            "a metric written to another code bit than its position's")

# the compiled engine, built by make from model/bit_perm_sweep.cpp, and the int32 fields of its records
ROOT = Path(__file__).resolve().parent.parent
ENGINE_SOURCE = ROOT / "model" / "bit_perm_sweep.cpp"
ENGINE = ROOT / "build" / "bit_perm_proof" / "bit_perm_sweep"
ENGINE_FIELDS = ("n", "n1", "t0", "reads", "cycles", "position_peak", "position_overflow", "dry", "metric_stalls",
                 "index_stalls", "store_gaps", "decision_peak", "decisions_late", "metric_peak", "index_peak",
                 "metric_overflow", "index_overflow", "holds", "metric_arrivals", "index_arrivals", "writes",
                 "address_problem", "bank_share")


def index_writes(lanes):
    return (CANDIDATES_PER_LANE * lanes + BANKS - 1) // BANKS


def queue_depth(lanes):
    pass_depth = 4 if lanes == 2 else 6 if lanes == 3 else 12
    return max(pass_depth, WRITE_RESERVE + 1)


def index_depth(lanes):
    return queue_depth(lanes) + (0 if lanes == 2 else 1 if lanes == 3 else 4)


def decision_fifo(lanes):
    return 3 if lanes == 2 else 4


def store_buffer(lanes):
    size = 4
    while size < 5 * lanes or size % lanes:
        size += 4
    return size


@dataclass(frozen=True)
class Sizes:
    lanes: int
    metric_depth: int
    metric_slots: int
    index_depth: int
    index_slots: int
    position_queue: int
    candidates: int
    store_buffer: int
    decision_fifo: int

    @property
    def group(self):
        return 2 * self.lanes


# metric queue depths in place of the RTL's, by LANES, for a trial whose results are figures only (--queue-depth)
QUEUE_TRIAL = {}


def rtl_sizes(lanes):
    sizes = Sizes(
        lanes=lanes,
        metric_depth=queue_depth(lanes),
        metric_slots=queue_depth(lanes) + BANK_WRITES,
        index_depth=index_depth(lanes),
        index_slots=index_depth(lanes) + index_writes(lanes),
        position_queue=POSITION_ROWS * 2 * lanes,
        candidates=CANDIDATES_PER_LANE * lanes,
        store_buffer=store_buffer(lanes),
        decision_fifo=decision_fifo(lanes),
    )
    depth = QUEUE_TRIAL.get(lanes)
    if depth:
        lead = index_depth(lanes) - queue_depth(lanes)
        sizes = replace(sizes, metric_depth=depth, metric_slots=depth + BANK_WRITES, index_depth=depth + lead,
                        index_slots=depth + lead + index_writes(lanes))
    return sizes


class Orbits:
    def __init__(self):
        self.cache = {}

    def get(self, s, t0):
        key = (s, t0)
        if key not in self.cache:
            q = s // 4 - 1
            values = np.empty(s, dtype=np.int64)
            value = 0
            for j in range(s):
                values[j] = value
                value = (t0 * value + q) % s
            self.cache[key] = values
        return self.cache[key]


def part_sequence(orbits, xin, t0):
    s = 1 << (xin - 1).bit_length()
    raw = orbits.get(s, t0)
    valid = raw < xin
    return raw[valid], valid


def parts(n, n1, t0):
    if t0 is None:
        return [(2 * n, 0)]
    return [(size, offset) for size, offset in ((2 * n1, 0), (2 * (n - n1), 2 * n1)) if size]


def candidate_sets(orbits, n, n1, t0, candidates):
    # the last set of a part runs on along the orbit, whose period is s, and its candidates past s are invalid
    values = []
    valids = []
    offsets = []
    for size, offset in parts(n, n1, t0):
        span = size if t0 is None else 1 << (size - 1).bit_length()
        sets = -(-span // candidates)
        if t0 is None:
            raw = np.arange(sets * candidates, dtype=np.int64)
        else:
            raw = np.resize(orbits.get(span, t0), sets * candidates)
        valid = (raw < size) & (np.arange(sets * candidates) < span)
        values.append(raw.reshape(sets, candidates))
        valids.append(valid.reshape(sets, candidates))
        offsets.append(np.full(sets, offset, dtype=np.int64))
    return np.concatenate(values), np.concatenate(valids), np.concatenate(offsets)


def pass_sequence(orbits, n, n1, t0, candidates):
    raw, valid, offset = candidate_sets(orbits, n, n1, t0, candidates)
    x = (raw + offset[:, None])[valid]
    if t0 is None:
        return x, None
    return x, valid.sum(axis=1)


@dataclass
class Batch:
    configs: list
    reads: np.ndarray
    sets: np.ndarray
    set_kept: np.ndarray
    set_hits: np.ndarray
    groups: np.ndarray
    totals: np.ndarray
    head_words: np.ndarray
    cells: np.ndarray
    problems: list


def pass_rows(orbits, n, n1, t0, sizes, bad=None):
    raw, valid, offset = candidate_sets(orbits, n, n1, t0, sizes.candidates)
    low = offset[:, None] & 7
    bank = ((raw + low) & 7).astype(np.uint8)
    kept = valid.sum(axis=1)

    # bank b takes the index of the candidate at its slot among the set's first eight, and every eighth after
    # it, which needs those eight in eight different banks
    first_eight = bank[:, :BANKS]
    problem = None
    if not np.all(np.bitwise_or.reduce(1 << first_eight.astype(np.int64), axis=1) == 255):
        problem = "a set whose first eight candidates share a bank"
    slot_bank = np.tile(first_eight, (1, -(-sizes.candidates // BANKS)))[:, :sizes.candidates]
    wraps = ((slot_bank - low) & 7) + low > 7
    if bad == "part-b-carry":
        wraps[:] = False
    index = (raw >> 3) + (offset[:, None] >> 3) + wraps
    shares = np.zeros((len(raw), -(-sizes.candidates // BANKS) * BANKS), dtype=np.int64)
    shares[:, :sizes.candidates] = valid
    hits = np.zeros((len(raw), BANKS), dtype=np.int64)
    np.put_along_axis(hits, first_eight.astype(np.int64), shares.reshape(len(raw), -1, BANKS).sum(axis=1), axis=1)

    # metrics and indices pair in arrival order within each bank
    x = (raw + offset[:, None])[valid]
    position_bank = bank[valid]
    index_bank = slot_bank[valid]
    index = index[valid]
    metrics = np.argsort(position_bank, kind="stable")
    indices = metrics if np.array_equal(position_bank, index_bank) else np.argsort(index_bank, kind="stable")
    written = np.empty_like(x)
    written[metrics] = index[indices] * 8 + index_bank[indices]
    if problem is None and (len(x) != 2 * n or not np.all(np.bincount(x, minlength=2 * n) == 1)):
        problem = "the kept candidates are not a permutation of the code bits"
    if problem is None and not np.array_equal(written, x):
        problem = "a metric written to another code bit than its position's"

    groups = -(-n // sizes.lanes)
    totals = np.bincount((np.arange(len(x)) // sizes.group) * BANKS + position_bank, minlength=groups * BANKS)
    starts = np.concatenate(([0], np.cumsum(np.bincount(index_bank, minlength=BANKS))[:-1]))
    sorted_bank = index_bank[indices]
    rank = np.arange(len(x)) - starts[sorted_bank]
    return (len(raw), kept, hits, groups, totals.reshape(groups, BANKS), sorted_bank, rank, index[indices] >> 1,
            problem)


def build_batch(orbits, configs, sizes, cache, bad):
    rows = []
    for n, n1, t0, _ in configs:
        key = (n, n1, t0)
        if key not in cache:
            cache.clear()
            cache[key] = pass_rows(orbits, n, n1, t0, sizes, bad)
        rows.append(cache[key])

    count = len(configs)
    longest_sets = max(r[0] for r in rows)
    longest_groups = max(r[3] for r in rows)
    longest_bank = max(int(r[6].max()) for r in rows) + 2
    set_kept = np.zeros((count, longest_sets + 1), dtype=np.int16)
    set_hits = np.zeros((count, longest_sets + 1, BANKS), dtype=np.int8)
    totals = np.zeros((count, longest_groups + 1, BANKS), dtype=np.int8)
    head_words = np.full((count, BANKS, longest_bank), -1, dtype=np.int16)
    for row, (sets, kept, hits, groups, total, sorted_bank, rank, words, _) in enumerate(rows):
        set_kept[row, :sets] = kept
        set_hits[row, :sets] = hits
        totals[row, :groups] = total
        head_words[row, sorted_bank, rank] = words

    return Batch(
        configs=configs,
        reads=np.array([c[3] for c in configs], dtype=bool),
        sets=np.array([r[0] for r in rows]),
        set_kept=set_kept,
        set_hits=set_hits,
        groups=np.array([r[3] for r in rows]),
        totals=totals,
        head_words=head_words,
        cells=np.array([c[0] for c in configs]),
        problems=[r[8] for r in rows],
    )


ONES = np.uint64(0x0101010101010101)


def every_bank(flags):
    return flags.view(np.uint64)[:, 0] == ONES


def some_bank(flags):
    return flags.view(np.uint64)[:, 0] != 0


def simulate(batch, sizes, cycle_limit):
    # cycle by cycle from the cycle after pass_start
    count = len(batch.configs)
    rows = np.arange(count)
    banks = np.arange(BANKS)
    lanes = sizes.lanes
    group = sizes.group
    full = (1 << LANE_LATENCY) - 1

    def zeros():
        return np.zeros(count, dtype=np.int64)

    def flags():
        return np.zeros(count, dtype=bool)

    def per_bank(dtype=np.int8, value=0):
        return np.full((count, BANKS), value, dtype=dtype)

    # cell_store
    pairs_left = (batch.cells + 3) >> 2
    reserved = zeros()
    available = zeros()
    remaining = batch.cells.copy()
    store_pipe = [flags() for _ in range(STORE_READ_LATENCY)]

    # bit_perm
    set_index = zeros()
    set_push = flags()
    set_kept = zeros()
    entries = zeros()
    perm_valid = flags()
    perm_group = zeros()
    loaded_groups = zeros()
    address_valid = flags()
    address_set = zeros()

    # pos_xbar
    pass_busy = np.ones(count, dtype=bool)
    accepted = zeros()
    stages = zeros()
    skid_valid = flags()
    skid_group = zeros()
    skid_round = zeros()
    metric_count = per_bank()
    index_count = per_bank()
    metric_room = per_bank(bool, True)
    address_room = per_bank(bool, True)
    leaves = per_bank(np.int64)
    write_pending = flags()
    read_enable = per_bank(bool)
    read_word = per_bank(np.int16)
    decision_tags = [flags() for _ in range(READ_STAGES)]
    decisions_waiting = zeros()

    # figures
    stats = {key: zeros() for key in ("position_peak", "dry", "metric_stalls", "index_stalls", "store_gaps",
                                      "decision_peak", "decisions_late")}
    bank_stats = {key: per_bank(np.int64) for key in ("metric_peak", "index_peak", "holds", "metric_arrivals",
                                                      "index_arrivals")}
    stats["position_overflow"] = flags()
    done = np.full(count, -1, dtype=np.int64)
    head_limit = batch.head_words.shape[2] - 1
    last_set = batch.set_kept.shape[1] - 1
    last_group = batch.totals.shape[1] - 1
    head_flat = batch.head_words.reshape(-1)
    head_base = (rows[:, None] * BANKS + banks[None, :]) * (head_limit + 1)
    totals_flat = batch.totals.reshape(-1, BANKS)
    hits_flat = batch.set_hits.reshape(-1, BANKS)
    kept_flat = batch.set_kept.reshape(-1)
    set_rows = rows * (last_set + 1)
    group_rows = rows * (last_group + 1)
    no_writes = np.zeros((count, BANKS), dtype=np.int8)

    cycle = 1
    while pass_busy.any() and cycle <= cycle_limit:
        # cell_store
        cells_count = np.minimum(remaining, lanes)
        cells_valid = (remaining != 0) & (available >= cells_count)
        issue = (pairs_left != 0) & (reserved <= sizes.store_buffer - 4)
        landed = store_pipe[-1]

        # bit_perm loop and position queue
        generating = (cycle >= 3) & (set_index < batch.sets)
        pushed = np.where(set_push, set_kept, 0)
        stats["position_overflow"] |= pass_busy & (entries + pushed > sizes.position_queue)
        np.maximum(stats["position_peak"], entries + pushed, out=stats["position_peak"])
        queue_room = entries + pushed <= sizes.position_queue - sizes.candidates
        address_take = pass_busy & address_valid & every_bank(address_room)
        advance = generating & queue_room & (~address_valid | address_take)

        # lanes and bank groups
        pass_left = accepted < batch.groups
        lane_group = (stages >> (LANE_LATENCY - 1)) & 1 == 1
        lane_enable = pass_busy & ~skid_valid & ~(lane_group & ~perm_valid)
        accept = cells_valid & lane_enable & pass_left
        take = lane_enable & lane_group
        present = pass_busy & (skid_valid | (lane_group & perm_valid))
        load = ((entries >= group) | (~generating & ~set_push & (entries != 0))) & (~perm_valid | take)
        loaded = np.where(load, np.minimum(entries, group), 0)

        source = np.where(skid_valid, skid_group, perm_group)
        rounds = np.where(skid_valid, skid_round, 0)
        total = totals_flat[group_rows + np.minimum(source, last_group)]
        push = present & every_bank(metric_room)
        first_rank = (BANK_WRITES * rounds).astype(np.int8)[:, None]
        complete = every_bank(total <= first_rank + BANK_WRITES)
        metric_in = np.where(push[:, None], np.minimum(np.maximum(total - first_rank, 0), BANK_WRITES), no_writes)
        index_in = np.where(address_take[:, None], hits_flat[set_rows + np.minimum(address_set, last_set)],
                            no_writes)

        # bank queues, whose head write waits while port a reads its word
        head = head_flat[head_base + np.minimum(leaves, head_limit)]
        hold = read_enable & (head == read_word)
        paired = (metric_count != 0) & (index_count != 0)
        leaving = paired & ~hold
        metric_next = metric_count - leaving + metric_in
        index_next = index_count - leaving + index_in
        np.maximum(bank_stats["metric_peak"], metric_next, out=bank_stats["metric_peak"])
        np.maximum(bank_stats["index_peak"], index_next, out=bank_stats["index_peak"])

        queues_empty = ~some_bank((metric_count != 0) | (index_count != 0))
        pass_done = pass_busy & ~pass_left & (stages == 0) & ~skid_valid & queues_empty & ~write_pending

        stats["dry"] += pass_busy & ~skid_valid & lane_group & ~perm_valid
        stats["metric_stalls"] += present & ~push
        stats["index_stalls"] += pass_busy & address_valid & ~address_take
        stats["store_gaps"] += lane_enable & pass_left & ~cells_valid
        bank_stats["holds"] += paired & hold
        bank_stats["metric_arrivals"] += metric_in
        bank_stats["index_arrivals"] += index_in

        # decisions of the lower levels, landing READ_STAGES cycles after the accept into a fifo that the
        # lanes read at DECISION_STAGE
        consume = lane_enable & (((stages >> DECISION_STAGE) & 1) == 1) & batch.reads
        landing = decision_tags[-1]
        stats["decisions_late"] += consume & (decisions_waiting == 0) & ~landing
        decision_push = landing & ~(consume & (decisions_waiting == 0))
        decisions_waiting = decisions_waiting + decision_push - (consume & (decisions_waiting != 0))
        np.maximum(stats["decision_peak"], decisions_waiting, out=stats["decision_peak"])
        decision_tags = [accept & batch.reads] + decision_tags[:-1]

        # port a requests of the accepted group
        base = accepted * group
        offset = (banks[None, :] - base[:, None]) & 7
        read_next = (accept & batch.reads)[:, None] & (offset < group)
        word_next = ((base[:, None] + offset) >> 4).astype(np.int16)

        # registers
        used = np.where(accept, cells_count, 0)
        remaining = remaining - used
        available = available + 4 * landed - used
        reserved = reserved + 4 * issue - used
        pairs_left = pairs_left - issue
        store_pipe = [issue] + store_pipe[:-1]

        set_kept = np.where(advance, kept_flat[set_rows + np.minimum(set_index, last_set)], set_kept)
        set_push = advance
        address_set = np.where(advance, set_index, address_set)
        address_valid = advance | (address_valid & ~address_take)
        set_index = set_index + advance

        skid_group = np.where(skid_valid, skid_group, perm_group)
        skid_round = np.where(push, rounds + 1, rounds)
        skid_valid = present & ~(push & complete)

        entries = entries + pushed - loaded
        perm_group = np.where(load, loaded_groups, perm_group)
        loaded_groups = loaded_groups + load
        perm_valid = load | (perm_valid & ~take)

        stages = np.where(lane_enable, ((stages << 1) | accept) & full, stages)
        accepted = accepted + accept

        metric_count = metric_next
        index_count = index_next
        metric_room = metric_next <= sizes.metric_depth
        address_room = index_next <= sizes.index_depth
        leaves += leaving
        write_pending = some_bank(leaving)
        read_enable = read_next
        read_word = word_next

        done = np.where(pass_done & (done < 0), cycle, done)
        pass_busy = pass_busy & ~pass_done
        cycle += 1

    stats["metric_peak"] = bank_stats["metric_peak"].max(axis=1)
    stats["index_peak"] = bank_stats["index_peak"].max(axis=1)
    stats["metric_overflow"] = stats["metric_peak"] > sizes.metric_slots
    stats["index_overflow"] = stats["index_peak"] > sizes.index_slots
    stats["holds"] = bank_stats["holds"].sum(axis=1)
    stats["metric_arrivals"] = bank_stats["metric_arrivals"].sum(axis=1)
    stats["index_arrivals"] = bank_stats["index_arrivals"].sum(axis=1)
    stats["writes"] = leaves.sum(axis=1)
    stats["cycles"] = np.where(done >= 0, done + STREAM_LATENCY, -1)
    return stats


def name(n, n1, t0):
    return f"N {n} N1 {n1} multiplier {t0 or 'none'}"


def run(orbits, configs, sizes, bad=None):
    ordered = sorted(configs, key=lambda c: (c[0], c[2] or 0, c[1], c[3]))
    results = []
    cache = {}
    for start in range(0, len(ordered), BATCH):
        chunk = ordered[start:start + BATCH]
        batch = build_batch(orbits, chunk, sizes, cache, bad)
        cycle_limit = -(-max(c[0] for c in chunk) // sizes.lanes) + OVERHEAD_LIMIT + 64 - STREAM_LATENCY
        stats = simulate(batch, sizes, cycle_limit)
        for row, (n, n1, t0, reads) in enumerate(chunk):
            result = {key: value[row].item() for key, value in stats.items()}
            result.update(n=n, n1=n1, t0=t0, reads=reads, limit=-(-n // sizes.lanes) + OVERHEAD_LIMIT,
                          address_problem=batch.problems[row], bank_share=int(batch.totals[row].max()),
                          cycle_limit=cycle_limit)
            results.append(result)
    return results


def configurations(full_n1):
    # a pass without an interleaver meets no same-word hold, so it runs with decision reads only
    reads = (False, True)
    sweep_n = [(n, 0, t0, r) for t0 in MULTIPLIERS for n in range(64, 4097) for r in (reads if t0 else (True,))]
    sweep_n1 = [(4096, n1, t0, r) for t0 in MULTIPLIERS if t0 for n1 in range(32, 4096 - 31) for r in reads]
    extra = []
    if full_n1:
        for t0 in (13, 21):
            for n in range(64, 4097, full_n1):
                extra.extend((n, n1, t0, r) for n1 in range(32, n - 31) for r in reads)
    return [("every N, N1 = 0", sweep_n), ("N = 4096, every N1", sweep_n1), ("every N1 at sampled N", extra)]


def label(result):
    reads = "with decision reads" if result["reads"] else "without reads"
    return f"{name(result['n'], result['n1'], result['t0'])} {reads}"


CHECKS = (
    ("position queue overflow", lambda r, sizes: r["position_overflow"] != 0),
    ("metric queue overflow", lambda r, sizes: r["metric_overflow"] != 0),
    ("index queue overflow", lambda r, sizes: r["index_overflow"] != 0),
    ("did not finish", lambda r, sizes: r["cycles"] < 0),
    ("over the pass limit", lambda r, sizes: r["cycles"] > r["limit"]),
    ("not every metric paired and written once",
     lambda r, sizes: (r["metric_arrivals"] != 2 * r["n"]) | (r["index_arrivals"] != 2 * r["n"])
     | (r["writes"] != 2 * r["n"])),
    ("with a metric at the wrong code bit", lambda r, sizes: r["address_problem"] != 0),
    ("decision fifo overflow", lambda r, sizes: r["decision_peak"] > sizes.decision_fifo),
    ("with decisions late", lambda r, sizes: r["decisions_late"] != 0),
)
PEAKS = ("position_peak", "dry", "metric_peak", "metric_stalls", "index_peak", "index_stalls", "holds", "store_gaps",
         "decision_peak", "bank_share")


def columns(results):
    table = {key: np.array([r[key] for r in results], dtype=np.int64)
             for key in ENGINE_FIELDS if key not in ("t0", "address_problem")}
    table["t0"] = np.array([r["t0"] or 0 for r in results], dtype=np.int64)
    table["address_problem"] = np.array([PROBLEMS.index(r["address_problem"]) for r in results], dtype=np.int64)
    table["limit"] = np.array([r["limit"] for r in results], dtype=np.int64)
    return table


def row_label(table, row):
    return label({"n": int(table["n"][row]), "n1": int(table["n1"][row]), "t0": int(table["t0"][row]) or None,
                  "reads": bool(table["reads"][row])})


class Tally:
    # the figures of a sweep taken in order, chunk by chunk, where a later chunk replaces a figure only when it
    # exceeds it, so that each names the first pass that reaches it
    def __init__(self, keep_failures=False):
        self.passes = 0
        self.worst = {}
        self.longest = None
        self.margin = None
        self.failures = {}
        self.keep_failures = keep_failures
        self.failing = []

    def add(self, table, sizes):
        count = len(table["n"])
        if not count:
            return
        self.passes += count
        for key in PEAKS:
            row = int(np.argmax(table[key]))
            if key not in self.worst or table[key][row] > self.worst[key][0]:
                self.worst[key] = (int(table[key][row]), row_label(table, row))
        finished = np.flatnonzero(table["cycles"] >= 0)
        if len(finished):
            row = finished[np.argmax(table["cycles"][finished])]
            if self.longest is None or table["cycles"][row] > self.longest[0]:
                self.longest = (int(table["cycles"][row]), row_label(table, row), int(table["limit"][row]))
            margins = table["limit"][finished] - table["cycles"][finished]
            row = finished[np.argmin(margins)]
            if self.margin is None or margins.min() < self.margin[0]:
                self.margin = (int(margins.min()), row_label(table, row))
        failed = np.zeros(count, dtype=np.int64)
        for bit, (kind, test) in enumerate(CHECKS):
            hits = np.asarray(test(table, sizes), dtype=bool)
            if hits.any():
                entry = self.failures.setdefault(kind, [0, row_label(table, int(np.argmax(hits)))])
                entry[0] += int(hits.sum())
                failed |= hits.astype(np.int64) << bit
        if self.keep_failures:
            self.failing += [(int(table["n"][row]), int(table["n1"][row]), int(table["t0"][row]),
                              int(table["reads"][row]), int(table["cycles"][row]), int(table["limit"][row]),
                              int(failed[row])) for row in np.flatnonzero(failed)]

    def merge(self, other):
        self.passes += other.passes
        for key, value in other.worst.items():
            if key not in self.worst or value[0] > self.worst[key][0]:
                self.worst[key] = value
        if other.longest and (self.longest is None or other.longest[0] > self.longest[0]):
            self.longest = other.longest
        if other.margin and (self.margin is None or other.margin[0] < self.margin[0]):
            self.margin = other.margin
        for kind, (count, first) in other.failures.items():
            self.failures.setdefault(kind, [0, first])[0] += count
        self.failing += other.failing

    def report(self, title, sizes):
        worst = self.worst
        print(f"  {title}: {self.passes} passes")
        if not self.passes:
            return [f"{title}: no passes"]
        print(f"    position queue peak {worst['position_peak'][0]} of {sizes.position_queue},"
              f" most dry cycles {worst['dry'][0]} ({worst['dry'][1]})")
        print(f"    metric queue peak {worst['metric_peak'][0]}"
              f" (depth {sizes.metric_depth}, {sizes.metric_slots} entries),"
              f" most stall cycles {worst['metric_stalls'][0]} ({worst['metric_stalls'][1]})")
        print(f"    index queue peak {worst['index_peak'][0]}"
              f" (depth {sizes.index_depth}, {sizes.index_slots} entries),"
              f" most stall cycles {worst['index_stalls'][0]} ({worst['index_stalls'][1]})")
        print(f"    most same-word holds {worst['holds'][0]} ({worst['holds'][1]}),"
              f" most store gaps {worst['store_gaps'][0]}")
        print(f"    decision fifo peak {worst['decision_peak'][0]} of {sizes.decision_fifo}"
              f" ({worst['decision_peak'][1]})")
        print(f"    largest share of one bank in a group {worst['bank_share'][0]} of {sizes.group}"
              f" ({worst['bank_share'][1]})")
        if self.longest:
            print(f"    longest pass {self.longest[0]} cycles ({self.longest[1]}, limit {self.longest[2]}),"
                  f" least margin {self.margin[0]} ({self.margin[1]})")
        return [f"{title}: {self.failures[kind][0]} passes {kind}, first {self.failures[kind][1]}"
                for kind, _ in CHECKS if kind in self.failures]


def summarize(title, results, sizes):
    tally = Tally()
    tally.add(columns(results), sizes)
    return tally.report(title, sizes)


def prove_lanes(lanes, full_n1=0, bad=None, limit=None, orbits=None):
    orbits = orbits or Orbits()
    sweeps = configurations(full_n1)
    if limit:
        sweeps = [(title, configs[::max(1, len(configs) // limit) | 1]) for title, configs in sweeps]
    sizes = rtl_sizes(lanes)
    if bad == "short-index-queue":
        sizes = replace(sizes, index_slots=sizes.index_slots - 1)
    print(f"LANES {lanes}: {sizes.candidates} candidates a cycle, position queue {sizes.position_queue},"
          f" metric queues {sizes.metric_depth} + {BANK_WRITES}, index queues {sizes.index_depth}"
          f" + {index_writes(lanes)}")
    failures = []
    for title, configs in sweeps:
        if configs:
            failures += [f"LANES {lanes}, {f}" for f in summarize(title, run(orbits, configs, sizes, bad), sizes)]
    return failures


def captured(arguments):
    with contextlib.redirect_stdout(io.StringIO()) as text:
        failures = prove_lanes(*arguments)
    return text.getvalue(), failures


def call(task):
    function, arguments = task
    return function(arguments)


def prove(orbits, lanes_list, full_n1, bad=None, limit=None):
    failures = []
    for lanes in lanes_list:
        failures += prove_lanes(lanes, full_n1, bad, limit, orbits)
    return failures


def engine_sizes(sizes):
    return ",".join(str(value) for value in (sizes.lanes, sizes.metric_depth, sizes.metric_slots, sizes.index_depth,
                                             sizes.index_slots, sizes.position_queue, sizes.candidates,
                                             sizes.store_buffer, sizes.decision_fifo))


def engine_ready():
    if not ENGINE.exists():
        return f"no engine at {ENGINE}, which make builds from {ENGINE_SOURCE.name}"
    if ENGINE.stat().st_mtime < ENGINE_SOURCE.stat().st_mtime:
        return f"the engine at {ENGINE} is older than {ENGINE_SOURCE.name}, which make rebuilds"
    return None


def run_engine(runs, lanes, bad=None, add_cycle=False):
    # each run is N, the first and last N1, the multiplier (0 for none), a mask of the reads (1 without, 2 with)
    # and the cycle limit, and gives its passes in the order N1, then reads
    command = [str(ENGINE), "--sizes", engine_sizes(rtl_sizes(lanes))]
    if bad:
        command += ["--bad", bad]
    if add_cycle:
        command.append("--add-cycle")
    text = "".join(" ".join(str(value) for value in run) + "\n" for run in runs)
    finished = subprocess.run(command, input=text.encode(), capture_output=True)

    expected = {key: [] for key in ("n", "n1", "t0", "reads")}
    for n, first, last, t0, mask, _ in runs:
        reads = [r for r in (0, 1) if mask >> r & 1]
        n1 = np.repeat(np.arange(first, last + 1), len(reads))
        expected["n"].append(np.full(len(n1), n))
        expected["n1"].append(n1)
        expected["t0"].append(np.full(len(n1), t0))
        expected["reads"].append(np.tile(reads, last - first + 1))
    expected = {key: np.concatenate(value) if value else np.zeros(0, dtype=np.int64) for key, value in expected.items()}
    record = 4 * len(ENGINE_FIELDS)
    if finished.returncode or len(finished.stdout) != record * len(expected["n"]):
        raise RuntimeError(f"engine exit {finished.returncode} with {len(finished.stdout) // record} of"
                           f" {len(expected['n'])} passes: {finished.stderr.decode().strip()}")
    records = np.frombuffer(finished.stdout, dtype=np.int32).reshape(-1, len(ENGINE_FIELDS))
    table = {key: records[:, column].astype(np.int64) for column, key in enumerate(ENGINE_FIELDS)}
    if not all(np.array_equal(table[key], value) for key, value in expected.items()):
        raise RuntimeError("engine records out of order")
    table["limit"] = -(-table["n"] // lanes) + OVERHEAD_LIMIT
    return table


def engine_cycle_limit(n, lanes):
    return -(-n // lanes) + OVERHEAD_LIMIT + 64 - STREAM_LATENCY


ENGINE_SWEEPS = ("every N, N1 = 0", "every N and N1")
SWEEP_N = np.arange(64, 4097)


def sweep_counts(title):
    # passes at each N, in the order of run(): N, multiplier, N1, reads
    if title == ENGINE_SWEEPS[0]:
        return np.full(len(SWEEP_N), 5)
    return 4 * (SWEEP_N - 63)


def sweep_pass(title, n, place):
    if title == ENGINE_SWEEPS[0]:
        t0, reads = ((None, True), (13, False), (13, True), (21, False), (21, True))[place]
        return n, 0, t0, reads
    span = 2 * (n - 63)
    return n, 32 + place % span // 2, (13, 21)[place // span], place % 2 == 1


def sample_passes(title, count):
    counts = sweep_counts(title)
    ends = np.cumsum(counts)
    chosen = np.unique(np.linspace(0, ends[-1] - 1, min(count, ends[-1])).astype(np.int64))
    rows = np.searchsorted(ends, chosen, side="right")
    return [sweep_pass(title, int(SWEEP_N[row]), int(index - ends[row] + counts[row]))
            for row, index in zip(rows, chosen)]


def pass_run(config, lanes):
    n, n1, t0, reads = config
    return n, n1, n1, t0 or 0, 2 if reads else 1, engine_cycle_limit(n, lanes)


def sweep_units(title, lanes, sample):
    if sample:
        passes = sample_passes(title, sample)
        return [[pass_run(c, lanes) for c in passes[start:start + 100]] for start in range(0, len(passes), 100)]
    if title == ENGINE_SWEEPS[0]:
        return [[(n, 0, 0, t0 or 0, 3 if t0 else 2, engine_cycle_limit(n, lanes)) for n in SWEEP_N[start:start + 64]
                 for t0 in MULTIPLIERS] for start in range(0, len(SWEEP_N), 64)]
    return [[(n, 32, n - 32, t0, 3, engine_cycle_limit(n, lanes)) for t0 in MULTIPLIERS if t0] for n in SWEEP_N]


def engine_unit(arguments):
    runs, lanes, bad, keep_failures = arguments
    sizes = rtl_sizes(lanes)
    if bad == "short-index-queue":
        sizes = replace(sizes, index_slots=sizes.index_slots - 1)
    tally = Tally(keep_failures)
    tally.add(run_engine([tuple(int(v) for v in run) for run in runs], lanes, bad), sizes)
    return tally


def sweep_lanes(lanes, pool, bad=None, sample=0):
    sizes = rtl_sizes(lanes)
    if bad == "short-index-queue":
        sizes = replace(sizes, index_slots=sizes.index_slots - 1)
    started = time.time()
    print(f"LANES {lanes} through the engine: {sizes.candidates} candidates a cycle, position queue"
          f" {sizes.position_queue}, metric queues {sizes.metric_depth} + {BANK_WRITES}, index queues"
          f" {sizes.index_depth} + {index_writes(lanes)}")
    failures = []
    failing = []
    for title in ENGINE_SWEEPS:
        units = sweep_units(title, lanes, sample)

        # the longest units go first, and the tallies merge in sweep order
        order = sorted(range(len(units)), key=lambda u: -sum(r[0] * (r[2] - r[1] + 1) for r in units[u]))
        tallies = [None] * len(units)
        work = [(units[u], lanes, bad, True) for u in order]
        for u, tally in zip(order, pool.imap(engine_unit, work)):
            tallies[u] = tally
        total = Tally()
        for tally in tallies:
            total.merge(tally)
        failures += [f"LANES {lanes}, {f}" for f in total.report(title, sizes)]
        failing += [(lanes, title) + row for row in total.failing]
    print(f"  {len(failing)} failing passes, run time {time.time() - started:.0f} s")
    return failures, failing


def write_failing(path, failing):
    with open(path, "w") as stream:
        stream.write("lanes\tsweep\tn\tn1\tmultiplier\treads\tcycles\tlimit\tchecks\n")
        for lanes, title, n, n1, t0, reads, cycles, limit, checks in failing:
            kinds = ", ".join(kind for bit, (kind, _) in enumerate(CHECKS) if checks >> bit & 1)
            stream.write(f"{lanes}\t{title}\t{n}\t{n1}\t{t0 or 'none'}\t{reads}\t{cycles}\t{limit}\t{kinds}\n")


# passes that lie just over a power of two at four lanes, and at N = 4065 those that miss the limit there with
# queues of 256 entries
CROSS_CHECK_PASSES = [(3096, 2064, t0, reads) for t0 in (13, 21) for reads in (False, True)] + [
    (4065, n1, t0, reads) for n1 in (0, 32, 1000, 2032, 2744, 2756, 2796, 4033) for t0 in (13, 21)
    for reads in (False, True)]


def cross_check_lanes(arguments):
    lanes, count, add_cycle = arguments
    sizes = rtl_sizes(lanes)
    passes = set(CROSS_CHECK_PASSES + sample_passes(ENGINE_SWEEPS[1], count) +
                 sample_passes(ENGINE_SWEEPS[0], max(count // 20, 1)))
    results = run(Orbits(), sorted(passes, key=lambda c: (c[0], c[2] or 0, c[1], c[3])), sizes)
    table = run_engine([(r["n"], r["n1"], r["n1"], r["t0"] or 0, 2 if r["reads"] else 1, r["cycle_limit"])
                        for r in results], lanes, add_cycle=add_cycle)
    reference = columns(results)
    failures = []
    for key in ENGINE_FIELDS:
        rows = np.flatnonzero(reference[key] != table[key])
        if len(rows):
            failures.append(f"LANES {lanes}, cross-check: {len(rows)} passes with {key} unequal, first"
                            f" {row_label(reference, rows[0])} (NumPy {reference[key][rows[0]]},"
                            f" engine {table[key][rows[0]]})")
    outcome = f"{len(failures)} of {len(ENGINE_FIELDS)} figures unequal" if failures else "every figure equal"
    return f"LANES {lanes} cross-check: {len(results)} passes through both engines, {outcome}\n", failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--full-n1", type=int, default=0,
                        help="also sweep every N1 for every Nth frame length")
    parser.add_argument("--bad", choices=sorted(BAD_CASES),
                        help="run a broken design on a sample of the passes, which the proof must reject")
    parser.add_argument("--sample", type=int, default=0, help="passes of each sweep, spread evenly")
    parser.add_argument("--jobs", type=int, help="processes (default NUM_CORES)")
    parser.add_argument("--every-n1", action="store_true",
                        help="run every pass at every N and N1 through the compiled engine instead")
    parser.add_argument("--figures-only", type=int, nargs="*", default=[],
                        help="lanes whose failing passes are listed as misses and do not fail the run")
    parser.add_argument("--failing", help="with --every-n1, file that lists every failing pass")
    parser.add_argument("--cross-check", type=int, default=4000,
                        help="passes of the new sweep at each LANES run through both engines")
    parser.add_argument("--cross-check-only", action="store_true", help="run the cross-check alone")
    parser.add_argument("--perturb-engine", action="store_true",
                        help="add one cycle to every pass in the engine alone, which the cross-check must reject")
    parser.add_argument("--queue-depth", type=int,
                        help="with --every-n1, a trial of metric queues this deep (index queues as much deeper as"
                             " the RTL's), whose results are figures only")
    parser.add_argument("--frame-lengths", type=int, nargs="+",
                        help="with --every-n1, a trial over these N alone, whose results are figures only")
    arguments = parser.parse_args()
    global SWEEP_N
    if arguments.queue_depth or arguments.frame_lengths:
        if not arguments.every_n1:
            parser.error("--queue-depth and --frame-lengths need --every-n1")
        arguments.figures_only = list(arguments.lanes)
        if arguments.queue_depth:
            QUEUE_TRIAL.update({lanes: arguments.queue_depth for lanes in arguments.lanes})
        if arguments.frame_lengths:
            SWEEP_N = np.array(sorted(set(arguments.frame_lengths)))
        print(f"trial, figures only: metric queue depth {arguments.queue_depth or 'of the RTL'},"
              f" N {'every' if not arguments.frame_lengths else ' '.join(map(str, SWEEP_N))}")
    cores = int(os.environ.get("NUM_CORES", "1"))

    started = time.time()
    failures = []
    misses = []
    miss_lanes = []
    if arguments.every_n1 or arguments.cross_check_only or (arguments.cross_check and not arguments.bad):
        problem = engine_ready()
        if problem:
            print(f"FAIL {problem}")
            return 1
    sample = arguments.sample or (400 if arguments.bad else 0)
    if arguments.bad:
        print(f"bad case: {BAD_CASES[arguments.bad]}")
    if arguments.every_n1:
        failing = []
        with multiprocessing.Pool(arguments.jobs or cores) as pool:
            for lanes in arguments.lanes:
                found, passes = sweep_lanes(lanes, pool, arguments.bad, sample)
                failing += passes
                if lanes in arguments.figures_only:
                    misses += found
                    miss_lanes += [str(lanes)] if found else []
                else:
                    failures += found
        if arguments.failing:
            write_failing(arguments.failing, failing)
            print(f"{len(failing)} failing passes listed in {arguments.failing}")
    else:
        # the proof of each LANES and the cross-checks share one pool, the longest first
        tasks = []
        if not arguments.cross_check_only:
            tasks += [(captured, (lanes, arguments.full_n1, arguments.bad, sample)) for lanes in arguments.lanes]
        if arguments.cross_check_only or (arguments.cross_check and not arguments.bad):
            tasks += [(cross_check_lanes, (lanes, arguments.cross_check, arguments.perturb_engine))
                      for lanes in arguments.lanes]
        with multiprocessing.Pool(min(arguments.jobs or cores, len(tasks))) as pool:
            for text, found in pool.map(call, tasks, chunksize=1):
                print(text, end="")
                failures += found
    print(f"run time {time.time() - started:.0f} s")
    for miss in misses:
        print(f"MISS {miss}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if misses:
        print(f"PASS, with the misses at LANES {' and '.join(miss_lanes)} listed as figures")
        return 0
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
