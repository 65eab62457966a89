import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from gate_netlist import flow_settings

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts/sram_lead.tcl"
CORNERS = ("slow", "fast")
CLASSES = ("address", "data", "mask", "enable", "read")
TIMEOUT_S = 1200
ECO_SETTINGS = ROOT / "flow/eco.mk"


def short(name):
    name = name.replace("\\", "")
    for prefix, label in (("u_cell_store.g_macro", "store"), ("u_level.u_pos_bank.g_bank", "bank"),
                          ("u_cell_fifo", "fifo")):
        if name.startswith(prefix):
            name = label + name[len(prefix):]
    return name.replace(".u_sram.u_macro", "")


def kind(name):
    return short(name).split("[")[0]


def run_corner(corner, database, spef, libraries, log):
    environment = dict(os.environ, SRAM_LEAD_DB=str(database), SRAM_LEAD_SPEF=str(spef),
                       SRAM_LEAD_LIBS=" ".join(libraries))
    command = ["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit", str(SESSION)]
    try:
        process = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, cwd=ROOT,
                                 env=environment)
    except subprocess.TimeoutExpired:
        return None, f"the {corner} corner ran past {TIMEOUT_S} s"
    log.write_text(process.stdout + process.stderr)
    rows = [line.split("\t")[1:] for line in process.stdout.splitlines() if line.startswith("sram_lead\t")]
    if process.returncode != 0 or not rows or rows[-1] != ["end"]:
        return None, f"the {corner} corner did not finish (exit {process.returncode}, log {log})"
    return rows, None


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def signed(value):
    return f"{value:+.3f}"


# the eco stage holds every sram clock pin of clk_core at or after the latest flip-flop clock pin less this
def eco_clock_skew():
    found = re.findall(r"^ECO_CLOCK_SKEW\s*=\s*(\S+)", ECO_SETTINGS.read_text(), re.M)
    if len(found) != 1:
        raise RuntimeError(f"{ECO_SETTINGS} sets ECO_CLOCK_SKEW {len(found)} times")
    return float(found[0])


def report_corner(corner, rows, faults, skew):
    worst = {row[1]: float(row[2]) for row in rows if row[0] == "worst"}
    latest = [row for row in rows if row[0] == "latest"]
    leads = [row for row in rows if row[0] == "lead"]
    paths = [row for row in rows if row[0] == "path"]
    faults += [f"{corner}: {' '.join(row[1:])}" for row in rows if row[0] in ("fault", "unannotated")]
    macros = [int(row[1]) for row in rows if row[0] == "macros"]
    if not macros or macros[0] == 0:
        faults.append(f"{corner}: no macro in the database")
    if len(latest) != 1 or not leads or not paths or set(worst) != {"setup", "hold"}:
        faults.append(f"{corner}: the session reported no figures")
        return

    late = float(latest[0][2])
    print(f"\n{corner} corner")
    print(f"  whole block: worst setup {signed(worst['setup'])} ns, worst hold {signed(worst['hold'])} ns")
    print(f"  latest clk_core flip-flop clock pin {latest[0][3]} at {late:.3f} ns, less {skew} ns:"
          f" {late - skew:.3f} ns")

    print("\n  clock pins, late rising arrival in ns")
    out = [["macro", "port", "clock", "pin", "registers", "mean", "earliest", "latest", "lead",
            "after floor", "eco buffers", "delay cells"]]
    for row in leads:
        name, port, _, clock, pin, mean, low, high, count, lead, buffers, delays = row[1:]
        after = f"{float(pin) - late + skew:.3f}" if clock == "clk_core" else ""
        out.append([short(name), port, clock, pin, count, mean, low, high, lead, after, buffers, delays])
    table(out)

    print("\n  worst slack in ns of the paths into each port's inputs and out of its read data")
    slacks = {}
    for row in paths:
        name, port, group, check, _, slack = row[1:7]
        slacks.setdefault((name, port), {})[(group, check)] = float(slack)
    out = [["macro", "port", *[f"{group} {check}" for group in CLASSES for check in ("setup", "hold")]]]
    for (name, port), figures in slacks.items():
        out.append([short(name), port, *[signed(figures[(group, check)]) if (group, check) in figures else "-"
                                          for group in CLASSES for check in ("setup", "hold")]])
    table(out)

    # summary by kind of macro, for the documents
    print()
    for label in sorted({kind(row[1]) for row in leads}):
        for clock in ("clk_core", "clk_fe"):
            mine = [float(row[10]) for row in leads if kind(row[1]) == label and row[4] == clock]
            if mine:
                print(f"summary {corner} lead {label} {clock}: {min(mine):.3f} to {max(mine):.3f} ns over"
                      f" {len(mine)} clock pins")
    core = [float(row[10]) for row in leads if row[4] == "clk_core"]
    print(f"summary {corner} lead all clk_core: {min(core):.3f} to {max(core):.3f} ns over {len(core)} clock pins")
    for label in sorted({kind(row[1]) for row in paths}):
        for side, groups in (("inputs", CLASSES[:-1]), ("read", CLASSES[-1:])):
            for check in ("setup", "hold"):
                mine = [row for row in paths if kind(row[1]) == label and row[3] in groups and row[4] == check]
                if not mine:
                    continue
                row = min(mine, key=lambda row: float(row[6]))
                print(f"summary {corner} {label} {side} {check}: {signed(float(row[6]))} ns, {row[3]} of"
                      f" {short(row[1])} port {row[2]}, from {row[7]} to {row[8]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--views", required=True, help="folder with drm_demap_slow.spef and drm_demap_fast.spef")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    database = Path(arguments.database).resolve()
    views = Path(arguments.views).resolve()
    work = Path(arguments.work).resolve()

    faults = []
    spefs = {corner: views / f"drm_demap_{corner}.spef" for corner in CORNERS}
    for path in [database, *spefs.values()]:
        if not path.is_file():
            faults.append(f"no {path}")
    if faults:
        for fault in faults:
            print(f"MISS {fault}")
        print("sram lead: FAIL, inputs missing")
        return 1
    work.mkdir(parents=True, exist_ok=True)
    settings = flow_settings(["SLOW_LIB_FILES", "FAST_LIB_FILES"])
    skew = eco_clock_skew()

    print(f"sram clock lead and sram path slacks of {database}, functional mode (constraints/func.sdc)")
    for corner in CORNERS:
        print(f"{corner} parasitics: {spefs[corner]}")
    for corner in CORNERS:
        libraries = settings[f"{corner.upper()}_LIB_FILES"].split()
        rows, failure = run_corner(corner, database, spefs[corner], libraries, work / f"sram_lead_{corner}.log")
        if failure:
            faults.append(failure)
            continue
        report_corner(corner, rows, faults, skew)

    print()
    for fault in faults:
        print(f"MISS {fault}")
    print(f"sram lead: {'FAIL' if faults else 'reported'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
