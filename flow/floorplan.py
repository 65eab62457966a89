#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

STORE = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

UTILIZATION = 0.51
ASPECT = 1.5
MIN_CHANNEL = 60.0
MIN_PASSAGE = 600.0
MIN_SPINE = 400.0
MIN_PIN_WINDOW = 300.0
EAST_STRIP = 60.0
POCKET = 84.0
FEEDTHROUGH = 60.0
SIDE_GAP = 10.0
KEEPOUT = 4.0
PIN_EDGE_DEPTH = 20.0
DIE_MARGIN = (10.08, 11.34)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005
# Metal3 track pitch from the die origin (flow/tracks.tcl), and the depth of the shallowest SRAM pins from their edge
TRACK_Y = 0.42
PIN_DEPTH = 0.26

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def macro_size(lef):
    text = Path(lef).read_text()
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not found:
        sys.exit(f"floorplan: no SIZE in {lef}")
    return float(found[1]), float(found[2])


def cell_areas(liberty):
    areas = {}
    name = None
    for line in Path(liberty).read_text().splitlines():
        if found := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
            name = found[1]
        elif name and (found := re.match(r"\s*area\s*:\s*([\d.]+)", line)):
            areas[name] = float(found[1])
            name = None
    return areas


def netlist_area(netlist, areas):
    # standard-cell area as it will be placed: scan flops, one tie cell for each tied pin, no synthesis buffers
    text = Path(netlist).read_text()
    total = 0.0
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M):
        if re.match(r"sg13g2_(buf_\d+|tiehi|tielo)$", master):
            continue
        master = SCAN_TWIN.get(master, master)
        if master not in areas:
            sys.exit(f"floorplan: no area for {master}")
        total += areas[master]
    for master, pin in (("sg13g2_tiehi", "L_HI"), ("sg13g2_tielo", "L_LO")):
        for net in re.findall(rf"^\s*{master}\s+\S+\s*\(\s*\.{pin}\(([^()]+)\)", text, re.M):
            loads = len(re.findall(rf"\.\w+\(\s*{re.escape(net.strip())}\s*\)", text)) - 1
            total += loads * areas[master]
    return total


def snap(value, step):
    return round(round(value / step) * step, 3)


def up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def pin_strip_on_track(y, h, orient):
    """True where a macro at core y, placed R0 (pins at its bottom) or MX (pins at its top), has a Metal3 track
    through its shallowest pins; without one, detailed routing finds no access point on the grid for them."""
    low = y + DIE_MARGIN[1] + (h - PIN_DEPTH if orient == "MX" else 0.0)
    return math.ceil(low / TRACK_Y - 1e-6) * TRACK_Y <= low + PIN_DEPTH + 1e-6


