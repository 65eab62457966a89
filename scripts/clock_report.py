import argparse
import json
import os
import re
import statistics
import subprocess
import sys

from gate_netlist import flow_settings

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FINAL_DB = "build/flow/results/ihp-sg13g2/drm_demap/base/6_final.odb"
SDC = "constraints/func.sdc"
CLOCKS = ["clk_core", "clk_fe"]
CORNERS = ["slow", "fast"]

INSERTION_LIMIT_NS = 3.0
SKEW_LIMIT_NS = 0.6
PORT_SPREAD_LIMIT_NS = 0.25

# these ports start no port path. The resets are asynchronous, and scan_en and test_mode are held by case
# analysis in the functional mode.
UNTIMED_PORTS = {"clk_core", "clk_fe", "rst_core_n", "rst_fe_n", "scan_en", "test_mode"}

TREE_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
GATE_CELLS = ("sg13g2_slgcp_", "sg13g2_lgcp_")
TIMEOUT_S = 1200



def output_pin(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def is_register(inst):
    master = inst.getMaster()
    if master.isBlock():
        return True
    if master.getName().startswith(GATE_CELLS):
        return False
    return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def clock_network(block, port):
    # tree walk from the port
    sinks, strays = [], []
    start = block.findBTerm(port)
    if start is None or start.getNet() is None:
        return sinks, strays
    pending = [(start.getNet(), 0)]
    seen = {start.getNet().getId()}
    while pending:
        net, depth = pending.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getType() == "CORE_ANTENNACELL":
                continue
            name = master.getName()
            if name.startswith(TREE_CELLS + GATE_CELLS):
                output = output_pin(inst)
                is_buffer = name.startswith(TREE_CELLS)
                if output is not None and output.getNet() is not None and output.getNet().getId() not in seen:
                    seen.add(output.getNet().getId())
                    pending.append((output.getNet(), depth + is_buffer))
            elif iterm.getMTerm().getSigType() == "CLOCK" and is_register(inst):
                sinks.append((iterm, depth))
            else:
                strays.append(iterm)
    return sinks, strays


def tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
    return bool(drivers) and all(driver.getInst().getMaster().getName().startswith("sg13g2_tie") for driver in drivers)


def plain(name):
    return name.replace("\\", "")


def pin_name(iterm):
    return plain(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")


def combinational_loads(net, through, visited):
    # registers and macros loaded by a net
    found = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst):
                if iterm.getMTerm().getSigType() != "CLOCK":
                    found.add(inst.getName())
            elif through(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def combinational_drivers(net, through, visited):
    # registers and macros driving a net
    found = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst):
                found.add(inst.getName())
            elif through(inst):
                for source in inst.getITerms():
                    if source.isInputSignal() and source.getNet() is not None:
                        pending.append(source.getNet())
    return found


def logic(inst):
    return not inst.getMaster().getName().startswith(GATE_CELLS)


def buffer_only(inst):
    return inst.getMaster().getName().startswith(TREE_CELLS)


def port_registers(block):
    registers = {}
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        name = bterm.getName()
        net = bterm.getNet()
        if net is None or name in UNTIMED_PORTS:
            continue
        if bterm.getIoType() == "INPUT":
            found = combinational_loads(net, logic, set())
        elif bterm.getIoType() == "OUTPUT":
            found = combinational_drivers(net, logic, set())
        else:
            continue
        for register in found:
            registers.setdefault(plain(register), plain(name))
    return registers


def macro_neighbours(block, macro):
    # registers at a macro's pins
    found = set()
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getSigType() == "CLOCK":
            continue
        if iterm.isOutputSignal():
            found |= combinational_loads(net, buffer_only, set())
        elif iterm.isInputSignal():
            found |= combinational_drivers(net, buffer_only, set())
    found.discard(macro.getName())
    return {name for name in found if not block.findInst(name).getMaster().isBlock()}


def measure_corner(corner, database, spef):
    from openroad import Design, Tech, Timing

    os.chdir(ROOT)
    settings = flow_settings(["PLATFORM_DIR", f"{corner.upper()}_LIB_FILES"])
    tech = Tech()
    for liberty in settings[f"{corner.upper()}_LIB_FILES"].split():
        tech.readLiberty(liberty)
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()

    result = {"corner": corner, "clocks": {}, "faults": []}
    design.evalTclString(f"read_sdc {SDC}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    if spef:
        design.evalTclString(f"read_spef {spef}")
        result["parasitics"] = f"extracted ({os.path.relpath(spef, ROOT)})"
    elif any(net.getWire() is not None for net in block.getNets()):
        result["faults"].append("the database is routed but has no SPEF beside it")
        return result
    else:
        design.evalTclString(f"source {settings['PLATFORM_DIR']}/setRC.tcl")
        design.evalTclString("estimate_parasitics -placement")
        result["parasitics"] = "placement estimates"

    timing = Timing(design)
    on_ports = port_registers(block)

    for clock in CLOCKS:
        sinks, strays = clock_network(block, clock)
        figures = {"arrival": {}, "macros": {}, "faults": []}
        result["clocks"][clock] = figures
        if not sinks:
            figures["faults"].append(f"{clock} reaches no sink")
            continue
        for iterm in strays:
            figures["faults"].append(f"{clock} reaches {pin_name(iterm)}, which is neither a tree cell nor a clock pin")
        bare = [iterm for iterm, depth in sinks if depth == 0]
        if bare:
            figures["faults"].append(f"{len(bare)} of {len(sinks)} sinks of {clock} have no clock buffer ahead of them"
                                     f" (first {pin_name(bare[0])}): no clock tree")
        for iterm, _ in sinks:
            arrival = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
            if timing.isTimeInf(arrival):
                figures["faults"].append(f"{pin_name(iterm)} has no arrival of {clock}")
                continue
            figures["arrival"][pin_name(iterm)] = arrival * 1e9

        registers = {}
        for iterm, _ in sinks:
            inst = iterm.getInst()
            if not inst.getMaster().isBlock() and pin_name(iterm) in figures["arrival"]:
                registers[plain(inst.getName())] = figures["arrival"][pin_name(iterm)]
        figures["port_registers"] = {name: registers[name] for name in on_ports if name in registers}
        figures["register_ports"] = {name: on_ports[name] for name in figures["port_registers"]}

        for iterm, _ in sinks:
            inst = iterm.getInst()
            if not inst.getMaster().isBlock() or pin_name(iterm) not in figures["arrival"]:
                continue
            neighbours = [registers[plain(name)] for name in macro_neighbours(block, inst) if plain(name) in registers]
            if not neighbours:
                figures["faults"].append(f"no register of {clock} found beside {pin_name(iterm)}")
                continue
            figures["macros"][pin_name(iterm)] = statistics.fmean(neighbours) - figures["arrival"][pin_name(iterm)]

    # clock pins off every tree
    clocked = {name for figures in result["clocks"].values() for name in figures["arrival"]}
    unclocked = [pin_name(iterm) for inst in block.getInsts() if is_register(inst) for iterm in inst.getITerms()
                 if iterm.getMTerm().getSigType() == "CLOCK" and pin_name(iterm) not in clocked and not tied(iterm)]
    if unclocked:
        result["faults"].append(f"{len(unclocked)} clock pins are on no clock tree (first {', '.join(unclocked[:4])})")
    return result


def run_corner(corner, database, spef):
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "4", os.path.abspath(__file__),
               "--corner", corner, database]
    if spef:
        command += ["--spef", spef]
    try:
        process = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return None, f"the {corner} corner timed out after {TIMEOUT_S} s"
    lines = [line for line in process.stdout.splitlines() if line.startswith("CORNER ")]
    if process.returncode != 0 or len(lines) != 1:
        tail = "\n".join((process.stdout + process.stderr).splitlines()[-15:])
        return None, f"the {corner} corner did not run (exit {process.returncode}):\n{tail}"
    return json.loads(lines[0][len("CORNER "):]), None


def worst(values, key):
    name = max(values, key=key)
    return name, values[name]


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def judge(result):
    misses = []
    corner = result["corner"]
    for clock in CLOCKS:
        figures = result["clocks"].get(clock)
        print(f"\n{corner} corner, {clock}, {result['parasitics']}")
        if figures is None:
            misses.append(f"{corner} {clock}: not measured")
            continue
        for fault in figures["faults"]:
            misses.append(f"{corner} {clock}: {fault}")
        arrival = figures["arrival"]
        if not arrival:
            misses.append(f"{corner} {clock}: no sink arrival measured")
            continue

        late_pin, late = worst(arrival, lambda name: arrival[name])
        early_pin, early = worst(arrival, lambda name: -arrival[name])
        skew = late - early
        rows = [["figure", "value ns", "limit ns", "count", "worst pin", "result"]]
        rows.append(["insertion delay", f"{late:.3f}", f"{INSERTION_LIMIT_NS:.3f}", len(arrival), late_pin,
                     "ok" if late <= INSERTION_LIMIT_NS else "MISS"])
        rows.append(["earliest sink", f"{early:.3f}", "", "", early_pin, ""])
        rows.append(["skew", f"{skew:.3f}", f"{SKEW_LIMIT_NS:.3f}", len(arrival), f"{late_pin} - {early_pin}",
                     "ok" if skew <= SKEW_LIMIT_NS else "MISS"])
        if late > INSERTION_LIMIT_NS:
            misses.append(f"{corner} {clock}: insertion delay {late:.3f} ns at {late_pin}")
        if skew > SKEW_LIMIT_NS:
            misses.append(f"{corner} {clock}: skew {skew:.3f} ns between {late_pin} and {early_pin}")

        ports = figures["port_registers"]
        if ports:
            mean = statistics.fmean(ports.values())
            far_pin, far = worst(ports, lambda name: abs(ports[name] - mean))
            spread = abs(far - mean)
            port = figures["register_ports"][far_pin]
            rows.append(["port register spread", f"{spread:.3f}", f"{PORT_SPREAD_LIMIT_NS:.3f}", len(ports),
                         f"{far_pin} ({port}) at {far:.3f}, mean {mean:.3f}",
                         "ok" if spread <= PORT_SPREAD_LIMIT_NS else "MISS"])
            if spread > PORT_SPREAD_LIMIT_NS:
                misses.append(f"{corner} {clock}: port register {far_pin} ({port}) {far - mean:+.3f} ns"
                              f" from the mean {mean:.3f}")
        else:
            rows.append(["port register spread", "", f"{PORT_SPREAD_LIMIT_NS:.3f}", 0, "no port register", "MISS"])
            misses.append(f"{corner} {clock}: no register on a port path")

        leads = figures["macros"]
        if leads:
            low_pin, low = worst(leads, lambda name: -leads[name])
            high_pin, high = worst(leads, lambda name: leads[name])
            rows.append(["macro lead", f"{low:.3f} to {high:.3f}", "reported", len(leads),
                         f"{low_pin} least, {high_pin} most", "-"])
        table(rows)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=FINAL_DB)
    parser.add_argument("--corner", choices=CORNERS)
    parser.add_argument("--spef")
    arguments = parser.parse_args()
    database = os.path.abspath(arguments.database)

    if arguments.corner:
        result = measure_corner(arguments.corner, database, arguments.spef)
        print("CORNER " + json.dumps(result))
        return 0

    if not os.path.isfile(database):
        print(f"MISS no database {arguments.database}")
        print("clock report: FAIL")
        return 1
    spef = os.path.splitext(database)[0] + ".spef"
    spef = spef if os.path.isfile(spef) else None
    flow_corners = flow_settings(["CORNERS"])["CORNERS"].split()

    misses = []
    print(f"clock tree of {os.path.relpath(database, ROOT)}, late rising arrivals from the clock ports")
    for corner in CORNERS:
        if corner not in flow_corners:
            misses.append(f"the flow has no {corner} corner")
            continue
        result, failure = run_corner(corner, database, spef)
        if failure:
            misses.append(failure)
            continue
        for fault in result["faults"]:
            misses.append(f"{corner}: {fault}")
        if "parasitics" in result:
            misses += judge(result)

    print()
    for miss in misses:
        print(f"MISS {miss}")
    print(f"clock report: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
