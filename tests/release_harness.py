#!/usr/bin/env python3
# builds tests/release_harness.sv around a revision's rtl and release 1.0.1's rtl of that revision, renamed
# release_*, and runs it from each start state of the lockstep run, with the harness's frames from the model
import argparse
import json
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from bench_assert import BenchError
from lockstep import ROOT, STARTS, build, run

sys.path.insert(0, str(ROOT / "model"))

import receiver
import standard
from config import FrameConfig, level_config, packet_beats

HARNESS = ROOT / "tests/release_harness.sv"
COMPARE = [ROOT / "tests/output_compare.sv"]
SUMMARY = re.compile(r"^HARNESS compared (\d+) clk_core and (\d+) clk_fe cycles, the control gate closed (\d+) times "
                     r"and reopened (\d+) times$")


def frame(qam, n, protection, **extra):
    levels = tuple(level_config(rate, rate, multiplier)
                   for rate, multiplier in zip(protection, standard.MULTIPLIERS[qam]))
    return FrameConfig(qam, n, 0, 1, levels, **extra)


# three frames at depth 1 whose metric streams differ in length, so that the decoder can tell them apart: a 64-QAM
# frame, a 16-QAM frame with one iteration and the clear bit, and a 64-QAM frame whose decoder ends every level halfway
FRAMES = [
    (frame(64, 64, standard.PROTECTION_64[1]), 0),
    (frame(16, 100, standard.PROTECTION_16[0], iterations=1, clear=True), 0),
    (frame(64, 72, standard.PROTECTION_64[2]), 1),
]


def frame_plusargs():
    plusargs = []
    for index, (config, halfway) in enumerate(FRAMES):
        beats = [-(-receiver.puncture_plan(config, level)[0] // 2) for level in config.levels]
        beats += [0] * (3 - len(beats))
        fields = [f"{beat:x}" for beat in packet_beats(config)] + [str(value) for value in [config.n, *beats, halfway]]
        plusargs.append(f"+frame{index}=" + ",".join(fields))
    return " ".join(plusargs)


def main():
    parser = argparse.ArgumentParser(description="The harness of the lockstep against release 1.0.1.")
    parser.add_argument("--design", required=True, help="design.json of the revision, whose testbench names bench_pkg")
    parser.add_argument("--copy", required=True, help="files.txt of release 1.0.1's rtl of that revision, renamed")
    parser.add_argument("--work", required=True, help="folder for the build and the logs")
    parser.add_argument("--label", default="harness", help="folder under --work for the logs")
    parser.add_argument("--starts", default="ones,random", help="start states: ones, random or both")
    parser.add_argument("--jobs", type=int, default=2, help="compile threads and runs at a time")
    arguments = parser.parse_args()

    start = time.monotonic()
    design_path = Path(arguments.design)
    copy_list = Path(arguments.copy)
    for path in [design_path, copy_list, HARNESS, *COMPARE]:
        if not path.exists():
            raise BenchError(f"{path} is missing")
    design = json.loads(design_path.read_text())
    packages = [name for name in design["bench"]["files"] if Path(name).name == "bench_pkg.sv"]
    if len(packages) != 1:
        raise BenchError(f"{design_path}: the bench names {len(packages)} files bench_pkg.sv, not one")
    copies = [Path(line) for line in copy_list.read_text().split()]
    missing = [str(path) for path in copies if not path.exists()]
    if missing or not copies:
        raise BenchError(f"release rtl missing: {', '.join(missing) or 'no files listed'}")
    starts = arguments.starts.split(",")
    if any(state not in STARTS for state in starts):
        raise BenchError(f"--starts {arguments.starts}: not a list of {', '.join(STARTS)}")

    sources = [(ROOT / name).resolve() for name in design["files"]] + copies
    sources += [(ROOT / packages[0]).resolve(), HARNESS]
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    binary, built = build(sources, "release_harness", work, arguments.jobs, design["bench"].get("timescale", "1ns/1ps"),
                          compare=COMPARE)
    print(f"{'built' if built else 'kept'} {binary} ({time.monotonic() - start:.0f} s)")

    folder = work / arguments.label
    folder.mkdir(parents=True, exist_ok=True)
    for log in folder.glob("*.log"):
        log.unlink()
    plusargs = frame_plusargs()
    period_ns = design["clocks"][0]["period_ns"]
    seconds = 4 * design["bench"]["seconds"]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda state: run(binary, plusargs, state, period_ns, folder, seconds, "harness"),
                                starts))

    failed = 0
    totals = [0, 0, 0, 0]
    for name, reason, elapsed, _, log in results:
        lines = log.read_text(errors="replace").splitlines()
        summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
        figures = [int(value) for value in summary[-1].groups()] if summary else [0, 0, 0, 0]
        if not reason and not summary:
            reason = "no HARNESS summary line"
        elif not reason and min(figures[2:]) == 0:
            reason = "the control gate never closed and reopened"
        if reason:
            failed += 1
            print(f"FAIL {name} ({elapsed:.1f} s): {reason} (log {log})")
        else:
            totals = [total + figure for total, figure in zip(totals, figures)]
            print(f"PASS {name} ({elapsed:.1f} s)")
        for line in lines:
            if line.startswith("HARNESS "):
                print(f"  {line}")
    print(f"release-harness: {len(results) - failed} passed, {failed} failed, {totals[0]} clk_core and {totals[1]} clk_fe "
          f"cycles compared, the control gate closed {totals[2]} times and reopened {totals[3]} times in "
          f"{time.monotonic() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BenchError as error:
        print(f"release-harness: {error}", file=sys.stderr)
        sys.exit(1)