def plan(store, bank, fifo, cell_area, core=None):
    store_w, store_h = store
    bank_w, bank_h = bank
    fifo_w, fifo_h = fifo

    # Stack in the south tier, against the spine: the fifo at the bottom, facing bank 6 across the inner channel,
    # and bank 7 back to back with bank 6, facing the lower channel. The inner channel opens onto the spine at its
    # east end; it is deeper than the others for the fifo's write side and the hold buffers of clk_fe.
    inner = POCKET
    south_top = max(store_h, fifo_h + inner + 2 * bank_h)
    band_h = 2 * bank_h

    width_min = max(
        3 * store_w + SIDE_GAP + MIN_PIN_WINDOW,
        3 * bank_w + FEEDTHROUGH + MIN_PASSAGE + EAST_STRIP,
        max(bank_w, fifo_w) + FEEDTHROUGH + 2 * store_w + MIN_SPINE,
    )
    height_min = south_top + MIN_CHANNEL + band_h + MIN_CHANNEL + store_h

    macro_area = 5 * store_w * store_h + 8 * bank_w * bank_h + fifo_w * fifo_h
    target = macro_area + cell_area / UTILIZATION
    if core:
        width, height = core
    else:
        width = max(width_min, math.sqrt(target * ASPECT))
        height = max(height_min, target / width)
    width, height = up(width, SITE_WIDTH), up(height, ROW_HEIGHT)
    if width < width_min - 1e-6 or height < height_min - 1e-6:
        sys.exit(f"floorplan: core {width} x {height} is below the rules' {width_min:.2f} x {height_min:.2f}")

    # extra height goes to the upper and lower channels alike
    spare = height - height_min
    lower = MIN_CHANNEL + spare / 2
    band_y = snap(south_top + lower, GRID)
    upper_row_y = band_y + bank_h
    north_y = height - store_h
    upper = north_y - (band_y + band_h)

    macros = []

    def put(kind, index, x, y, orient):
        master, pattern = {
            "store": (STORE, rf"(^|[./])u_cell_store[./]g_macro\\?\[{index}\\?\][./]u_sram[./]u_macro$"),
            "bank": (BANK, rf"(^|[./])u_pos_bank[./]g_bank\\?\[{index}\\?\][./]u_sram[./]u_macro$"),
            "fifo": (FIFO, r"(^|[./])u_cell_fifo[./]u_sram[./]u_macro$"),
        }[kind]
        size = {"store": store, "bank": bank, "fifo": fifo}[kind]
        macros.append({"kind": kind, "index": index, "master": master, "pattern": pattern,
                       "x": snap(x, GRID), "y": snap(y, GRID), "w": size[0], "h": size[1], "orient": orient})

    # The logic lives in one north-south spine under the pin window, which runs through all three tiers. Every
    # pin channel opens onto it, so that only the spine carries nets between the upper and lower channels.
    east_column = width - store_w

    # north tier, pins facing south, pin window between the second and third store
    put("store", 0, 0.0, north_y, "R0")
    put("store", 1, store_w + SIDE_GAP, north_y, "R0")
    put("store", 2, east_column, north_y, "R0")
    window = (2 * store_w + SIDE_GAP, east_column)

    # Central band, two columns west of the spine and one east of it, with a strip for the east pins. The gap
    # between the west columns carries the nets that join the upper and lower channels west of the spine.
    band_east = width - EAST_STRIP - bank_w
    for column, x in enumerate((0.0, bank_w + FEEDTHROUGH, band_east)):
        put("bank", column, x, upper_row_y, "MX")
        put("bank", 3 + column, x, band_y, "R0")
    passage = (2 * bank_w + FEEDTHROUGH, band_east)

    # South tier: one store at the west edge, the fifo and bank pair beside it against the spine, the other store
    # under the third north store. With the stack at the west edge, its inner channel was a dead end: every net of
    # the fifo and bank 6 detoured over the macros, and global and detailed routing overflowed there.
    put("store", 3, 0.0, 0.0, "MX")
    stack_east = store_w + FEEDTHROUGH + max(bank_w, fifo_w)
    put("fifo", 0, stack_east - fifo_w, 0.0, "MX")
    # Bank 6 rises from the inner channel's depth to the first place where both banks' pin edges have a Metal3
    # track through their pins: at the plain depth, 152 pins of each bank had no access point on the grid.
    bank6_y = fifo_h + inner
    while not (pin_strip_on_track(bank6_y, bank_h, "R0") and pin_strip_on_track(bank6_y + bank_h, bank_h, "MX")):
        bank6_y = round(bank6_y + GRID, 3)
        if bank6_y > fifo_h + inner + TRACK_Y:
            sys.exit("floorplan: no place for banks 6 and 7 with their pins on the Metal3 tracks")
    put("bank", 6, stack_east - bank_w, bank6_y, "R0")
    put("bank", 7, stack_east - bank_w, bank6_y + bank_h, "MX")
    put("store", 4, east_column, 0.0, "MX")
    south_gap = (stack_east, east_column)

    # The fifo's read side and bank 6's pin logic share the inner channel and the feedthrough beside the fifo. At a
    # placement density of 0.78 they filled it to 78%, and detailed routing took 56 nets there round the macros,
    # with 77 mm of extra wire, where the global router had found room. A partial blockage holds the pocket lower.
    pocket = (store_w, 0.0, stack_east, bank6_y)
    for macro in macros:
        if not pin_strip_on_track(macro["y"], macro["h"], macro["orient"]):
            sys.exit(f"floorplan: the pins of {macro['kind']} {macro['index']} miss the Metal3 tracks")
    spine = (max(window[0], passage[0], south_gap[0]), min(window[1], passage[1], south_gap[1]))

    channels = {
        "inner": inner,
        "lower_at_stores": band_y - store_h,
        "lower_at_bank_pair": band_y - south_top,
        "upper": upper,
    }
    pins = {
        # the s_cell_ pins open onto the lower channel, which runs east to the spine above the south tier
        "west": ("left", store_h, band_y),
        "east": ("right", store_h, north_y),
        "north": ("top", window[0], window[1]),
    }
    return {
        "core": [width, height],
        "die_margin": DIE_MARGIN,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round(cell_area / (width * height - macro_area), 4),
        "aspect": round(width / height, 3),
        "window": [round(window[0], 3), round(window[1], 3)],
        "passage": [round(passage[0], 3), round(passage[1], 3), round(band_y, 3), round(band_y + band_h, 3)],
        "spine": [round(spine[0], 3), round(spine[1], 3)],
        "channels": {name: round(value, 3) for name, value in channels.items()},
        "pocket": [round(value, 3) for value in pocket],
        "pins": pins,
        "macros": macros,
    }


