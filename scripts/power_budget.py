import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

import idle_power
from idle_power import ROOT, STANDARD_CELL_GROUPS, WINDOWS

WORK = "build/power/budget"
SUM_TOLERANCE_PCT = 0.1

CLOCKS = ["clk_core", "clk_fe"]
TREE_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
GATE_CELLS = ("sg13g2_slgcp_", "sg13g2_lgcp_")
TRUNK = "trunk"
UNGATED = "free"

# clock cells by the name that their builder gives them: flow/pre_cts.tcl, the tree builder, flow/post_cts.tcl and
# flow/eco.tcl
CLOCK_KINDS = [
    (r"clktrunk_", "trunk buffers"),
    (r"clkroot_", "root buffers"),
    (r"clk(fan|spoke)_", "fan and spoke buffers"),
    (r"clk(region|direct)_", "region and direct buffers"),
    (r"clkbuf_", "tree builder buffers"),
    (r"clkload\d", "tree builder loads"),
    (r"clkleaf_", "leaf buffers of small gates"),
    (r"clksplit_", "fanout split buffers"),
    (r"clkdelay_", "balancing delays"),
    (r"clksram_", "SRAM branch buffers"),
    (r"clkeco\d+_skew_", "ECO SRAM clock delays"),
    (r"clkeco\d+_", "ECO clock slew buffers"),
    (r"eco\d+_mend_", "ECO electrical repair buffers"),
    (r"wire\d", "wire repair buffers"),
]
ROOT_GATE = "root gates"
ENABLE_GATE = "enable gates"

LOGIC_KINDS = [
    (r"sg13g2_tie", "tie cells"),
    (r"sg13g2_dlygate", "delay cells"),
    (r"sg13g2_(buf|inv)_", "buffers and inverters"),
    (r"sg13g2_", "gates"),
]
PHYSICAL_KINDS = {"CORE_ANTENNACELL": "antenna diodes", "CORE_SPACER": "fill cells", "CORE_WELLTAP": "tap cells",
                  "ENDCAP": "end cells"}


