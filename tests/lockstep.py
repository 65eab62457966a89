#!/usr/bin/env python3
# a design under its own testbench with a renamed copy of another rtl beside it on the same inputs: the base revision
# with the final rtl on copies of the base cases with the iteration field cleared, or a revision with release
# 1.0.1's rtl of the same revision on its cases as they are
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from bench_assert import FAILURE, GATE_MODEL, BenchError, kit_models

ROOT = Path(__file__).resolve().parent.parent
COMPARE = [ROOT / "tests/output_compare.sv", ROOT / "tests/lockstep_compare.sv"]
CASE_FILES = ["input.hex", "metrics.hex", "decoded.hex", "case.txt"]
SUMMARY = re.compile(r"^LOCKSTEP compared (\d+) clk_core cycles and (\d+) clk_fe cycles$")
DIFFERENCE = re.compile(r"^LOCKSTEP DIFF ")

# beat 0 of a configuration packet: tuser (bit 32) with beat index 0 (bits 22:20); the iteration field is bits 19:17
ITERATION_SHIFT = 17

# a random start gives each copy its own state, so the outputs must agree from the reset whatever the copies held
STARTS = {"ones": ["+verilator+rand+reset+1"], "random": ["+verilator+rand+reset+2"]}


def build(sources, top, work, jobs, timescale="1ns/1ps", defines=(), compare=COMPARE):
    folders = sorted({path.parent for path in sources})
    sources = [*sources, *compare]
    models = kit_models()
    if shutil.which("verilator") is None:
        raise BenchError("verilator is not installed")

    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               *[f"-D{define}" for define in defines],
               "--Mdir", str(work / "obj"), "--top-module", top, "-o", "lockstep",
               *[f"-I{folder}" for folder in folders], *map(str, models), str(GATE_MODEL), *map(str, sources)]

    # the build is kept while its command and every source are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [*models, GATE_MODEL, *sources]:
        digest.update(path.read_bytes())
    stamp = work / "build.sha256"
    binary = work / "obj/lockstep"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary, False

    stamp.unlink(missing_ok=True)
    log = work / "build.log"
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not binary.exists():
        print("\n".join(log.read_text(errors="replace").splitlines()[-20:]), file=sys.stderr)
        raise BenchError(f"verilator failed with status {result.returncode} (log {log})")
    stamp.write_text(digest.hexdigest())
    return binary, True


def copy_case(cases, test, target, settings, late_levels, early_levels, clear=True):
    # every packet's iteration field is cleared, unless clear is false, then set where settings name the packet
    source = cases / test
    if not (source / "input.hex").exists():
        raise BenchError(f"no case {source}")
    target.mkdir(parents=True, exist_ok=True)
    for name in CASE_FILES:
        shutil.copy(source / name, target / name)

    lines = (source / "input.hex").read_text().splitlines()
    packets = 0
    cleared = 0
    for number, line in enumerate(lines):
        if line.startswith("//"):
            continue
        value = int(line, 16)
        if not (value >> 32) & 1 or (value >> 20) & 7:
            continue
        field = (value >> ITERATION_SHIFT) & 7
        if clear:
            cleared += field != 0
            value &= ~(7 << ITERATION_SHIFT)
        if packets in settings:
            value &= ~(7 << ITERATION_SHIFT)
            value |= settings.pop(packets) << ITERATION_SHIFT
        lines[number] = f"{value:0{len(line)}x}"
        packets += 1
    if settings:
        raise BenchError(f"{test} has {packets} packets, fewer than the packet {min(settings)} to set")
    (target / "input.hex").write_text("\n".join(lines) + "\n")

    # a late s_dec_last: the beat that completes a level loses it, and one more beat brings it; an early one: the
    # level's second half of beats is left out, and its last kept beat has s_dec_last
    lines = (source / "decoded.hex").read_text().splitlines()
    moved = []
    level = 0
    start = 0
    for line in lines:
        value = 0 if line.startswith("//") else int(line, 16)
        if value & 0x4 and not value & 0x8:
            if level in late_levels:
                line = f"{value & 0x3:x}\n4"
                late_levels.discard(level)
            elif level in early_levels:
                kept = (len(moved) - start + 1) // 2
                if kept == 0:
                    raise BenchError(f"{test}: level {level} has one beat, too few to end early")
                moved = moved[:start + kept]
                line = f"{int(moved.pop(), 16) | 0x4:x}"
                early_levels.discard(level)
            level += 1
            start = len(moved) + 1
        elif line.startswith("//"):
            start = len(moved) + 1
        moved.append(line)
    if late_levels or early_levels:
        raise BenchError(f"{test} has {level} levels, fewer than the level {min(late_levels | early_levels)} to change")
    (target / "decoded.hex").write_text("\n".join(moved) + "\n")
    return packets, cleared


