#!/usr/bin/env python3
"""Hold the placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys

UTILIZATION_CEILING = 77.0
FROZEN_DIE = (0.0, 0.0, 2200.0, 2200.0)
FROZEN_CORE = (391.680, 389.340, 1807.680, 1806.840)
HALO = 40.0
MIN_PIN_CHANNEL = 200.0
TAP_CHANNEL = 340.0
PADS_PER_SIDE = 16
CHAIN_COUNT = 4
CHAIN_SPREAD = 0.02
MAX_ENABLE_FANOUT = 32
CLOCK_GATE = "sg13g2_slgcp_1"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATION = {
    "hist_bank0": "R0", "hist_bank1": "R0", "hist_bank2": "MX", "hist_bank3": "MX",
    "wave_bank": "MX", "avg_bank0": "R0", "avg_bank1": "R0",
}
SCAN_MASTERS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
REPEATER = {re.compile(r"sg13g2_(buf|dlygate)"): ("A", "X", 0), re.compile(r"sg13g2_inv_"): ("A", "Y", 1)}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
              "FW": "MXR90", "FE": "MYR90"}


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, name, detail):
        (self.passes if condition else self.failures).append("%s: %s" % (name, detail))
        return condition


def unescape(name):
    return name.replace("\\", "")


def read_make_variables(*paths):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                          kind.group(1) if kind else "")
    return macros


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "nets": {}, "pins": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS in %s" % path)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("no DIEAREA in %s" % path)
    design["die"] = [int(value) / scale for value in die.groups()]
    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(row.group(2)) / scale, int(row.group(3)) / scale
        design["rows"].append((row.group(1), x, y, int(row.group(4)), int(row.group(5)),
                               int(row.group(6)) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS in %s" % path)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": DEF_ORIENT.get(place.group(4)) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS in %s" % path)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = [(unescape(inst), pin) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
        design["nets"][unescape(words[1])] = {"connections": connections, "layers": layers}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["blockages"] = []
    if section:
        for rect in re.finditer(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                section.group(1), re.S):
            design["blockages"].append([int(value) / scale for value in rect.groups()])
    return design


def read_pad_list(path):
    sides = dict(re.findall(r"set\s+pad_order\((\w+)\)\s*\{([^}]*)\}", open(path).read()))
    return {side: names.split() for side, names in sides.items()}


def read_interface_pads(path):
    text = open(path).read()
    table = re.search(r"list-table:: Pad list(.*?)\n\n(?=\S)", text + "\n\nEND", re.S)
    if not table:
        raise ValueError("no pad list table in %s" % path)
    sides = {}
    for match in re.finditer(r"\*\s+-\s+(north|east|south|west)\s*\n\s+-\s+(.*?)(?=\n\s+\*\s+-|\Z)",
                             table.group(1), re.S):
        names = [name.strip() for name in match.group(2).replace("\n", " ").split(",")]
        sides[match.group(1)] = ["pad_" + name.replace("[", "").replace("]", "") for name in names if name]
    return sides


def box_of(component, macros):
    width, height, _ = macros[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    check = Check()
    settings = read_make_variables(args.config)
    plan = read_make_variables(args.floorplan)
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    if unknown:
        sys.exit("check_floorplan: no LEF for %s" % ", ".join(unknown))
    for key in ("CORE_AREA", "MACRO_SITES"):
        if key not in plan:
            sys.exit("check_floorplan: %s gives no %s" % (args.floorplan, key))
    core = [float(value) for value in plan["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # flow settings
    check.expect(settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1], "routing layers",
                 "top signal layer %s" % settings.get("MAX_ROUTING_LAYER"))
    check.expect(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, "routing layers",
                 "lowest signal layer %s" % settings.get("MIN_ROUTING_LAYER"))
    high_nets = sorted(name for name, net in design["nets"].items()
                       if net["layers"] - set(SIGNAL_LAYERS))
    check.expect(not high_nets, "routing layers",
                 "%d signal nets wired above %s" % (len(high_nets), SIGNAL_LAYERS[-1]))
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0").split()]
    check.expect(min(halo) >= HALO, "halo", "MACRO_PLACE_HALO %s" % settings.get("MACRO_PLACE_HALO"))
    check.expect("sg13g2_IOPad*" in settings.get("DONT_USE_CELLS", "").split(), "pads",
                 "sg13g2_IOPad* in DONT_USE_CELLS")
    check.expect(settings.get("DONT_BUFFER_PORTS") == "1", "pads", "DONT_BUFFER_PORTS = 1")

    # utilization of the core by cells and macros
    cell_area = 0.0
    macro_area = 0.0
    for component in components.values():
        width, height, kind = macros[component["master"]]
        if kind == "BLOCK":
            macro_area += width * height
        elif kind == "CORE" and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / core_area
    check.expect(utilization <= UTILIZATION_CEILING, "utilization",
                 "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), ceiling %.0f%%"
                 % (utilization, core_area, cell_area, macro_area, UTILIZATION_CEILING))

    # outline of the freeze
    outline = list(design["die"]) + core
    check.expect(all(abs(value - frozen) < 0.001 for value, frozen in zip(outline, FROZEN_DIE + FROZEN_CORE)),
                 "outline", "die %s and core %s, frozen %s and %s"
                 % (" ".join("%.3f" % v for v in design["die"]), " ".join("%.3f" % v for v in core),
                    " ".join("%.3f" % v for v in FROZEN_DIE), " ".join("%.3f" % v for v in FROZEN_CORE)))
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    check.expect(not unplaced, "placement", "%d unplaced components" % len(unplaced))

    # macros: site, orientation, keep-out
    sites = plan["MACRO_SITES"].split()
    site_of = {sites[i]: (sites[i + 1], sites[i + 2], float(sites[i + 3]), float(sites[i + 4]))
               for i in range(0, len(sites), 5)}
    check.expect(sorted(site_of) == sorted(ORIENTATION), "macros",
                 "floorplan sites for %s" % ", ".join(sorted(site_of)))
    blocks = {name: c for name, c in components.items() if macros[c["master"]][2] == "BLOCK"}
    check.expect(len(blocks) == len(ORIENTATION), "macros", "%d SRAMs placed" % len(blocks))
    boxes = {}
    for bank, orientation in ORIENTATION.items():
        found = [name for name in blocks if re.search(r"(^|[./])%s([./]|$)" % bank, name)]
        if not check.expect(len(found) == 1, "macros", "%s matches %s" % (bank, found)):
            continue
        component = blocks[found[0]]
        master, site_orient, x, y = site_of.get(bank, ("", "", 0.0, 0.0))
        check.expect(component["master"] == master, "macros", "%s is %s" % (bank, component["master"]))
        check.expect(component["orient"] == orientation == site_orient, "orientation",
                     "%s placed %s, plan %s" % (bank, component["orient"], orientation))
        check.expect(component["status"] in ("FIXED", "FIRM", "COVER"), "macros",
                     "%s is %s" % (bank, component["status"]))
        check.expect(abs(component["x"] - x) < 0.01 and abs(component["y"] - y) < 0.01, "macro sites",
                     "%s at %.3f %.3f, floorplan %.3f %.3f" % (bank, component["x"], component["y"], x, y))
        box = box_of(component, macros)
        boxes[bank] = box
        check.expect(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3
                     and box[3] <= core[3] + 1e-3, "macros", "%s inside the core" % bank)
    if len(boxes) == len(ORIENTATION):
        check.expect(abs(boxes["hist_bank2"][1] - core[1]) < 0.01 and abs(boxes["hist_bank3"][1] - core[1]) < 0.01,
                     "stack", "hist_bank2 and hist_bank3 flush on the south edge")
        check.expect(abs(boxes["avg_bank0"][3] - core[3]) < 0.01 and abs(boxes["avg_bank1"][3] - core[3]) < 0.01,
                     "stack", "avg_bank0 and avg_bank1 flush on the north edge")
        channel = boxes["hist_bank0"][1] - boxes["hist_bank2"][3]
        check.expect(channel >= TAP_CHANNEL - 4.0, "stack", "tap channel %.1f um" % channel)
        band = boxes["avg_bank0"][1] - boxes["wave_bank"][3]
        check.expect(band >= MIN_PIN_CHANNEL, "stack", "LMS band %.1f um between facing pin edges" % band)
        for first in boxes:
            for second in boxes:
                if first < second:
                    grown = (boxes[first][0] - 2 * HALO + 1e-3, boxes[first][1] - 2 * HALO + 1e-3,
                             boxes[first][2] + 2 * HALO - 1e-3, boxes[first][3] + 2 * HALO - 1e-3)
                    check.expect(not overlaps(grown, boxes[second]), "halo",
                                 "%s and %s at least %.0f um apart" % (first, second, 2 * HALO))
    intruders = []
    for name, component in components.items():
        width, height, kind = macros[component["master"]]
        if kind != "CORE" or component["x"] is None:
            continue
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for bank, box in boxes.items():
            keep_out = (box[0] - HALO + 1e-3, box[1] - HALO + 1e-3, box[2] + HALO - 1e-3, box[3] + HALO - 1e-3)
            if overlaps(cell, keep_out):
                intruders.append("%s near %s" % (name, bank))
    check.expect(not intruders, "halo", "%d cells inside a %.0f um keep-out%s"
                 % (len(intruders), HALO, (", first " + intruders[0]) if intruders else ""))

    # pads: sides and order
    pad_list = read_pad_list(args.pads)
    interface = read_interface_pads(args.interface)
    check.expect(pad_list == interface, "pad order", "pad list against the interface document")
    die = design["die"]
    placed_sides = {"north": [], "south": [], "east": [], "west": []}
    for name, component in components.items():
        if macros[component["master"]][2] != "PAD" or not component["master"].startswith("sg13g2_IOPad"):
            continue
        width, height = macros[component["master"]][:2]
        centre_x = component["x"] + (height if component["orient"] in ("R90", "R270", "MXR90", "MYR90") else width) / 2
        centre_y = component["y"] + (width if component["orient"] in ("R90", "R270", "MXR90", "MYR90") else height) / 2
        distances = {"south": centre_y - die[1], "north": die[3] - centre_y,
                     "west": centre_x - die[0], "east": die[2] - centre_x}
        side = min(distances, key=distances.get)
        placed_sides[side].append((centre_x if side in ("north", "south") else -centre_y, name))
    for side in ("north", "east", "south", "west"):
        placed = [name for _, name in sorted(placed_sides[side])]
        check.expect(len(placed) == PADS_PER_SIDE, "pad sides", "%d pads on the %s side" % (len(placed), side))
        check.expect(placed == pad_list.get(side), "pad order", "%s side in the order of the pad list" % side)

    # scan chains, traced through buffers from scan_in[k] to scan_out[k]
    pins_of_net = design["nets"]
    net_of_pin = {}
    for net_name, net in pins_of_net.items():
        for connection in net["connections"]:
            net_of_pin[connection] = net_name

    def repeater(inst):
        master = components.get(inst, {}).get("master", "")
        for pattern, pins in REPEATER.items():
            if pattern.match(master):
                return pins
        return None

    # loads behind buffers and inverters, with the number of inversions on the way
    def sinks(net_name):
        found = []
        pending = [(net_name, 0)]
        while pending:
            current, parity = pending.pop()
            for inst, pin in pins_of_net.get(current, {"connections": []})["connections"]:
                pins = repeater(inst)
                if pins and pin == pins[0]:
                    output = net_of_pin.get((inst, pins[1]))
                    if output:
                        pending.append((output, parity ^ pins[2]))
                elif not pins or pin != pins[1]:
                    found.append((inst, pin, parity))
        return found

    # With SCAN_OUT_GATE on, each chain reaches its pad through an and2 whose other input is
    # test_mode. The environment's value comes first, as in the flow.
    gate_expected = os.environ.get("SCAN_OUT_GATE", settings.get("SCAN_OUT_GATE", "0")) not in ("", "0")
    test_mode_net = net_of_pin.get(("pad_test_mode", "p2c"))
    test_mode_pins = {(inst, pin) for inst, pin, parity in sinks(test_mode_net) if parity == 0} if test_mode_net else set()

    def scan_out_gate(inst, pin, chain):
        master = components.get(inst, {}).get("master", "")
        if not re.match(r"sg13g2_and2_\d+$", master) or pin not in ("A", "B"):
            return False
        output = net_of_pin.get((inst, "X"))
        return ((inst, "B" if pin == "A" else "A") in test_mode_pins and output is not None
                and any(load == "pad_scan_out%d" % chain and parity == 0 for load, _, parity in sinks(output)))

    left_plain = [name for name, c in components.items() if c["master"] in PLAIN_FLOPS]
    check.expect(not left_plain, "scan", "%d registers without a scan twin" % len(left_plain))
    registers = {name for name, c in components.items() if c["master"] in SCAN_MASTERS}
    first_pattern = settings.get("SCAN_FIRST", "*u_spi_port*miso*").replace("*", ".*")
    last_pattern = settings.get("SCAN_NOT_LAST", "*sync_stage1*").replace("*", ".*")
    visited = set()
    inverted = []
    lengths = []
    for chain in range(CHAIN_COUNT):
        source = net_of_pin.get(("pad_scan_in%d" % chain, "p2c"))
        order = []
        ending = None
        net_name = source
        while net_name and len(order) <= len(registers):
            loads = sinks(net_name)
            next_stage = [(inst, parity) for inst, pin, parity in loads if pin == "SCD" and inst in registers]
            outputs = [(inst, parity, False) for inst, pin, parity in loads if inst == "pad_scan_out%d" % chain]
            outputs += [(inst, parity, True) for inst, pin, parity in loads if scan_out_gate(inst, pin, chain)]
            if outputs:
                ending = outputs[0]
            if len(next_stage) != 1:
                if len(next_stage) > 1:
                    check.expect(False, "scan", "chain %d forks after %d registers" % (chain, len(order)))
                break
            register, parity = next_stage[0]
            if parity:
                inverted.append(register)
            if register in visited:
                check.expect(False, "scan", "chain %d meets %s twice" % (chain, register))
                break
            visited.add(register)
            order.append(register)
            net_name = net_of_pin.get((register, "Q"))
        check.expect(ending is not None and ending[1] == 0 and ending[2] == gate_expected and order, "scan",
                     "chain %d runs from scan_in[%d] through %d registers to scan_out[%d]%s"
                     % (chain, chain, len(order), chain, " through a test_mode gate" if gate_expected else ""))
        if order:
            check.expect(not re.fullmatch(last_pattern, order[-1]), "scan",
                         "chain %d ends on %s" % (chain, order[-1]))
            firsts = [index for index, name in enumerate(order) if re.fullmatch(first_pattern, name)]
            if firsts:
                check.expect(firsts == [0], "scan", "falling-edge SPI register at position %s of chain %d"
                             % (firsts, chain))
        lengths.append(len(order))
    check.expect(not inverted, "scan", "%d registers take their scan data inverted" % len(inverted))
    check.expect(len(visited) == len(registers) and registers, "scan",
                 "%d of %d scan registers on a chain" % (len(visited), len(registers)))
    first_registers = [name for name in registers if re.fullmatch(first_pattern, name)]
    check.expect(len(first_registers) == 1, "scan", "%d registers match %s"
                 % (len(first_registers), settings.get("SCAN_FIRST")))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.expect(spread <= CHAIN_SPREAD, "scan", "chain lengths %s" % lengths)

    # scan enable through a buffer tree to every SCE pin, the clock gates' test enables included
    enable = net_of_pin.get(("pad_scan_en", "p2c"))
    enable_pins = {inst for inst, pin, parity in sinks(enable) if pin == "SCE" and parity == 0} if enable else set()
    gates = {name for name, c in components.items() if c["master"] == CLOCK_GATE}
    check.expect(enable_pins == registers | gates and registers and gates, "scan enable",
                 "scan_en reaches %d of %d SCE pins (%d scan registers, %d clock gates)"
                 % (len(enable_pins), len(registers | gates), len(registers), len(gates)))
    widest = 0
    pending = [enable] if enable else []
    while pending:
        current = pending.pop()
        loads = [(inst, pin) for inst, pin in pins_of_net[current]["connections"]
                 if pin != "p2c" and (not repeater(inst) or pin == repeater(inst)[0])]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if repeater(inst):
                pending.append(net_of_pin[(inst, repeater(inst)[1])])
    check.expect(0 < widest <= MAX_ENABLE_FANOUT, "scan enable",
                 "largest fanout in the scan_en tree %d, at most %d" % (widest, MAX_ENABLE_FANOUT))

    for line in check.passes:
        print("pass  " + line)
    for line in check.failures:
        print("FAIL  " + line)
    print("%d checks, %d failed" % (len(check.passes) + len(check.failures), len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
