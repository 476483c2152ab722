#!/usr/bin/env python3
"""Die, core and SRAM positions of dragonet_chip, in micrometres, as a make fragment."""

import argparse
import math
import re
import sys

TARGET_UTILIZATION = 0.54

SITE_WIDTH = 0.48
BUFFER_PREFIX = "sg13g2_buf_"
ROW_HEIGHT = 3.78
GRID = 0.005

PADS_PER_SIDE = 16
PAD_WIDTH = 80.0
PAD_LENGTH = 180.0
CORNER = 180.0
BOND_AND_SEAL = 140.0
PAD_CHANNEL = 40.0
RING_BAND = 30.0

# least heights of the tap channel and the LMS band, from the cell area of the canceller and of
# the LMS engine spread over the core's width at the placement density, with a halo either side
HALO = 40.0
TAP_CHANNEL = 340.0
LMS_BAND = 330.0
CANCELLER_SHARE = 0.51

# cells added after placement (clock trees, repairs, spare and tie cells) over the cells of the
# netlist at their scan masters, and the placement density over the cells' share of the free area
LAYOUT_GROWTH = 1.128
DENSITY_MARGIN = 0.05
BACK_TO_BACK = 2 * HALO
SIDE_BY_SIDE = 2 * HALO

HISTORY = "RM_IHPSG13_1P_256x32_c2_bm_bist"
REFERENCE = "RM_IHPSG13_1P_256x48_c2_bm_bist"

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def fail(message):
    sys.exit("floorplan: " + message)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else ""
    return sizes, classes


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        fail("module %s not found in %s" % (top, path))
    body = module.group(1)
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                           body, re.M | re.S)
    keywords = {"wire", "input", "output", "inout", "assign", "reg", "module", "supply0", "supply1"}
    return [(master, name) for master, name in instances if master not in keywords]


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dragonet_chip")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--core-side", type=float, help="the core side fixed at RTL freeze, in um")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    for master in (HISTORY, REFERENCE):
        if master not in sizes:
            fail("no LEF gives the size of %s" % master)

    pad_text = open(args.pads).read()
    sides = dict(re.findall(r"set\s+pad_order\((\w+)\)\s*\{([^}]*)\}", pad_text))
    if sorted(sides) != ["east", "north", "south", "west"]:
        fail("the pad list must give north, east, south and west")
    for side, names in sides.items():
        if len(names.split()) != PADS_PER_SIDE:
            fail("%s side holds %d pads, not %d" % (side, len(names.split()), PADS_PER_SIDE))

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    counts = {"cells": 0, "flops": 0, "buffers": 0, "macros": 0, "pads": 0}
    unknown = set()
    for master, name in read_netlist(args.netlist, args.top):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        kind = classes[master]
        if kind == "PAD":
            counts["pads"] += 1
        elif kind == "BLOCK":
            counts["macros"] += 1
            macro_area += width * height
        elif master.startswith(BUFFER_PREFIX):
            # the floorplan removes synthesis buffers before placement, so they take no core area
            counts["buffers"] += 1
        else:
            counts["cells"] += 1
            cell_area += width * height
            twin = SCAN_TWIN.get(master, master)
            if twin != master:
                counts["flops"] += 1
            scan_area += sizes[twin][0] * sizes[twin][1]
    if unknown:
        fail("no LEF for %s" % ", ".join(sorted(unknown)))
    if counts["pads"] != 4 * PADS_PER_SIDE:
        fail("the netlist holds %d pads, not %d" % (counts["pads"], 4 * PADS_PER_SIDE))
    if counts["macros"] != 7:
        fail("the netlist holds %d SRAMs, not 7" % counts["macros"])

    history_width, sram_height = sizes[HISTORY]
    reference_width, _ = sizes[REFERENCE]

    side_by_area = math.sqrt((scan_area + macro_area) / TARGET_UTILIZATION)
    side_by_stack = 4 * sram_height + TAP_CHANNEL + LMS_BAND + BACK_TO_BACK
    side_by_row = 2 * reference_width + SIDE_BY_SIDE + 2 * HALO
    core_side = max(side_by_area, side_by_stack, side_by_row)
    if args.core_side:
        if args.core_side < max(side_by_stack, side_by_row):
            fail("the fixed core side %.1f um is below the SRAM stack's %.1f um"
                 % (args.core_side, max(side_by_stack, side_by_row)))
        core_side = args.core_side
    core_width = snap_up(core_side, SITE_WIDTH)
    core_height = snap_up(core_side, ROW_HEIGHT)

    margin = BOND_AND_SEAL + PAD_LENGTH + PAD_CHANNEL + RING_BAND
    die_by_core = max(core_width, core_height) + 2 * margin
    die_by_pads = PADS_PER_SIDE * PAD_WIDTH + 2 * (BOND_AND_SEAL + CORNER)
    die = snap_up(max(die_by_core, die_by_pads), 10.0)

    core_x = snap((die - core_width) / 2, SITE_WIDTH)
    core_y = snap((die - core_height) / 2, ROW_HEIGHT)
    core_top = core_y + core_height
    core_right = core_x + core_width

    extra = core_height - side_by_stack
    channel = TAP_CHANNEL + snap(CANCELLER_SHARE * extra, ROW_HEIGHT)
    history_block = 2 * history_width + SIDE_BY_SIDE
    history_x = snap(core_x + (core_width - history_block) / 2, SITE_WIDTH)
    history_x1 = snap_up(history_x + history_width + SIDE_BY_SIDE, SITE_WIDTH)
    lower_y = core_y
    upper_y = core_y + snap(sram_height + channel, ROW_HEIGHT)
    wave_y = core_y + snap_up(upper_y - core_y + sram_height + BACK_TO_BACK, ROW_HEIGHT)
    average_y = snap(core_top - sram_height, GRID)
    wave_x = snap(core_x + (core_width - reference_width) / 2, SITE_WIDTH)
    average_x1 = snap_up(core_x + reference_width + SIDE_BY_SIDE, SITE_WIDTH)

    macros = [
        ("hist_bank2", HISTORY, "MX", history_x, lower_y),
        ("hist_bank3", HISTORY, "MX", history_x1, lower_y),
        ("hist_bank0", HISTORY, "R0", history_x, upper_y),
        ("hist_bank1", HISTORY, "R0", history_x1, upper_y),
        ("wave_bank", REFERENCE, "MX", wave_x, wave_y),
        ("avg_bank0", REFERENCE, "R0", core_x, average_y),
        ("avg_bank1", REFERENCE, "R0", average_x1, average_y),
    ]
    lms_band = average_y - (wave_y + sram_height)
    channel = upper_y - lower_y - sram_height
    if channel < TAP_CHANNEL - ROW_HEIGHT or lms_band < LMS_BAND - ROW_HEIGHT:
        fail("the stack does not fit: channel %.1f, LMS band %.1f" % (channel, lms_band))
    if average_x1 + reference_width > core_right:
        fail("the reference row is wider than the core")

    # free area for cells: the core less each SRAM with its halo, clipped to the core
    blocked = 0.0
    for name, master, orient, x, y in macros:
        width, height = sizes[master]
        x0, y0 = max(x - HALO, core_x), max(y - HALO, core_y)
        x1, y1 = min(x + width + HALO, core_right), min(y + height + HALO, core_top)
        blocked += (x1 - x0) * (y1 - y0)
    free_area = core_width * core_height - blocked
    placed_share = LAYOUT_GROWTH * scan_area / free_area
    place_density = math.ceil(100 * (placed_share + DENSITY_MARGIN)) / 100

    pad_pitch = math.floor((min(core_width, core_height) - PAD_WIDTH) / (PADS_PER_SIDE - 1))
    if pad_pitch < PAD_WIDTH + 1:
        fail("the core is too narrow for %d pads a side" % PADS_PER_SIDE)

    core_area = core_width * core_height
    lines = [
        "# generated by flow/floorplan.py from %s" % args.netlist,
        "# cells %d (flops %d, synthesis buffers left out %d), cell area %.0f um2, after the scan swap %.0f um2"
        % (counts["cells"], counts["flops"], counts["buffers"], cell_area, scan_area),
        "# SRAM area %.0f um2, core side by area %.1f, by stack %.1f, by reference row %.1f"
        % (macro_area, side_by_area, side_by_stack, side_by_row),
        "# utilization %.1f%%, tap channel %.1f, LMS band %.1f, die side by core %.1f, by pads %.1f"
        % (100 * (scan_area + macro_area) / core_area, channel, lms_band, die_by_core, die_by_pads),
        "# free area %.0f um2, cells after layout %.0f um2 (%.1f%% of it)"
        % (free_area, LAYOUT_GROWTH * scan_area, 100 * placed_share),
        "export DIE_AREA = 0 0 %.3f %.3f" % (die, die),
        "export CORE_AREA = %.3f %.3f %.3f %.3f" % (core_x, core_y, core_right, core_top),
        "export PAD_PITCH = %d" % pad_pitch,
        "export FLOORPLAN_CELL_AREA = %.0f" % scan_area,
        "export FLOORPLAN_MACRO_AREA = %.0f" % macro_area,
        "export PLACE_DENSITY = %.2f" % place_density,
        "export MACRO_SITES = %s" % " ".join(
            "%s %s %s %.3f %.3f" % (name, master, orient, x, y) for name, master, orient, x, y in macros),
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:7]))


if __name__ == "__main__":
    main()