def run(binary, plusargs, start_state, period_ns, folder, seconds, label=None):
    label = label or ",".join(argument.lstrip("+") for argument in plusargs.split())
    name = f"{label},start={start_state}"
    log = folder / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", *STARTS[start_state], *plusargs.split(), "+lockstep_counts",
               f"+period_ns={period_ns}"]
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder, timeout=seconds)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    elapsed = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()
    differences = [line.strip() for line in lines if DIFFERENCE.match(line)]
    failures = [line.strip() for line in lines if FAILURE.search(line)]
    counts = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    closing = [line.strip() for line in lines if not line.startswith("- ") and not SUMMARY.match(line)]
    cycles = (int(counts[-1].group(1)), int(counts[-1].group(2))) if counts else (0, 0)
    if status is None:
        reason = f"ran past {seconds} s"
    elif differences:
        reason = differences[0]
    elif failures:
        reason = failures[0]
    elif status != 0:
        reason = f"exit status {status}"
    elif not closing or closing[-1] != "BENCH PASS":
        reason = "no BENCH PASS as the last line"
    elif not counts or min(cycles) == 0:
        reason = "no compared cycles in one of the clocks"
    else:
        reason = ""
    return name, reason, elapsed, cycles, log


def main():
    parser = argparse.ArgumentParser(description="A design and a renamed copy of another rtl in lockstep under the "
                                                 "design's testbench.")
    parser.add_argument("--base", "--design", dest="base", required=True,
                        help="design.json of the design and its testbench (the base revision's copy)")
    parser.add_argument("--final", "--copy", dest="final", required=True,
                        help="files.txt of the renamed rtl beside it (the final rtl)")
    parser.add_argument("--copy-top", default="final_drm_demap", help="top module of the renamed rtl")
    parser.add_argument("--labels", default="base,final", help="names of the design and the copy in a difference line")
    parser.add_argument("--keep-field", action="store_true", help="run the cases with their iteration fields as they are")
    parser.add_argument("--work", required=True, help="folder for the build")
    parser.add_argument("--label", default="clear", help="folder under --work for the cases and the logs")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="run only these entries of the plusargs (default: every entry)")
    parser.add_argument("--set-iterations", action="append", default=[], metavar="TEST:PACKET=VALUE",
                        help="set the iteration field of one packet of a case (packets counted from 0)")
    parser.add_argument("--late-last", action="append", default=[], metavar="TEST:LEVEL",
                        help="move s_dec_last of one level of a case's decoded.hex to an extra beat (levels from 0)")
    parser.add_argument("--early-last", action="append", default=[], metavar="TEST:LEVEL",
                        help="end one level of a case's decoded.hex with s_dec_last halfway through its beats")
    parser.add_argument("--starts", default="ones,random", help="start states of each run: ones, random or both")
    parser.add_argument("--jobs", type=int, default=2, help="compile threads and runs at a time")
    arguments = parser.parse_args()

    start = time.monotonic()
    base = Path(arguments.base)
    if not base.exists():
        raise BenchError(f"{base} is missing")
    design = json.loads(base.read_text())
    data = design["bench"].get("data", [])
    if len(data) != 1 or not (ROOT / data[0]).is_dir():
        raise BenchError(f"{base}: the bench's data is not one folder of cases")
    cases = (ROOT / data[0]).resolve()
    final_list = Path(arguments.final)
    if not final_list.exists():
        raise BenchError(f"{final_list} is missing")
    final_files = [Path(line) for line in final_list.read_text().split()]
    missing = [str(path) for path in final_files if not path.exists()]
    if missing or not final_files:
        raise BenchError(f"final rtl missing: {', '.join(missing) or 'no files listed'}")

    entries = design["bench"]["plusargs"]
    for entry in arguments.run:
        if entry not in entries:
            raise BenchError(f"--run {entry}: not an entry of the bench's plusargs")
    if arguments.run:
        entries = arguments.run

    starts = arguments.starts.split(",")
    if not starts or any(start not in STARTS for start in starts):
        raise BenchError(f"--starts {arguments.starts}: not a list of {', '.join(STARTS)}")

    settings = {}
    for entry in arguments.set_iterations:
        match = re.fullmatch(r"(\w+):(\d+)=([0-7])", entry)
        if not match:
            raise BenchError(f"--set-iterations {entry}: not TEST:PACKET=VALUE with a value from 0 to 7")
        settings.setdefault(match.group(1), {})[int(match.group(2))] = int(match.group(3))

    labels = arguments.labels.split(",")
    if len(labels) != 2 or not all(re.fullmatch(r"\w+", label) for label in labels):
        raise BenchError(f"--labels {arguments.labels}: not two names")

    late = {}
    early = {}
    for option, values, table in [("--late-last", arguments.late_last, late), ("--early-last", arguments.early_last, early)]:
        for entry in values:
            match = re.fullmatch(r"(\w+):(\d+)", entry)
            if not match:
                raise BenchError(f"{option} {entry}: not TEST:LEVEL")
            table.setdefault(match.group(1), set()).add(int(match.group(2)))

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    folder = work / arguments.label
    shutil.rmtree(folder, ignore_errors=True)
    tests = []
    for plusargs in entries:
        test = re.search(r"\+test=(\w+)", plusargs)
        if not test:
            raise BenchError(f"{plusargs}: no +test=")
        tests.append(test.group(1))
    for test in sorted(set(tests)):
        chosen = settings.pop(test, {})
        levels = late.pop(test, set())
        cut = early.pop(test, set())
        packets, cleared = copy_case(cases, test, folder / "tests/cases" / test, dict(chosen), set(levels), set(cut),
                                     not arguments.keep_field)
        changed = "".join(f", then packet {packet} set to {value}" for packet, value in sorted(chosen.items()))
        changed += "".join(f", s_dec_last of level {level} late" for level in sorted(levels))
        changed += "".join(f", s_dec_last of level {level} early" for level in sorted(cut))
        field = "the field kept" if arguments.keep_field else f"the field cleared in {cleared}"
        print(f"case {test}: {packets} packets, {field}{changed}")
    if settings or late or early:
        raise BenchError(f"--set-iterations, --late-last or --early-last names no run's case: "
                         f"{', '.join([*settings, *late, *early])}")

    sources = [(ROOT / name).resolve() for name in design["files"]]
    sources += final_files
    sources += [(ROOT / name).resolve() for name in design["bench"]["files"]]
    defines = [f"LOCKSTEP_COPY={arguments.copy_top}", f'LOCKSTEP_FIRST="{labels[0]}"', f'LOCKSTEP_SECOND="{labels[1]}"']
    binary, built = build(sources, design["bench"]["top"], work, arguments.jobs,
                          design["bench"].get("timescale", "1ns/1ps"), defines)
    print(f"{'built' if built else 'kept'} {binary} ({time.monotonic() - start:.0f} s)")

    period_ns = design["clocks"][0]["period_ns"]
    seconds = 4 * design["bench"]["seconds"]
    runs = [(plusargs, start) for plusargs in entries for start in starts]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda item: run(binary, *item, period_ns, folder, seconds), runs))

    failed = 0
    core_total = 0
    fe_total = 0
    for name, reason, elapsed, (core, fe), log in results:
        core_total += core
        fe_total += fe
        if reason:
            failed += 1
            print(f"FAIL {name} ({elapsed:.1f} s): {reason} (log {log})")
        else:
            print(f"PASS {name} ({elapsed:.1f} s): {core} clk_core and {fe} clk_fe cycles compared")
    print(f"lockstep: {len(results) - failed} passed, {failed} failed, {core_total} clk_core and {fe_total} clk_fe "
          f"cycles compared in {time.monotonic() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BenchError as error:
        print(f"lockstep: {error}", file=sys.stderr)
        sys.exit(1)
