import argparse
import bisect
import itertools
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

TOP = "drm_demap"
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
MODES = {
    "func": {"periods": {"clk_core": 11.111, "clk_fe": 40.69}, "cases": {"test_mode": "0", "scan_en": "0"}},
    "shift": {"periods": {"clk_core": 50.0, "clk_fe": 50.0}, "cases": {"test_mode": "1", "scan_en": "1"}},
}
CLOCKS = ("clk_core", "clk_fe")
RESETS = ("rst_core_n", "rst_fe_n")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# pin edges and layers of the floorplan, and the layers left to the chip
EDGES = (("s_cell_", "west"), ("m_metric_", "east"), ("s_dec_", "east"))
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
GDS_LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
              "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0), "TopVia1": (125, 0),
              "TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0)}
CHIP_LAYERS = ("TopVia2", "TopMetal2")

# the load outside the block at which clock-to-output is quoted, as in the constraints
OUTSIDE_LOAD_PF = 0.020

misses = []


def miss(name, text):
    misses.append(f"MISS {name}: {text}")
    print(misses[-1])


def report(name, text):
    print(f"ok {name}: {text}")


def figure(text):
    print(f"figure {text}")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_verilog(path):
    text = path.read_text()
    module = re.search(rf"^module {TOP}\s*\(([^;]*)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    header = [name.strip() for name in module.group(1).split(",")]
    body = module.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 body, re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", body, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[name.lstrip("\\")] = master
    return {"ports": ports, "header": set(header), "declared": declared, "instances": instances}


def read_cells(paths):
    # the class and signal pins of each cell and macro, by name
    cells = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", Path(path).read_text(), re.S | re.M):
            uses = re.findall(r"^\s*PIN (\S+)\s*\n(?:(?!^\s*END).)*?USE (\w+)", body, re.S | re.M)
            pins = re.findall(r"^\s*PIN (\S+)", body, re.M)
            supplies = {pin for pin, use in uses if use in ("POWER", "GROUND")}
            cls = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            cells[name] = {"class": " ".join(cls.group(1).split()) if cls else None,
                           "signals": [pin for pin in pins if pin not in supplies]}
    return cells


def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {TOP}\b(.*?)^END {TOP}\b", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else None,
                      "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    obstruction_layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return {"size": tuple(map(float, size.groups())) if size else None, "pins": pins,
            "obstruction_layers": obstruction_layers, "class": re.search(r"CLASS (\w+)", body)}


def table(block, kind):
    found = re.search(kind + r"\(\w+\)\s*\{\s*(?:index_1\(\"([^\"]+)\"\);\s*)?values\(\"([^\"]+)\"\)", block)
    if not found:
        return None
    values = [float(value) for value in found.group(2).split(",")]
    index = [float(value) for value in found.group(1).split(",")] if found.group(1) else None
    return index, values


def at_load(index_values, load):
    index, values = index_values
    if index is None:
        return values[0]
    i = max(1, min(len(index) - 1, bisect.bisect(index, load)))
    return values[i - 1] + (load - index[i - 1]) / (index[i] - index[i - 1]) * (values[i] - values[i - 1])


def read_liberty(path):
    text = path.read_text()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    header = {key: float(value) for key, value in re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)",
                                                              text, re.M)}
    cell = re.search(r'cell \("?(\w+)"?\)', text)
    pins = {}
    for chunk in re.split(r'\n\s*pin\("', text)[1:]:
        name = chunk.split('"', 1)[0]
        chunk = re.split(r'\n\s*(?:pin|bus)\("', chunk)[0]
        direction = re.search(r"direction : (\w+);", chunk)
        arcs = []
        for timing in chunk.split("timing()")[1:]:
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            related = re.search(r'related_pin : "(\w+)"', timing)
            arcs.append({"type": kind, "related": related.group(1) if related else None,
                         "rise": table(timing, "(?:cell_rise|rise_constraint)"),
                         "fall": table(timing, "(?:cell_fall|fall_constraint)")})
        capacitance = re.search(r"capacitance : ([\d.]+);", chunk)
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs,
                      "clock": "clock : true" in chunk,
                      "capacitance": float(capacitance.group(1)) if capacitance else 0.0}
    return {"library": library.group(1) if library else None, "header": header,
            "cell": cell.group(1) if cell else None, "pins": pins}


def read_spef(path):
    names, ports = {}, set()
    design, unit, nets, total = None, 1.0, 0, 0.0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                nets += 1
                total += float(line.split()[2]) * unit
            elif section == "names" and line.startswith("*"):
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif section == "ports" and line.strip():
                key = line.split()[0]
                ports.add(names.get(key, key).replace("\\", ""))
    return {"design": design, "ports": ports, "nets": nets, "total_pf": total}


