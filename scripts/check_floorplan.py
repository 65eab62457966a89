import argparse
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan as rules

SIDES = {
    "west": [r"s_cell_"],
    "east": [r"m_metric_", r"s_dec_"],
    "north": [r"clk_core$", r"clk_fe$", r"rst_core_n$", r"rst_fe_n$", r"scan_", r"test_mode$", r"status_"],
}
MACRO_COUNTS = {rules.STORE: 5, rules.BANK: 8, rules.FIFO: 1}
SCAN_CHAINS = 8
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def um(value):
    return value / 1000.0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()))


def flow_settings(names):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile", "DESIGN_CONFIG=flow/config.mk",
               "WORK_HOME=build/flow"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    return dict(re.findall(r"^(\w+): (.*)$", output, re.M))


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName(), None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return None, iterm
    return None, None


def loads_through_buffers(net, pin):
    # the pins named pin that a net reaches directly or through buffers, and the ports it reaches
    pins, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == pin:
                pins.append(iterm)
            elif inst.getMaster().getName().startswith("sg13g2_buf_") and inst.findITerm("X").getNet() is not None:
                nets.append(inst.findITerm("X").getNet())
    return pins, ports


def source_port(iterm, through):
    # the input port behind a pin, through the buffers, inverters and clock gates named in through
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        port, origin = driver(net)
        if port or origin is None:
            return port
        inst = origin.getInst()
        pin = next((name for pattern, name in through if re.match(pattern, inst.getMaster().getName())), None)
        if pin is None:
            return None
        iterm = inst.findITerm(pin)
    return None