def write(result, out):
    out.mkdir(parents=True, exist_ok=True)
    width, height = result["core"]
    margin_x, margin_y = result["die_margin"]

    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {width + 2 * margin_x:.3f} {height + 2 * margin_y:.3f}\n"
        f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {width + margin_x:.3f} {height + margin_y:.3f}\n")

    lines = [f"set macro_keepout {KEEPOUT}", "set macro_plan {"]
    for macro in result["macros"]:
        lines.append(f"  {{{macro['master']} {{{macro['pattern']}}} "
                     f"{macro['x'] + margin_x:.3f} {macro['y'] + margin_y:.3f} {macro['orient']}}}")
    lines.append("}")
    x1, y1, x2, y2 = result["pocket"]
    lines.append(f"set pocket_box {{{x1 + margin_x:.3f} {y1 + margin_y:.3f} {x2 + margin_x:.3f} {y2 + margin_y:.3f}}}")

    # strips along each macro's pin edge, beyond the halo
    lines.append("set pin_edge_boxes {")
    for macro in result["macros"]:
        if macro["orient"] == "MX":
            low = macro["y"] + macro["h"] + KEEPOUT
            high = min(low + PIN_EDGE_DEPTH, height)
        else:
            high = macro["y"] - KEEPOUT
            low = max(high - PIN_EDGE_DEPTH, 0.0)
        if high - low < ROW_HEIGHT:
            continue
        lines.append(f"  {{{macro['x'] + margin_x:.3f} {low + margin_y:.3f} {macro['x'] + macro['w'] + margin_x:.3f} "
                     f"{high + margin_y:.3f}}}")
    lines.append("}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    groups = {
        "west": ["s_cell_*"],
        "east": ["m_metric_*", "s_dec_*"],
        "north": ["clk_core", "clk_fe", "rst_core_n", "rst_fe_n", "scan_*", "test_mode", "status_*"],
    }
    lines = []
    for side, patterns in groups.items():
        edge, low, high = result["pins"][side]
        margin = margin_y if edge in ("left", "right") else margin_x
        names = " ".join(f"[get_ports {{{pattern}}}]" for pattern in patterns)
        lines.append(f"set_io_pin_constraint -region {edge}:{low + margin + KEEPOUT:.3f}-{high + margin - KEEPOUT:.3f} "
                     f"-pin_names [concat {names}]")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    (out / "floorplan.json").write_text(json.dumps(result, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Outline, macro and pin placement of drm_demap.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fixed core size in um, in place of the one derived from the cell area")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = [macro_size(os.path.join(args.lef_dir, f"{name}.lef")) for name in (STORE, BANK, FIFO)]
    area = netlist_area(args.netlist, cell_areas(args.liberty))
    result = plan(*sizes, area, args.core)
    write(result, Path(args.out))

    width, height = result["core"]
    print(f"core {width} x {height} um, aspect {result['aspect']}, "
          f"cells {area / 1e6:.3f} mm2 at {100 * result['utilization']:.1f}% of the free area")
    print(f"pin window {result['window'][1] - result['window'][0]:.1f} um, "
          f"passage {result['passage'][1] - result['passage'][0]:.1f} um, "
          f"spine {result['spine'][1] - result['spine'][0]:.1f} um, "
          + ", ".join(f"{name} channel {value:.1f} um" for name, value in result["channels"].items()))


if __name__ == "__main__":
    main()