def read_sdc(path):
    text = path.read_text().replace("\\\n", " ")
    clocks = {name: float(period) for name, period in
              re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text)}
    cases = {port: value for value, port in
             re.findall(r"set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]", text)}
    named_ports = set()
    for group in re.findall(r"\[get_ports \{([^}]+)\}\]", text):
        named_ports.update(group.split())
    named_pins = set()
    for group in re.findall(r"\[get_pins \{([^}]+)\}\]", text):
        named_pins.update(group.split())
    delayed = {"input": set(), "output": set()}
    for kind, port in re.findall(r"set_(input|output)_delay [^\n]*\[get_ports \{([^}]+)\}\]\s*$", text, re.M):
        delayed[kind].add(port)
    return {"clocks": clocks, "cases": cases, "ports": named_ports, "pins": named_pins, "delayed": delayed}


def expected_edge(port):
    for prefix, edge in EDGES:
        if port.startswith(prefix):
            return edge
    return "north"


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    sides = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}
    touched = [side for side, hit in sides.items() if hit]
    return touched[0] if len(touched) == 1 else None


def read_outline(path):
    text = path.read_text()
    die = [float(value) for value in re.search(r"DIE_AREA = ([\d. ]+)", text).group(1).split()]
    core = [float(value) for value in re.search(r"CORE_AREA = ([\d. ]+)", text).group(1).split()]
    return die, core


def check_netlists(views, cells):
    logical = read_verilog(views / f"{TOP}.v")
    physical = read_verilog(views / f"{TOP}_physical.v")
    if logical is None or physical is None:
        miss(f"{TOP}.v", f"no module {TOP} in one of the netlists")
        return None, None
    for name, netlist in ((f"{TOP}.v", logical), (f"{TOP}_physical.v", physical)):
        undeclared = netlist["header"] ^ netlist["declared"]
        if undeclared:
            miss(name, f"port list and declarations differ in {sorted(undeclared)[:5]}")
        unknown = sorted({master for master in netlist["instances"].values() if master not in cells})
        if unknown:
            miss(name, f"{len(unknown)} masters in no LEF, {unknown[:5]}")
    supplies = {port: direction for port, direction in physical["ports"].items() if port in SUPPLIES}
    signals = {port: direction for port, direction in physical["ports"].items() if port not in SUPPLIES}
    if signals != logical["ports"]:
        miss(f"{TOP}_physical.v", f"signal ports differ from {TOP}.v: {sorted(set(signals) ^ set(logical['ports']))[:5]}")
    if set(supplies) != set(SUPPLIES) or any(direction != "inout" for direction in supplies.values()):
        miss(f"{TOP}_physical.v", f"supply ports {supplies} where VDD and VSS are inout")

    # The logical netlist leaves out only the cells without a signal pin (fill and decaps). Every other cell, the
    # antenna diodes among them, has nodes in the SPEF, whose drivers would be partly annotated without it.
    unwired = {name for name, cell in cells.items() if not cell["signals"]}
    kept = Counter(master for master in logical["instances"].values() if master in unwired)
    if kept:
        miss(f"{TOP}.v", f"cells without a signal pin in the logical netlist: {dict(kept)}")
    added = {name: master for name, master in physical["instances"].items() if name not in logical["instances"]}
    lost = [name for name in logical["instances"] if name not in physical["instances"]]
    if lost:
        miss(f"{TOP}_physical.v", f"{len(lost)} instances of {TOP}.v missing, such as {lost[:3]}")
    wired = Counter(master for master in added.values() if master not in unwired)
    if wired:
        miss(f"{TOP}.v", f"lacks {sum(wired.values())} cells with a signal pin that {TOP}_physical.v has "
                         f"({dict(wired)})")
    if not added:
        miss(f"{TOP}_physical.v", f"no cells beyond those of {TOP}.v")
    diodes = Counter(master for master in logical["instances"].values()
                     if cells.get(master, {}).get("class") == "CORE ANTENNACELL")
    report(f"{TOP}.v", f"{len(logical['ports'])} ports, {len(logical['instances'])} instances, antenna diodes "
                       f"{dict(diodes)}")
    report(f"{TOP}_physical.v", f"{len(physical['instances'])} instances, of which {len(added)} without a signal pin "
                                f"({', '.join(f'{master} {count}' for master, count in Counter(added.values()).most_common())})")
    return logical, physical


