#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import compare_rtl
import standard

ROOT = Path(__file__).resolve().parent.parent
PHASES = ("pass", "copy", "stream")
HALF_RATE = 4
QUARTER_RATE = 0


def decoded_beats(n, n1, rate):
    first, second = standard.level_bits(n1, n - n1, standard.RATES[rate], standard.RATES[rate])
    return -(-(first + second) // 2)


# the final revision's passes of a 64-QAM frame as level, pruning set and whether the frame ends decisions by
# count: the first sweep prunes with the levels below, an iteration with every other level
PASSES = ((0, 0b000, 0), (1, 0b001, 0), (2, 0b011, 0), (0, 0b000, 1), (1, 0b001, 1), (2, 0b011, 1),
          (0, 0b110, 1), (1, 0b101, 1))


def line(n, n1, multiplier, level, rate, entry, high=1, low=0, delay=0, pruning=None, end_by_count=0):
    interleaver = compare_rtl.INTERLEAVER[multiplier]
    if pruning is None:
        pruning = (1 << level) - 1
    return (f"{n} {n1} {interleaver} {level} {pruning} {end_by_count} {rate} {rate} {decoded_beats(n, n1, rate)}"
            f" {entry} {high} {low} {delay}\n")


def pass_sweep(rng, count):
    # whole levels of every kind of pass, iteration passes among them, most with two protection parts
    lines = []
    for _ in range(count):
        n = rng.randint(64, 4096)
        n1 = rng.randint(32, n - 32) if rng.random() < 0.85 else 0
        level, pruning, end_by_count = rng.choice(PASSES)
        lines.append(line(n, n1, rng.choice([13, 21]), level, HALF_RATE, 0, pruning=pruning, end_by_count=end_by_count))
    return lines


def copy_sweep(rng, count):
    # every N without part A, then parts A or B of at most 160 cells, where a copy's reads and writes share words
    lines = [line(n, 0, multiplier, 0, HALF_RATE, 2) for n in range(64, 4097) for multiplier in (13, 21)]
    for _ in range(count):
        n = rng.randint(96, 4096)
        small = rng.randint(32, min(160, n - 64))
        lines.append(line(n, small if rng.random() < 0.5 else n - small, rng.choice([13, 21]), 0, HALF_RATE, 2))
    return lines


def stream_sweep(sizes):
    # rate 1/4 writes a decision into every bank for each decoded beat; m_metric_tready repeats high and low runs,
    # and the decoder offers a beat in every cycle from a delay after the level's first metric beat
    return [line(n, 0, 13, 0, QUARTER_RATE, 1, high, low, delay)
            for n in sizes for high in range(1, 5) for low in range(0, 5) for delay in range(12)]


def run(binary, lines, jobs):
    # each probe reads its share of the levels from a file and writes to one, so that no pipe fills
    chunks = [lines[k::jobs] for k in range(jobs)]
    rows = []
    with tempfile.TemporaryDirectory() as folder:
        probes = []
        for k, chunk in enumerate(chunks):
            source = Path(folder) / f"levels{k}.txt"
            source.write_text("".join(chunk))
            with open(source) as levels, open(Path(folder) / f"peaks{k}.txt", "w") as peaks:
                probes.append(subprocess.Popen([str(binary)], stdin=levels, stdout=peaks, stderr=subprocess.STDOUT))
        for k, (probe, chunk) in enumerate(zip(probes, chunks)):
            probe.wait()
            text = (Path(folder) / f"peaks{k}.txt").read_text()
            found = [row.split() for row in text.splitlines() if row.startswith("peaks ")]
            if probe.returncode or len(found) != len(chunk):
                sys.exit(f"the queue probe stopped after {len(found)} of {len(chunk)} levels (exit {probe.returncode})"
                         f" {text.strip()[-400:]}")
            rows += found
    results = []
    for row in rows:
        at = row.index("pass")
        figures = {"config": " ".join(row[1:at])}
        figures.update({name: int(row[row.index(name) + 1]) for name in PHASES + ("dry", "share", "errors")})
        figures["banks"] = [int(value) for value in row[row.index("banks") + 1:row.index("banks") + 9]]
        results.append(figures)
    return results


def summary(title, results, phases):
    print(f"{title}: {len(results)} levels")
    for phase in phases:
        top = max(results, key=lambda r: r[phase])
        print(f"  largest {phase} queue count {top[phase]} (N N1 interleaver level pruning end_by_count rate rate"
              f" beats entry high low delay: {top['config']})")
    banks = [max(r["banks"][bank] for r in results) for bank in range(8)]
    print(f"  largest count in banks 0 to 7: {' '.join(str(b) for b in banks)}")
    print(f"  cycles with the lanes waiting for a bank group: {sum(r['dry'] for r in results)}")
    print(f"  largest share of one bank in a group: {max(r['share'] for r in results)}")
    return sum(r["errors"] for r in results)


def main():
    parser = argparse.ArgumentParser(description="Largest bank queue counts of the RTL in each phase.")
    parser.add_argument("--lanes", type=int, choices=[2, 3, 4], default=2)
    parser.add_argument("--passes", type=int, default=2000, help="random whole levels")
    parser.add_argument("--copies", type=int, default=2000, help="random copies with a small part, after every N")
    parser.add_argument("--sizes", type=int, nargs="+", default=[64, 100, 200, 256, 300, 512, 1000, 2049])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2, help="threads of the build and probes run at once")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "model_rtl")
    arguments = parser.parse_args()

    started = time.time()
    arguments.work.mkdir(parents=True, exist_ok=True)
    binary = compare_rtl.build(arguments.lanes, arguments.work, arguments.threads, "queue_probe")
    print(f"LANES {arguments.lanes}")
    rng = random.Random(arguments.seed)
    errors = summary("whole levels", run(binary, pass_sweep(rng, arguments.passes), arguments.threads), PHASES)
    errors += summary("copies", run(binary, copy_sweep(rng, arguments.copies), arguments.threads), ("copy",))
    errors += summary("streams", run(binary, stream_sweep(arguments.sizes), arguments.threads), ("stream",))
    print(f"run time {time.time() - started:.0f} s")
    if errors:
        print(f"FAIL {errors} failed assertions")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
