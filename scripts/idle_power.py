import argparse
import json
import os
import re
import subprocess
import sys

from gate_netlist import RENAME_TCL, flow_settings
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FINAL_DB = "build/flow/results/ihp-sg13g2/drm_demap/base/6_final.odb"
WORK = "build/power/idle"
SDC = "constraints/func.sdc"
LIMIT_PCT = 15.0

# testbench runs and their window figures
WINDOWS = {
    "workload": ("load_start_ns", "load_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}
STANDARD_CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
CORNER_SUFFIX = {"typ": "typ_1p20V_25C", "slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_SUFFIX = {"typ": "typ_1p20V_25C", "slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "CORE_TIEHIGH_PHYSICAL")
RUN_TIMEOUT_S = 1800



def liberty_files(settings, corner):
    files = [f"{settings['PLATFORM_DIR']}/lib/sg13g2_stdcell_{CORNER_SUFFIX[corner]}.lib"]
    files += [f"{settings['SRAM_DIR']}/lib/{sram}_{SRAM_SUFFIX[corner]}.lib" for sram in settings["SRAMS"].split()]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise RuntimeError(f"no Liberty {', '.join(missing)}")
    return files


def openroad_child(mode, *arguments, script=__file__):
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "4", os.path.abspath(script),
               f"--{mode}", *arguments]
    process = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=RUN_TIMEOUT_S)
    lines = [line for line in process.stdout.splitlines() if line.startswith("RESULT ")]
    if process.returncode != 0 or len(lines) != 1:
        tail = "\n".join((process.stdout + process.stderr).splitlines()[-15:])
        raise RuntimeError(f"openroad {mode} failed (exit {process.returncode}):\n{tail}")
    return json.loads(lines[0][len("RESULT "):])


def write_netlist(database, netlist):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                       if inst.getMaster().getType() in PHYSICAL_ONLY})
    removed = " ".join(physical)
    design.evalTclString(RENAME_TCL)
    design.evalTclString(f"write_verilog -remove_cells {{{removed}}} {netlist}")
    return {"removed": physical}