def check_lef(views, ports, die, core, core_size):
    name = f"{TOP}.lef"
    lef = read_lef(views / name)
    if lef is None:
        miss(name, f"no MACRO {TOP}")
        return
    width, height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if abs(core_width - core_size[0]) > 0.005 or abs(core_height - core_size[1]) > 0.005:
        miss(name, f"the run's outline has a core of {core_width:.2f} x {core_height:.2f} um against "
                   f"{core_size[0]:.2f} x {core_size[1]:.2f} um")
    if lef["size"] is None or abs(lef["size"][0] - width) > 0.005 or abs(lef["size"][1] - height) > 0.005:
        miss(name, f"size {lef['size']} against the die of {width:.2f} x {height:.2f} um")
    if not lef["class"] or lef["class"].group(1) != "BLOCK":
        miss(name, "the macro is not CLASS BLOCK")
    signals = {pin: info for pin, info in lef["pins"].items() if pin not in SUPPLIES}
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    for pin in sorted(set(ports) - set(signals)):
        miss(name, f"no pin for port {pin}")
    for pin in sorted(set(signals) - set(ports)):
        miss(name, f"pin {pin} is no port of the netlist")
    edges = {}
    for pin, info in sorted(signals.items()):
        if pin in ports and info["direction"] != directions[ports[pin]]:
            miss(name, f"pin {pin} is {info['direction']}, the port is {ports[pin]}")
        if not info["shapes"]:
            miss(name, f"pin {pin} has no shape")
            continue
        for shape in info["shapes"]:
            if shape[0] not in SIGNAL_LAYERS:
                miss(name, f"pin {pin} on {shape[0]}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
            edge = edge_of(shape, width, height)
            if edge != expected_edge(pin):
                miss(name, f"pin {pin} on the {edge} edge, where the floorplan puts it on the {expected_edge(pin)}")
            along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
            edges.setdefault((edge, pin.split("[")[0]), []).append((along, shape[0]))
    for supply, use in SUPPLIES.items():
        info = lef["pins"].get(supply)
        if not info or info["use"] != use:
            miss(name, f"no {use} pin {supply}")
            continue
        layers = {shape[0] for shape in info["shapes"]}
        if layers != {SUPPLY_LAYER}:
            miss(name, f"{supply} on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        report(name, f"{supply} {use} on {SUPPLY_LAYER}, {len(info['shapes'])} shapes")
    used = {shape[0] for info in lef["pins"].values() for shape in info["shapes"]} | lef["obstruction_layers"]
    if used & set(CHIP_LAYERS):
        miss(name, f"the abstract uses {sorted(used & set(CHIP_LAYERS))}, which are left to the chip")
    report(name, f"{len(signals)} signal pins, size {lef['size'][0]:.2f} x {lef['size'][1]:.2f} um, "
                 f"obstructions on {', '.join(sorted(lef['obstruction_layers']))}")
    for (edge, bus), places in sorted(edges.items()):
        low, high = min(place for place, _ in places), max(place for place, _ in places)
        layers = ",".join(sorted({layer for _, layer in places}))
        figure(f"pins {edge} {bus} {len(places)} on {layers} from {low:.2f} to {high:.2f} um")


def check_liberty(views, ports, supplies):
    models = {}
    for corner, (voltage, temperature) in CORNERS.items():
        name = f"{TOP}_{corner}.lib"
        model = read_liberty(views / name)
        models[corner] = model
        if model["library"] != f"{TOP}_{corner}" or model["cell"] != TOP:
            miss(name, f"library {model['library']} cell {model['cell']}, where {TOP}_{corner} and {TOP} are due")
        if model["header"].get("nom_voltage") != voltage or model["header"].get("nom_temperature") != temperature:
            miss(name, f"characterized at {model['header']}, the {corner} corner is {voltage} V and {temperature} C")
        expected = dict(ports) | supplies
        if set(model["pins"]) != set(expected):
            miss(name, f"pins differ from the netlist ports: {sorted(set(model['pins']) ^ set(expected))[:5]}")
        for pin, info in model["pins"].items():
            if pin in expected and info["direction"] != expected[pin]:
                miss(name, f"pin {pin} is {info['direction']}, the port is {expected[pin]}")
        for clock in CLOCKS:
            info = model["pins"].get(clock, {"arcs": [], "clock": False})
            kinds = {arc["type"] for arc in info["arcs"]}
            if not info["clock"] or not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                miss(name, f"{clock} is no clock with its insertion delay")
        for pin, direction in ports.items():
            kinds = {arc["type"] for arc in model["pins"].get(pin, {"arcs": []})["arcs"]}
            if direction == "output" and "rising_edge" not in kinds:
                miss(name, f"output {pin} has no clock-to-output arc")
            if direction == "input" and pin not in CLOCKS + RESETS + ("scan_en", "test_mode") \
                    and not {"setup_rising", "hold_rising"} <= kinds:
                miss(name, f"input {pin} has no setup and hold arcs")
        report(name, f"{model['library']} at {voltage} V and {temperature} C, {len(model['pins'])} pins, "
                     f"{sum(len(info['arcs']) for info in model['pins'].values())} arcs")

    # with several corners loaded in one session, a model takes the slow corner's clock-to-output
    def clock_to_output(model):
        values = {}
        for pin, info in model["pins"].items():
            for arc in info["arcs"]:
                if arc["type"] == "rising_edge" and arc["rise"] and arc["fall"]:
                    load = info["capacitance"] + OUTSIDE_LOAD_PF
                    values[pin] = max(at_load(arc["rise"], load), at_load(arc["fall"], load))
        return values

    outputs = {corner: clock_to_output(model) for corner, model in models.items()}
    for faster, slower in (("fast", "typ"), ("typ", "slow")):
        common = set(outputs[faster]) & set(outputs[slower])
        later = sorted(pin for pin in common if outputs[faster][pin] >= 0.95 * outputs[slower][pin])
        if not common or later:
            miss(f"{TOP}_{faster}.lib", f"clock-to-output not below the {slower} model's at {len(later)} of "
                                        f"{len(common)} outputs, such as {later[:3]}")
    for corner, model in models.items():
        for clock in CLOCKS:
            arcs = {arc["type"]: arc for arc in model["pins"].get(clock, {"arcs": []})["arcs"]}
            if {"min_clock_tree_path", "max_clock_tree_path"} <= set(arcs):
                figure(f"insertion {corner} {clock} min {arcs['min_clock_tree_path']['rise'][1][0]:.3f} "
                       f"max {arcs['max_clock_tree_path']['rise'][1][0]:.3f} ns")
        groups = {}
        for pin, value in outputs[corner].items():
            groups.setdefault(re.sub(r"\[\d+\]$", "", pin), []).append(value)
        for group, values in sorted(groups.items()):
            figure(f"clock_to_output {corner} {group} {min(values):.3f} to {max(values):.3f} ns")
        checks = {}
        for pin, info in model["pins"].items():
            for arc in info["arcs"]:
                if arc["type"] in ("setup_rising", "hold_rising"):
                    worst = max(value for side in ("rise", "fall") if arc[side] for value in arc[side][1])
                    key = (re.sub(r"\[\d+\]$", "", pin), arc["type"].split("_")[0], arc["related"])
                    checks[key] = max(checks.get(key, worst), worst)
        for (group, kind, clock), value in sorted(checks.items()):
            figure(f"{kind} {corner} {group} {value:.3f} ns to {clock}")


def check_spef(views, ports):
    totals = {}
    counts = {}
    for corner in CORNERS:
        name = f"{TOP}_{corner}.spef"
        spef = read_spef(views / name)
        if spef["design"] != TOP or not spef["nets"]:
            miss(name, f"design {spef['design']} with {spef['nets']} nets")
            continue
        if spef["ports"] != set(ports):
            miss(name, f"ports differ from the netlist: {sorted(spef['ports'] ^ set(ports))[:5]}")
        totals[corner] = spef["total_pf"]
        counts[corner] = spef["nets"]
        report(name, f"{spef['nets']} nets, {spef['total_pf']:.1f} pF in all")
    if "typ" in totals:
        for corner, total in totals.items():
            ratio = total / totals["typ"]
            if abs(ratio - CAPACITANCE_SCALE[corner]) > 0.002 or counts[corner] != counts["typ"]:
                miss(f"{TOP}_{corner}.spef", f"{counts[corner]} nets and {ratio:.4f} times the typical "
                                             f"capacitance, where {CAPACITANCE_SCALE[corner]} is due")


def check_sdc(views, ports, instances):
    for (mode, expected), corner in itertools.product(MODES.items(), CORNERS):
        name = f"{TOP}_{mode}_{corner}.sdc"
        sdc = read_sdc(views / name)
        if sdc["clocks"] != expected["periods"]:
            miss(name, f"clocks {sdc['clocks']}, where {expected['periods']} are due")
        if sdc["cases"] != expected["cases"]:
            miss(name, f"case analysis {sdc['cases']}, where {expected['cases']} is due")
        unknown = sorted(sdc["ports"] - set(ports))
        if unknown:
            miss(name, f"names ports that do not exist: {unknown[:5]}")
        strays = sorted(pin for pin in sdc["pins"] if pin.rsplit("/", 1)[0] not in instances)
        if strays:
            miss(name, f"names pins of instances that do not exist: {strays[:3]}")
        held = set(CLOCKS) | set(RESETS) | set(expected["cases"])
        inputs = {port for port, direction in ports.items() if direction == "input"} - held
        outputs = {port for port, direction in ports.items() if direction == "output"}
        if inputs - sdc["delayed"]["input"] or outputs - sdc["delayed"]["output"]:
            missing = sorted((inputs - sdc["delayed"]["input"]) | (outputs - sdc["delayed"]["output"]))
            miss(name, f"{len(missing)} ports without a port delay, such as {missing[:3]}")
        report(name, f"clocks {sdc['clocks']}, case analysis {sdc['cases']}, {len(sdc['delayed']['input'])} "
                     f"input and {len(sdc['delayed']['output'])} output delays")


def check_gds(views, die, physical):
    name = f"{TOP}.gds"
    layout = kdb.Layout()
    layout.read(str(views / name))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        miss(name, f"top cells {tops}, where {TOP} alone is due")
        return
    top = layout.top_cell()
    box = top.dbbox()
    if any(abs(a - b) > 0.001 for a, b in zip((box.left, box.bottom, box.right, box.top), die)):
        miss(name, f"extent {box} against the die {die}")
    present = {}
    for layer, (number, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(number, datatype)
        present[layer] = index is not None and not top.bbox(index).empty()
    for layer in GDS_LAYERS:
        if layer in CHIP_LAYERS and present[layer]:
            miss(name, f"shapes on {layer}, which is left to the chip")
        if layer not in CHIP_LAYERS and not present[layer]:
            miss(name, f"nothing on {layer}")
    masters = Counter()
    vias = Counter()
    for instance in top.each_inst():
        count = instance.size() if instance.is_regular_array() else 1
        cell = instance.cell.name
        if cell.startswith("VIA_"):
            found = re.match(r"VIA_Via(\d)_", cell)
            if found:
                vias[int(found.group(1))] += count
        else:
            masters[cell] += count
    # the technology's own vias carry the signal routing; streamed without the technology LEF they are lost with
    # only a warning
    lost = [level for level in (1, 2, 3, 4) if not vias[level]]
    if lost:
        miss(name, f"no routing vias of the technology on Via{', Via'.join(map(str, lost))}")
    expected = Counter(physical["instances"].values())
    if masters != expected:
        differ = sorted(master for master in set(masters) | set(expected) if masters[master] != expected[master])
        miss(name, f"cell counts differ from {TOP}_physical.v for {len(differ)} masters, such as "
                   f"{[(master, masters[master], expected[master]) for master in differ[:3]]}")
    report(name, f"{sum(masters.values())} cells as in the physical netlist, {sum(vias.values())} routing vias, "
                 f"extent {box.width():.2f} x {box.height():.2f} um, nothing on {' or '.join(CHIP_LAYERS)}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of drm_demap against each other.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--core", type=float, nargs=2, required=True, help="core width and height, um")
    parser.add_argument("--outline", type=Path, required=True, help="the run's outline.mk")
    parser.add_argument("--cell-lef", type=Path, nargs="+", required=True,
                        help="LEFs of the cells and macros, or folders of them")
    arguments = parser.parse_args()
    views = arguments.views

    files = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_physical.v"]
    files += [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    files += [f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    for name in files:
        path = views / name
        if not path.is_file():
            miss(name, "missing")
        elif path.stat().st_size == 0:
            miss(name, "empty")
    if misses:
        print(f"views: {len(misses)} misses, the others were not compared")
        sys.exit(1)

    cell_lefs = [lef for path in arguments.cell_lef for lef in (sorted(path.glob("*.lef")) if path.is_dir() else [path])]
    cells = read_cells(cell_lefs)
    die, core = read_outline(arguments.outline)

    logical, physical = check_netlists(views, cells)
    if logical is None:
        sys.exit(1)
    ports = logical["ports"]
    supplies = {port: direction for port, direction in physical["ports"].items() if port in SUPPLIES}
    liberty_supplies = {port: "input" for port in supplies}
    check_lef(views, ports, die, core, arguments.core)
    check_liberty(views, ports, liberty_supplies)
    check_spef(views, ports)
    check_sdc(views, ports, logical["instances"])
    check_gds(views, die, physical)

    if misses:
        print(f"views: {len(misses)} misses")
        sys.exit(1)
    print(f"views: {len(files)} views present and consistent")


if __name__ == "__main__":
    main()