def output_pin(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def is_register(inst):
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(GATE_CELLS):
        return False
    return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def always_open(gate):
    enable = gate.findITerm("GATE")
    net = enable.getNet() if enable is not None else None
    if net is None:
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return bool(drivers) and all(driver.getInst().getMaster().getName().startswith("sg13g2_tiehi")
                                 for driver in drivers)


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if "." in name and head.startswith("u_") else "top level"


def clock_kind(inst, at_root):
    name = inst.getName()
    if inst.getMaster().getName().startswith(GATE_CELLS):
        return ROOT_GATE if at_root else ENABLE_GATE
    for pattern, kind in CLOCK_KINDS:
        if re.match(pattern, name):
            return kind
    return None


def classify(block):
    # every instance gets a row: (section, clock or branch, kind or unit)
    rows = {}
    faults = []
    branches = {}
    cells = {}
    sinks = []

    def walk(net, clock, branch, buffers):
        below = set()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if master.getType() == "CORE_ANTENNACELL":
                continue
            if master.isBlock() or (iterm.getMTerm().getSigType() == "CLOCK" and is_register(inst)):
                sinks.append((inst, clock, branch, buffers))
                below.add(branch)
                continue
            name = master.getName()
            gate = name.startswith(GATE_CELLS)
            through = (gate and iterm.getMTerm().getName() == "CLK") or (name.startswith(TREE_CELLS) and not gate)
            if not through:
                faults.append(f"{clock} reaches {pin}, which is neither a tree cell nor a clock pin")
                continue
            inner = branch
            at_root = False
            if clock == "clk_core" and branch is None:
                if gate and inst.getName().startswith("u_cg_"):
                    inner = inst.getName().split(".", 1)[0][len("u_cg_"):]
                    branches[inner] = "always open" if always_open(inst) else "gated"
                    at_root = True
                elif inst.getName() == "clkroot_free":
                    inner = UNGATED
                    branches[inner] = "ungated"
            output = output_pin(inst)
            reached = set()
            if output is not None and output.getNet() is not None:
                reached = walk(output.getNet(), clock, inner, buffers + (not gate))
            cells[inst.getName()] = [clock, inner, reached, clock_kind(inst, at_root), master.getName()]
            below |= reached if inner is None else {inner}
        return below

    for clock in CLOCKS:
        port = block.findBTerm(clock)
        if port is None or port.getNet() is None:
            faults.append(f"no {clock} net")
            continue
        walk(port.getNet(), clock, None if clock == "clk_core" else clock, 0)

    # a cell above the root gates belongs to the one branch that it feeds, or else to the trunk
    for name, (clock, branch, reached, kind, master) in cells.items():
        if branch is None:
            branch = next(iter(reached)) if len(reached) == 1 and None not in reached else TRUNK
        if kind is None:
            rows[name] = ("unclassified", f"{master} on the {clock} tree", name)
        else:
            rows[name] = ("clock", clock if clock != "clk_core" else branch, kind)

    for clock in CLOCKS:
        found = [sink for sink in sinks if sink[1] == clock]
        bare = [sink for sink in found if sink[3] == 0]
        if not found:
            faults.append(f"{clock} reaches no register")
        elif bare:
            faults.append(f"{len(bare)} of {len(found)} sinks of {clock} have no clock buffer ahead of them"
                          f" (first {bare[0][0].getName()}): no clock tree")
    if not any(state == "gated" for state in branches.values()):
        faults.append("clk_core has no root clock gate")

    # a two-port SRAM can sit on two branches
    sram_branches = collections.defaultdict(list)
    for inst, clock, branch, _ in sinks:
        branch = clock if clock != "clk_core" else (branch or TRUNK)
        if inst.getMaster().isBlock():
            sram_branches[inst.getName()].append(branch)
        else:
            rows[inst.getName()] = ("register", branch, unit_of(inst.getName()))
    for name, found in sram_branches.items():
        rows[name] = ("sram", " and ".join(sorted(set(found))), unit_of(name))

    for inst in block.getInsts():
        name = inst.getName()
        if name in rows:
            continue
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            rows[name] = ("unclassified", "macro off every clock tree", name)
        elif is_register(inst):
            rows[name] = ("unclassified", "register off every clock tree", name)
        elif kind in PHYSICAL_KINDS:
            rows[name] = ("physical", PHYSICAL_KINDS[kind], "")
        elif kind == "CORE":
            labels = [label for pattern, label in LOGIC_KINDS if re.match(pattern, master.getName())]
            if labels:
                rows[name] = ("logic", labels[0], "")
        if name not in rows:
            rows[name] = ("unclassified", f"{master.getName()} of type {kind}", name)
    return rows, branches, faults


def structure(database):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    rows, branches, faults = classify(design.getBlock())
    counts = collections.Counter("\t".join(row[:2]) for row in rows.values())
    unclassified = [f"{row[2]} ({row[1]})" for row in rows.values() if row[0] == "unclassified"]
    return {"counts": counts, "branches": branches, "faults": faults, "unclassified": unclassified}


class Collector:
    def __init__(self):
        self.rows = None

    def __call__(self, design, window):
        from openroad import Timing

        block = design.getBlock()
        if self.rows is None:
            self.rows, self.branches, self.faults = classify(block)
        timing = Timing(design)
        scene = timing.cmdCorner()
        sums = {}
        for inst in block.getInsts():
            key = "\t".join(self.rows[inst.getName()])
            power = timing.dynamicPower(inst, scene) + timing.staticPower(inst, scene)
            count, total = sums.get(key, (0, 0.0))
            sums[key] = (count + 1, total + power)
        return {"rows": sums, "branches": self.branches, "faults": self.faults}


def report_power(database, spef, corner, windows):
    return idle_power.report_power(database, spef, corner, windows, collect=Collector())


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def rst_table(title, header, rows):
    print(f"\n{title}\n")
    body = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header, *body]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in body:
        cells = [cell.rjust(width) if re.fullmatch(r"[-+0-9.]+", cell) else cell.ljust(width)
                 for cell, width in zip(row, widths)]
        print("  ".join(cells).rstrip())
    print(rule)


class Budget:
    def __init__(self, result):
        self.windows = {}
        for window in WINDOWS:
            rows = result["windows"][window]["collected"]["rows"]
            self.windows[window] = {tuple(key.split("\t")): (count, power) for key, (count, power) in rows.items()}
        first = result["windows"]["workload"]["collected"]
        self.branches = first["branches"]
        self.faults = first["faults"]
        self.keys = sorted(self.windows["workload"])

    def total(self, window, test):
        return sum(power for key, (_, power) in self.windows[window].items() if test(key))

    def count(self, test):
        return sum(count for key, (count, _) in self.windows["workload"].items() if test(key))

    def line(self, label, test, *extra):
        figures = [milliwatts(self.total(window, test)) for window in ("idle", "workload")]
        return [label, *extra, self.count(test), *figures]


