import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FINAL_DB = ROOT / "build/flow/results/ihp-sg13g2/drm_demap/base/6_final.odb"


class CheckError(Exception):
    pass


def kit_path(variable, relative):
    base = os.environ.get(variable)
    if not base:
        raise CheckError(f"{variable} is not set")
    path = Path(base) / relative
    if not path.exists():
        raise CheckError(f"missing {path}")
    return path


def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail), file=sys.stderr)
        raise CheckError(f"{command[0]} failed with status {result.returncode} (log {log})")


# renames every instance whose name is also a net's, in the open database only (scripts/unique_names.tcl)
RENAME_TCL = (ROOT / "scripts/unique_names.tcl").read_text()


def verilog_netlist(design, work):
    design = Path(design)
    if not design.exists():
        raise CheckError(f"missing {design}")
    if design.suffix == ".v":
        return design

    # power pins stay out, so that the cell models need no supply ports; instance names are made unique first
    netlist = work / f"{design.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{design.resolve()}}}\n{RENAME_TCL}write_verilog {{{netlist.resolve()}}}\n")
    run(["openroad", "-no_splash", "-exit", str(script)], work / "write_netlist.log", 600)
    if not netlist.exists():
        raise CheckError(f"openroad wrote no {netlist}")
    return netlist


def flow_settings(names):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile", "DESIGN_CONFIG=flow/config.mk",
               "WORK_HOME=build/flow"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True, cwd=ROOT).stdout
    settings = dict(re.findall(r"^(\w+): (.*)$", output, re.M))
    missing = [name for name in names if not settings.get(name, "").strip()]
    if missing:
        raise RuntimeError(f"the flow sets no {', '.join(missing)}")
    return settings
