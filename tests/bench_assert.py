#!/usr/bin/env python3
# builds the testbench of design.json with Verilator's --assert, so that the RTL's own assertions run, and runs
# every entry of its plusargs; a run passes only with BENCH PASS as its last line and no failed assertion
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF = ROOT / "signoff/drm_demap.toml"

SRAM_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# the kit's clock gate model takes its inputs through timing checks, which Verilator does not evaluate
GATE_MODEL = ROOT / "tb/clock_gate_cell.sv"

# checks bound into the testbench that look inside the design, which sign-off's bench may not
BOUND = [ROOT / "tests/decision_latency.sv"]

FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error", re.I)


class BenchError(Exception):
    pass


def kit_models():
    base = os.environ.get("PDK_ROOT")
    if not base:
        raise BenchError("PDK_ROOT is not set")
    models = [Path(base) / name for name in SRAM_MODELS]
    missing = [str(path) for path in models if not path.exists()]
    if missing:
        raise BenchError(f"missing {', '.join(missing)}")
    return models


def build(design, work, replace, jobs, extra=(), defines=()):
    sources = []
    for name in design["files"]:
        sources.append(Path(replace.get(name, ROOT / name)).resolve())
    bench = design["bench"]
    sources += [(ROOT / name).resolve() for name in bench["files"]]
    sources += BOUND
    sources += [(ROOT / name).resolve() for name in extra]
    includes = [f"-I{ROOT / folder}" for folder in ["tb", "rtl"] + design["inc"] + bench["inc"]]
    if shutil.which("verilator") is None:
        raise BenchError("verilator is not installed")

    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               *[f"-D{define}" for define in defines],
               "--Mdir", str(work / "obj"), "--top-module", bench["top"], "-o", "bench", *includes,
               *map(str, kit_models()), str(GATE_MODEL), *map(str, sources)]
    log = work / "build.log"
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not (work / "obj/bench").exists():
        print("\n".join(log.read_text(errors="replace").splitlines()[-20:]), file=sys.stderr)
        raise BenchError(f"verilator failed with status {result.returncode} (log {log})")
    return work / "obj/bench"


def bench_runs(design):
    # the bench's own runs and those of sign-off's extra benches that are the same testbench, since the bench holds
    # twelve runs at most
    bench = design["bench"]
    entries = list(bench["plusargs"])
    for extra in tomllib.loads(SIGNOFF.read_text()).get("extra_bench", []):
        if extra["top"] == bench["top"] and extra["files"] == bench["files"]:
            entries += [entry for entry in extra["plusargs"] if entry not in entries]
    return entries


def run(binary, plusargs, period_ns, work, seconds):
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    log = work / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+1", *plusargs.split(), f"+period_ns={period_ns}"]
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, timeout=seconds)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    elapsed = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if FAILURE.search(line)]
    # Verilator's own report lines after $finish start with a dash
    closing = [line.strip() for line in lines if not line.startswith("- ")]
    if status is None:
        reason = f"ran past {seconds} s"
    elif failures:
        reason = failures[0].strip()
    elif status != 0:
        reason = f"exit status {status}"
    elif not closing or closing[-1] != "BENCH PASS":
        reason = "no BENCH PASS as the last line"
    else:
        reason = ""
    return name, reason, elapsed, log


def main():
    parser = argparse.ArgumentParser(description="The testbench with the RTL assertions on.")
    parser.add_argument("--work", default=str(ROOT / "build/bench_assert"), help="folder for the build and the logs")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build COPY in place of the RTL file FILE of design.json")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="run only these entries of the plusargs (default: every entry)")
    parser.add_argument("--skip", action="append", default=[], metavar="PLUSARGS",
                        help="leave out these runs")
    parser.add_argument("--extra", action="append", default=[], metavar="FILE",
                        help="build FILE after the bench's files, as an extra bench does")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a macro for the RTL and the bench together, such as DRM_DEMAP_LANES=4, or CASE_ROOT for a copy of the cases")
    parser.add_argument("--jobs", type=int, default=4, help="compile threads")
    arguments = parser.parse_args()

    start = time.monotonic()
    design = json.loads((ROOT / "design.json").read_text())
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    replace = {}
    for entry in arguments.replace:
        name, _, copy = entry.partition("=")
        if name not in design["files"] or not Path(copy).exists():
            raise BenchError(f"--replace {entry}: {name} is not an RTL file of design.json or {copy} is missing")
        replace[name] = copy
    entries = bench_runs(design)
    for entry in arguments.run:
        if entry not in entries:
            raise BenchError(f"--run {entry}: not a run of the bench")
    if arguments.run:
        entries = arguments.run
    for entry in arguments.skip:
        if entry not in entries:
            raise BenchError(f"--skip {entry}: not a run of the bench")
    entries = [entry for entry in entries if entry not in arguments.skip]

    missing = [name for name in arguments.extra if not (ROOT / name).exists()]
    if missing:
        raise BenchError(f"--extra: {', '.join(missing)} missing")
    binary = build(design, work, replace, arguments.jobs, arguments.extra, arguments.define)
    print(f"built {binary} in {time.monotonic() - start:.0f} s")
    period_ns = design["clocks"][0]["period_ns"]
    failed = 0
    for plusargs in entries:
        name, reason, elapsed, log = run(binary, plusargs, period_ns, work, 4 * design["bench"]["seconds"])
        if reason:
            failed += 1
            print(f"FAIL {name} ({elapsed:.1f} s): {reason} (log {log})")
        else:
            print(f"PASS {name} ({elapsed:.1f} s)")
    print(f"bench-assert: {len(entries) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BenchError as error:
        print(f"bench-assert: {error}", file=sys.stderr)
        sys.exit(1)