def check_macros(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    if counts != MACRO_COUNTS:
        miss(f"macros {counts}, expected {MACRO_COUNTS}")

    found = []
    for inst in macros:
        name, master = inst.getName(), inst.getMaster().getName()
        area = box(inst.getBBox())
        orient = inst.getOrient()
        if orient not in ("R0", "MX"):
            miss(f"{name} is placed {orient}, not R0 or MX")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss(f"{name} is {inst.getPlacementStatus()}, not fixed")
        x, y = inst.getLocation()
        if x % round(rules.GRID * 1000) or y % round(rules.GRID * 1000):
            miss(f"{name} is off the manufacturing grid")
        if area[0] < core[0] or area[1] < core[1] or area[2] > core[2] or area[3] > core[3]:
            miss(f"{name} lies outside the core")
        for side, gap in zip(("west", "south", "east", "north"),
                             (area[0] - core[0], area[1] - core[1], core[2] - area[2], core[3] - area[3])):
            if 1e-3 < gap < rules.MIN_CHANNEL:
                miss(f"{name} stands {gap:.1f} um off the {side} core edge, neither flush nor a channel")
        pins_north = orient == "MX"
        depth = rules.MIN_CHANNEL
        front = (area[0], area[3], area[2], area[3] + depth) if pins_north else (area[0], area[1] - depth, area[2], area[1])
        if front[1] < core[1] - 1e-3 or front[3] > core[3] + 1e-3:
            miss(f"{name} faces its pins to the core edge")
        found.append((name, master, area, orient, front))

    for index, (name, _, area, _, front) in enumerate(found):
        for other, _, other_area, _, _ in found:
            if other == name:
                continue
            if index < [item[0] for item in found].index(other) and overlaps(area, other_area):
                miss(f"{name} overlaps {other}")
            if overlaps(front, other_area):
                miss(f"the pin channel of {name} is under {rules.MIN_CHANNEL:.0f} um, blocked by {other}")
    return found


def widest_gap(core, items):
    # widest stretch of x that none of items covers
    edges = sorted((item[2][0], item[2][2]) for item in items)
    best, left = (core[0], core[0]), core[0]
    for start, end in edges + [(core[2], core[2])]:
        if start - left > best[1] - best[0]:
            best = (left, start)
        left = max(left, end)
    return best


def check_arrangement(found, core):
    stores = [item for item in found if item[1] == rules.STORE]
    banks = [item for item in found if item[1] == rules.BANK]
    fifo = [item for item in found if item[1] == rules.FIFO]

    north = [item for item in stores if abs(item[2][3] - core[3]) < 1e-3 and item[3] == "R0"]
    south = [item for item in stores if abs(item[2][1] - core[1]) < 1e-3 and item[3] == "MX"]
    if len(north) != 3:
        miss(f"{len(north)} store macros stand flush north with pins facing south, not 3")
    if len(south) != 2:
        miss(f"{len(south)} store macros stand flush south with pins facing north, not 2")

    window = (core[0], core[0])
    edges = sorted([core[0], core[2]] + [x for item in north for x in (item[2][0], item[2][2])])
    for left, right in zip(edges[0::2], edges[1::2]):
        if right - left > window[1] - window[0]:
            window = (left, right)
    if window[1] - window[0] < rules.MIN_PIN_WINDOW:
        miss(f"north pin window {window[1] - window[0]:.1f} um, under {rules.MIN_PIN_WINDOW:.0f}")

    lows = sorted({round(item[2][1], 3) for item in banks})
    # the band lies above the south stores; the bank pair of the south tier stands below that line
    south_top = max((item[2][3] for item in south), default=core[1])
    upper = [item for item in banks if item[3] == "MX" and item[2][1] > south_top + 1e-3]
    lower = [item for item in banks if item[3] == "R0" and item[2][1] > south_top + 1e-3
             and any(abs(item[2][3] - a[2][1]) < 1e-3 for a in upper)]
    band = upper + lower
    if len(upper) != 3 or len(lower) != 3:
        miss(f"central band has {len(upper)} banks facing north and {len(lower)} facing south, not 3 and 3 (rows at {lows})")
        return window, None
    if any(abs(a[2][1] - lower[0][2][3]) > 1e-3 for a in upper) or len({round(a[2][1], 3) for a in lower}) != 1:
        miss("central bank rows are not back to back")
    band_box = (min(a[2][0] for a in band), min(a[2][1] for a in band), max(a[2][2] for a in band), max(a[2][3] for a in band))
    passage = widest_gap(core, band)
    passage = (passage[0], band_box[1], passage[1], band_box[3])
    if passage[2] - passage[0] < rules.MIN_PASSAGE:
        miss(f"band passage {passage[2] - passage[0]:.1f} um wide, under {rules.MIN_PASSAGE:.0f}")

    # the spine: one column free of macros from the south edge to the pin window
    south_tier = [item for item in found if item[2][3] <= band_box[1] + 1e-3]
    south_gap = widest_gap(core, south_tier)
    spine = (max(window[0], passage[0], south_gap[0]), min(window[1], passage[2], south_gap[1]))
    if spine[1] - spine[0] < rules.MIN_SPINE:
        miss(f"spine {max(0.0, spine[1] - spine[0]):.1f} um wide from the south edge to the pin window, "
             f"under {rules.MIN_SPINE:.0f}")
    for item in found:
        if overlaps((spine[0], core[1], spine[1], core[3]), item[2]):
            miss(f"{item[0]} stands in the spine")

    for item in fifo:
        area = item[2]
        # the fifo's inner channel opens onto the south tier's macro-free column that holds the spine, so that its
        # nets need not cross a macro to reach the spine
        if abs(area[2] - south_gap[0]) > 1e-3 and abs(area[0] - south_gap[1]) > 1e-3:
            miss(f"{item[0]} does not stand against the spine")
        if area[3] > band_box[1] + 1e-3 and area[1] < band_box[3] - 1e-3:
            miss(f"{item[0]} sits inside the central band")
    return window, passage


def check_pins(block, core, window):
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
            if layers != {"TopMetal1"}:
                miss(f"supply pin {name} on {sorted(layers)}, not TopMetal1")
            continue
        side = next((side for side, patterns in SIDES.items() if any(re.match(p, name) for p in patterns)), None)
        pins = [pin_box for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if side is None or not pins:
            miss(f"pin {name} has no side or no shape")
            continue
        shape = pins[0]
        x, y = um((shape.xMin() + shape.xMax()) / 2), um((shape.yMin() + shape.yMax()) / 2)
        die = box(block.getDieArea())
        actual = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                     key=lambda item: item[1])[0]
        if actual != side:
            miss(f"pin {name} is on the {actual} edge, not {side}")
        if side == "north" and not window[0] <= x <= window[1]:
            miss(f"pin {name} lies outside the north pin window")
        if shape.getTechLayer().getName() not in SIGNAL_LAYERS:
            miss(f"pin {name} on {shape.getTechLayer().getName()}")


def check_cells(block, core, found):
    keepouts = [(a[0] - rules.KEEPOUT + 1e-3, a[1] - rules.KEEPOUT + 1e-3, a[2] + rules.KEEPOUT - 1e-3,
                 a[3] + rules.KEEPOUT - 1e-3) for _, _, a, _, _ in found]
    rows = set()
    for row in block.getRows():
        area = box(row.getBBox())
        rows.add(row.getOrigin()[1])
        if any(overlaps(area, keepout) for keepout in keepouts):
            miss(f"row {row.getName()} reaches into a macro keep-out")

    # cells are held to the keep-outs once they stand on rows; before legalization the rows alone hold them
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
             and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
    legal = all(inst.getLocation()[1] in rows for inst in cells)
    # synthesis removes its buffers, so every buffer here comes from repair, which the utilization target leaves out
    cell_area = 0.0
    repair_area = 0.0
    for inst in cells:
        master = inst.getMaster()
        if re.match(r"sg13g2_buf_\d+$", master.getName()):
            repair_area += um(master.getWidth()) * um(master.getHeight())
        else:
            cell_area += um(master.getWidth()) * um(master.getHeight())
        if legal and any(overlaps(box(inst.getBBox()), keepout) for keepout in keepouts):
            miss(f"cell {inst.getName()} sits in a macro keep-out")
    if not legal:
        print("cells are not on rows yet: keep-outs are checked on the rows")
    free = (core[2] - core[0]) * (core[3] - core[1]) - sum((a[2] - a[0]) * (a[3] - a[1]) for _, _, a, _, _ in found)
    utilization = cell_area / free
    print(f"utilization {100 * utilization:.1f}% ({cell_area / 1e6:.3f} mm2 of cells over {free / 1e6:.3f} mm2, "
          f"{repair_area / 1e6:.3f} mm2 of repair buffers beside them)")
    if not rules.UTILIZATION - 0.06 <= utilization <= rules.UTILIZATION + 0.04:
        miss(f"utilization {100 * utilization:.1f}% is off the {100 * rules.UTILIZATION:.0f}% target")


def check_supplies(block, found):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getName() not in SUPPLY_LAYERS:
                    miss(f"{net.getName()} has a shape on {layer.getName()}")
    straps = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            miss(f"no supply net {name}")
            continue
        straps[name] = [box(shape) for swire in net.getSWires() for shape in swire.getWires()
                        if not shape.isVia() and shape.getTechLayer().getName() == "Metal5"]
    for name, _, area, _, _ in found:
        for net, shapes in straps.items():
            if not any(min(s[2], area[2]) - max(s[0], area[0]) > 0.9 * (area[2] - area[0])
                       and area[1] < s[1] < area[3] for s in shapes):
                miss(f"no {net} Metal5 strap runs across {name}")


def check_scan(block):
    scan_flops = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        if master.findMTerm("SCE") is None:
            if not re.match(r"sg13g2_(s?lgcp|dl)", master.getName()):
                miss(f"flop {inst.getName()} ({master.getName()}) has no scan input")
            continue
        if master.findMTerm("SCD") is not None:
            scan_flops[inst.getName()] = inst
    buffers = [(r"sg13g2_buf_", "A")]
    clock_path = [(r"sg13g2_buf_", "A"), (r"sg13g2_inv_", "A"), (r"sg13g2_s?lgcp_", "CLK")]
    for inst in block.getInsts():
        if inst.getMaster().findMTerm("SCE") is not None and source_port(inst.findITerm("SCE"), buffers) != "scan_en":
            miss(f"{inst.getName()}/SCE is not driven by scan_en")

    seen = set()
    for chain in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None or end.getNet() is None:
            miss(f"scan chain {chain} has no ports")
            continue
        net, clocks, length = start.getNet(), set(), 0
        while True:
            followers, ports = loads_through_buffers(net, "SCD")
            followers = [iterm for iterm in followers if iterm.getInst().getName() in scan_flops]
            if not followers:
                break
            if len(followers) > 1:
                miss(f"scan chain {chain} forks at {net.getName()}")
                break
            inst = followers[0].getInst()
            if inst.getName() in seen:
                miss(f"scan chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            clocks.add(source_port(inst.findITerm("CLK"), clock_path))
            length += 1
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        if net is None or f"scan_out[{chain}]" not in loads_through_buffers(net, "SCD")[1]:
            miss(f"scan chain {chain} does not reach scan_out[{chain}]")
        expected = {"clk_fe"} if chain == 0 else {"clk_core"}
        if clocks != expected:
            miss(f"scan chain {chain} runs on {sorted(map(str, clocks))}, not {sorted(expected)}")
        print(f"scan chain {chain}: {length} flops on {sorted(map(str, clocks))}")
    if len(seen) != len(scan_flops):
        miss(f"{len(scan_flops) - len(seen)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed drm_demap to its floorplan and scan targets.")
    parser.add_argument("odb")
    args = parser.parse_args()

    settings = flow_settings(["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CORNERS"])
    if settings.get("MIN_ROUTING_LAYER") != "Metal1" or settings.get("MAX_ROUTING_LAYER") != "Metal5":
        miss(f"signal routing on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
             "not Metal1 to Metal5")

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()
    core = box(block.getCoreArea())
    die = box(block.getDieArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - rules.ASPECT) > 0.1:
        miss(f"die aspect {aspect:.3f} is not near {rules.ASPECT}")

    found = check_macros(block, core)
    window, passage = check_arrangement(found, core)
    check_pins(block, core, window)
    check_cells(block, core, found)
    check_supplies(block, found)
    check_scan(block)

    if misses:
        sys.exit(f"check_floorplan: {len(misses)} misses in {args.odb}")
    print(f"check_floorplan: {args.odb} meets the floorplan and scan targets")


main()