def report_power(database, spef, corner, windows, collect=None):
    from openroad import Design, Tech

    os.chdir(ROOT)
    settings = flow_settings(["PLATFORM_DIR", "SRAM_DIR", "SRAMS"])
    tech = Tech()
    for liberty in liberty_files(settings, corner):
        tech.readLiberty(liberty)
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    physical = {inst.getName() for inst in block.getInsts() if inst.getMaster().getType() in PHYSICAL_ONLY}

    design.evalTclString(f"read_sdc {SDC}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    result = {"windows": {}}
    if spef:
        design.evalTclString(f"read_spef {spef}")
        result["parasitics"] = f"extracted ({os.path.relpath(spef, ROOT)})"
    elif any(net.getWire() is not None for net in block.getNets()):
        raise RuntimeError("the database is routed but has no SPEF beside it")
    else:
        design.evalTclString(f"source {settings['PLATFORM_DIR']}/setRC.tcl")
        design.evalTclString("estimate_parasitics -placement")
        result["parasitics"] = "placement estimates"

    for window, saif in windows.items():
        design.evalTclString(f"read_saif -scope dut {saif}")

        # only physical cells, which the simulated netlist leaves out, may keep a pin without activity
        listing = f"{saif}.unannotated"
        design.evalTclString(f"report_activity_annotation -report_unannotated > {listing}")
        unannotated = []
        with open(listing) as text:
            names = re.split(r"Unannotated pins:", text.read(), maxsplit=1)
        if len(names) != 2:
            raise RuntimeError(f"no annotation listing for {window}")
        for pin in names[1].split():
            if pin.rsplit("/", 1)[0] not in physical:
                unannotated.append(pin)

        report = f"{saif}.power.json"
        design.evalTclString(f"report_power -format json -digits 6 > {report}")
        with open(report) as text:
            groups = json.load(text)
        result["windows"][window] = {"groups": groups, "unannotated": unannotated[:10],
                                     "unannotated_count": len(unannotated)}
        if collect:
            result["windows"][window]["collected"] = collect(design, window)
    return result


def build_bench(work, netlist, settings, corner, design_json):
    design = json.load(open(os.path.join(ROOT, design_json)))
    cells = os.path.join(work, "cells.v")
    liberty = f"{settings['PLATFORM_DIR']}/lib/sg13g2_stdcell_{CORNER_SUFFIX[corner]}.lib"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                   check=True, cwd=ROOT, timeout=RUN_TIMEOUT_S)

    sram_models = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram_models, name) for name in SRAM_CORES]
    models += [os.path.join(sram_models, f"{sram}.v") for sram in settings["SRAMS"].split()]
    packages = [path for path in design["files"] if path.endswith("_pkg.sv")]
    bench = design["bench"]
    sources = [cells, "scripts/clock_gates.v", *models, *packages, netlist, *bench["files"]]
    defines = [f"-D{name}={value}" for name, value in bench.get("defines", {}).items()]
    missing = [path for path in sources if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")

    # the kit's SRAM models need FUNCTIONAL, and --trace-underscore keeps the netlist's _NNNNN_ cells in the
    # activity file
    command = ["verilator", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--trace-saif", "--trace-underscore", "--cc", "--exe", "--build", "-j", "4",
               "--Mdir", os.path.join(work, "obj"), "--prefix", "Vbench", "--top-module", bench["top"],
               "-o", "bench", *defines, "scripts/saif_window.cpp", *sources]
    with open(os.path.join(work, "build.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True, cwd=ROOT, timeout=RUN_TIMEOUT_S)
    return os.path.join(work, "obj", "bench"), design["clocks"][0]["period_ns"]


def run_benches(executable, period, work, label, extra):
    processes = {}
    for test in WINDOWS:
        log = open(os.path.join(work, f"{test}.{label}.log"), "w")
        command = [executable, f"+test={test}", *extra.get(test, []), f"+period_ns={period}"]
        processes[test] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT), log)
    outputs = {}
    for test, (process, log) in processes.items():
        try:
            process.wait(timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            raise RuntimeError(f"the {test} run timed out after {RUN_TIMEOUT_S} s")
        log.close()
        text = open(log.name).read()
        lines = text.strip().splitlines()
        passed = "BENCH PASS" in lines and "BENCH FAIL" not in text and process.returncode == 0
        if not passed:
            raise RuntimeError(f"the {test} run on the netlist did not pass, see {os.path.relpath(log.name, ROOT)}")
        outputs[test] = text
    return outputs


def figure(text, name):
    values = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
    if len(values) != 1:
        raise RuntimeError(f"the run printed FIGURE {name} {len(values)} times")
    return int(values[0])


def cut_saif(source, target, duration):
    # read_saif takes a single top instance, so only dut is kept, and the duration counts from the window's
    # start. A bit that is high when the window opens gets one extra toggle, which is negligible here.
    inside = False
    found = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("(DURATION"):
                out.write(f"(DURATION {duration})\n")
            elif line.rstrip() == "  (INSTANCE dut":
                inside = found = True
                out.write(line)
            elif inside:
                out.write(line)
                inside = line.rstrip() != "  )"
            elif line.startswith("(") and not line.startswith("(INSTANCE"):
                out.write(line)
        out.write(")\n")
    if not found:
        raise RuntimeError(f"{source} holds no instance dut")


def simulate(database, work, corner, design_json, start):
    # the final netlist under the testbench, with the activity of each window in its own SAIF
    if not os.path.isfile(database):
        raise RuntimeError(f"no database {database}")
    spef = os.path.splitext(database)[0] + ".spef"
    spef = spef if os.path.isfile(spef) else None
    work = os.path.join(ROOT, work)
    os.makedirs(work, exist_ok=True)
    settings = flow_settings(["PLATFORM_DIR", "SRAM_DIR", "SRAMS"])

    netlist = os.path.join(work, "netlist.v")
    openroad_child("netlist", netlist, database)
    executable, period = build_bench(work, netlist, settings, corner, design_json)
    print(f"netlist and bench built in {time.time() - start:.0f} s")

    # windows from plain runs, then activity inside them
    first = run_benches(executable, period, work, "plain", {})
    bounds = {test: (figure(first[test], names[0]), figure(first[test], names[1])) for test, names in WINDOWS.items()}
    recorded = {test: os.path.join(work, f"{test}.full.saif") for test in WINDOWS}
    extra = {test: [f"+saif_file={recorded[test]}", f"+saif_from_ns={low}", f"+saif_to_ns={high}"]
             for test, (low, high) in bounds.items()}
    second = run_benches(executable, period, work, "saif", extra)
    saifs = {}
    for test, names in WINDOWS.items():
        if (figure(second[test], names[0]), figure(second[test], names[1])) != bounds[test]:
            raise RuntimeError(f"the {test} run moved its window between runs")
        opened = re.findall(r"^SAIF window (\d+) (\d+)$", second[test], re.M)
        if len(opened) != 1:
            raise RuntimeError(f"the {test} run recorded no activity window")
        saifs[test] = os.path.join(work, f"{test}.saif")
        cut_saif(recorded[test], saifs[test], int(opened[0][1]) - int(opened[0][0]))
    print(f"windows simulated in {time.time() - start:.0f} s")
    return spef, bounds, saifs


def unannotated_misses(result):
    misses = []
    for test in WINDOWS:
        figures = result["windows"][test]
        if figures["unannotated_count"]:
            misses.append(f"{figures['unannotated_count']} pins without activity in the {test} window,"
                          f" first {', '.join(figures['unannotated'])}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=FINAL_DB)
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--corner", choices=sorted(CORNER_SUFFIX), default="typ")
    parser.add_argument("--design", default="design.json", help="design.json whose bench and packages are built")
    parser.add_argument("--netlist", help=argparse.SUPPRESS)
    parser.add_argument("--power", help=argparse.SUPPRESS)
    parser.add_argument("--spef", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    database = os.path.abspath(arguments.database)

    if arguments.netlist:
        print("RESULT " + json.dumps(write_netlist(database, arguments.netlist)))
        return 0
    if arguments.power:
        windows = json.loads(arguments.power)
        print("RESULT " + json.dumps(report_power(database, arguments.spef, arguments.corner, windows)))
        return 0

    start = time.time()
    try:
        spef, bounds, saifs = simulate(database, arguments.work, arguments.corner, arguments.design, start)
        result = openroad_child("power", json.dumps(saifs), database, "--corner", arguments.corner,
                                *(["--spef", spef] if spef else []))
    except (RuntimeError, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        print(f"MISS {error}")
        print("idle power: FAIL")
        return 1

    misses = unannotated_misses(result)
    rows = [["window", "from ns", "to ns", *[group.lower() for group in STANDARD_CELL_GROUPS], "standard cells",
             "macros", "total"]]
    standard = {}
    for test in WINDOWS:
        groups = result["windows"][test]["groups"]
        standard[test] = sum(groups[group]["total"] for group in STANDARD_CELL_GROUPS)
        rows.append([test, bounds[test][0], bounds[test][1],
                     *[f"{groups[group]['total'] * 1e3:.3f}" for group in STANDARD_CELL_GROUPS],
                     f"{standard[test] * 1e3:.3f}", f"{groups['Macro']['total'] * 1e3:.3f}",
                     f"{groups['Total']['total'] * 1e3:.3f}"])

    print(f"power of {os.path.relpath(database, ROOT)} in mW, {arguments.corner} corner, {result['parasitics']}")
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  " + "  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))

    if standard["workload"] <= 0:
        misses.append("the workload window shows no standard-cell power")
        ratio = float("inf")
    else:
        ratio = 100.0 * standard["idle"] / standard["workload"]
    print(f"idle standard-cell power {standard['idle'] * 1e3:.3f} mW against {standard['workload'] * 1e3:.3f} mW"
          f" in the processing window: {ratio:.1f}% (limit {LIMIT_PCT:.0f}%)")
    if ratio > LIMIT_PCT:
        misses.append(f"idle power is {ratio:.1f}% of the processing window's, over {LIMIT_PCT:.0f}%")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"idle power: {'FAIL' if misses else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