def branch_label(branch, state):
    if branch == TRUNK:
        return "hub and trunk"
    if branch == "clk_fe":
        return "clk_fe"
    if state == "ungated":
        return "running (clkroot_free, ungated)"
    if state == "always open":
        return f"{branch} (u_cg_{branch}, always open)"
    return f"{branch} (u_cg_{branch})"


def print_tables(budget):
    order = [TRUNK] + sorted(name for name, state in budget.branches.items() if state == "gated")
    order += sorted(name for name, state in budget.branches.items() if state != "gated") + ["clk_fe"]
    labels = {branch: branch_label(branch, budget.branches.get(branch)) for branch in order}
    short = {branch: label.split(" (")[0] for branch, label in labels.items()}
    for branch in order:
        if list(short.values()).count(short[branch]) > 1:
            short[branch] += f", {budget.branches[branch]}"
    columns = ["cells", "idle", "full load"]

    standard = lambda key: key[0] in ("clock", "register", "logic", "physical", "unclassified")
    gated = [branch for branch, state in budget.branches.items() if state == "gated"]
    running = [branch for branch, state in budget.branches.items() if state != "gated"]
    tree = lambda key: key[0] == "clock" and key[2] not in (ROOT_GATE, "balancing delays")
    rows = [
        budget.line("clock tree", lambda key: key[0] == "clock"),
        budget.line("clock tree: hub and trunk", lambda key: key[0] == "clock" and key[1] == TRUNK),
        budget.line("clock tree: root gates", lambda key: key[0] == "clock" and key[2] == ROOT_GATE),
        budget.line("clock tree: gated branches", lambda key: tree(key) and key[1] in gated),
        budget.line("clock tree: running branch", lambda key: tree(key) and key[1] in running),
        budget.line("clock tree: balancing delays",
                    lambda key: key[0] == "clock" and key[1] != "clk_fe" and key[2] == "balancing delays"),
        budget.line("clock tree: clk_fe", lambda key: key[0] == "clock" and key[1] == "clk_fe"),
        budget.line("registers", lambda key: key[0] == "register"),
        budget.line("logic", lambda key: key[0] == "logic"),
        budget.line("physical cells", lambda key: key[0] == "physical"),
    ]
    if budget.count(lambda key: key[0] == "unclassified"):
        rows.append(budget.line("unclassified", lambda key: key[0] == "unclassified"))
    rows.append(budget.line("standard cells", standard))
    rows.append(budget.line("SRAMs (apart)", lambda key: key[0] == "sram"))
    rst_table("Standard-cell power by kind (mW)", ["kind", *columns], rows)

    for window, caption in (("idle", "idle"), ("workload", "full load")):
        rows = []
        for branch in order:
            on_branch = lambda key, branch=branch: key[0] in ("clock", "register") and key[1] == branch
            figures = [
                lambda key: key[0] == "clock" and key[2] == ROOT_GATE,
                lambda key: key[0] == "clock" and key[2] not in (ROOT_GATE, "balancing delays"),
                lambda key: key[0] == "clock" and key[2] == "balancing delays",
                lambda key: key[0] == "register",
            ]
            row = [labels[branch]]
            row += [milliwatts(budget.total(window, lambda key: on_branch(key) and test(key))) for test in figures]
            row.append(milliwatts(budget.total(window, on_branch)))
            rows.append(row)
        rst_table(f"Clock branches, {caption} (mW)",
                  ["branch", "root gate", "tree", "balancing delays", "registers", "total"], rows)

    kinds = [kind for _, kind in CLOCK_KINDS]
    rows = []
    for branch in order:
        present = {key[2] for key in budget.keys if key[0] == "clock" and key[1] == branch}
        for kind in [ROOT_GATE, ENABLE_GATE, *kinds]:
            if kind in present:
                rows.append(budget.line(labels[branch], lambda key, branch=branch, kind=kind:
                                        key[0] == "clock" and key[1] == branch and key[2] == kind, kind))
    rst_table("Clock tree cells by branch and kind (mW)", ["branch", "kind", *columns], rows)

    units = {key[2] for key in budget.keys if key[0] == "register"}
    units = sorted(units, key=lambda unit: (unit == "top level", unit))
    rows = [budget.line(unit, lambda key, unit=unit: key[0] == "register" and key[2] == unit) for unit in units]
    rst_table("Registers by unit (mW)", ["unit", *columns], rows)

    rows = []
    for unit in units:
        for branch in order:
            test = lambda key, unit=unit, branch=branch: key[0] == "register" and key[1] == branch and key[2] == unit
            if budget.count(test):
                rows.append(budget.line(unit, test, short[branch]))
    rst_table("Registers by unit and branch (mW)", ["unit", "branch", *columns], rows)

    rows = [budget.line(kind, lambda key, kind=kind: key[:2] == (section, kind))
            for section, kind in sorted({key[:2] for key in budget.keys if key[0] in ("logic", "physical")})]
    rst_table("Logic and physical cells by kind (mW)", ["kind", *columns], rows)

    rows = []
    for _, branches, unit in sorted({key for key in budget.keys if key[0] == "sram"}, key=lambda key: key[2]):
        names = " and ".join(short.get(branch, branch) for branch in branches.split(" and "))
        rows.append(budget.line(unit, lambda key, branches=branches, unit=unit: key == ("sram", branches, unit), names))
    rst_table("SRAMs by unit, apart from the standard cells (mW)", ["unit", "branch", *columns], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=idle_power.FINAL_DB)
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--corner", choices=sorted(idle_power.CORNER_SUFFIX), default="typ")
    parser.add_argument("--design", default="design.json", help="design.json whose bench and packages are built")
    parser.add_argument("--structure", help=argparse.SUPPRESS, action="store_true")
    parser.add_argument("--power", help=argparse.SUPPRESS)
    parser.add_argument("--spef", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    database = os.path.abspath(arguments.database)

    if arguments.structure:
        print("RESULT " + json.dumps(structure(database)))
        return 0
    if arguments.power:
        windows = json.loads(arguments.power)
        print("RESULT " + json.dumps(report_power(database, arguments.spef, arguments.corner, windows)))
        return 0

    start = time.time()
    misses = []
    try:
        if not os.path.isfile(database):
            raise RuntimeError(f"no database {arguments.database}")

        # the tree and the classes first, so that a database without them fails before the simulations
        found = idle_power.openroad_child("structure", database, script=__file__)
        print(f"{os.path.relpath(database, ROOT)}: {sum(found['counts'].values())} instances, clk_core branches"
              f" {', '.join(f'{name} ({state})' for name, state in found['branches'].items())}")
        misses += found["faults"]
        if found["unclassified"]:
            misses.append(f"{len(found['unclassified'])} cells unclassified, first"
                          f" {', '.join(found['unclassified'][:5])}")
        if not misses:
            spef, bounds, saifs = idle_power.simulate(database, arguments.work, arguments.corner, arguments.design,
                                                      start)
            result = idle_power.openroad_child("power", json.dumps(saifs), database, "--corner", arguments.corner,
                                               *(["--spef", spef] if spef else []), script=__file__)
    except (RuntimeError, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        misses.append(str(error))
    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print("power budget: FAIL")
        return 1

    misses += idle_power.unannotated_misses(result)
    budget = Budget(result)
    misses += budget.faults
    unclassified = budget.count(lambda key: key[0] == "unclassified")
    if unclassified:
        misses.append(f"{unclassified} cells unclassified")

    print(f"power of {os.path.relpath(database, ROOT)}, {arguments.corner} corner, {result['parasitics']},"
          f" windows {', '.join(f'{test} {low} to {high} ns' for test, (low, high) in bounds.items())}")
    print_tables(budget)

    rows = []
    for window, caption in (("idle", "idle"), ("workload", "full load")):
        groups = result["windows"][window]["groups"]
        reported = sum(groups[group]["total"] for group in STANDARD_CELL_GROUPS)
        classified = budget.total(window, lambda key: key[0] in ("clock", "register", "logic", "physical"))
        difference = 100.0 * (classified - reported) / reported if reported > 0 else float("inf")
        rows.append([caption, *[milliwatts(groups[group]["total"]) for group in STANDARD_CELL_GROUPS],
                     milliwatts(reported), milliwatts(classified), f"{difference:+.4f}",
                     milliwatts(groups["Macro"]["total"])])
        if not abs(difference) <= SUM_TOLERANCE_PCT:
            misses.append(f"the classified cells draw {milliwatts(classified)} mW in the {caption} window against"
                          f" report_power's {milliwatts(reported)} mW ({difference:+.4f}%, limit"
                          f" {SUM_TOLERANCE_PCT}%)")
    rst_table("Against report_power's groups (mW)",
              ["window", *[group.lower() for group in STANDARD_CELL_GROUPS], "standard cells", "classified",
               "difference %", "macros"], rows)

    print()
    for miss in misses:
        print(f"MISS {miss}")
    print(f"power budget: {'FAIL' if misses else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
