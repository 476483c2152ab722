#!/usr/bin/env python3
"""What an ECO layout changed against the layout it was made on: cells, nets, the design's frame in
the DEF, and every GDS layer of the flattened top cell."""

import argparse
import collections
import concurrent.futures
import os
import re
import sys
import time
import xml.etree.ElementTree

from layout import ReadError, class_of, read_def, read_lef
from paths import project_path

CLASSES = ("logic", "tie", "fill")
LISTED = 50

# spare cells as flow/spare_cells.tcl names them, and the cells that a signal's distribution passes
SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
TREE_MASTER = re.compile(r"sg13g2_(buf|inv)_\d+$")

# layers of a metal-only change
ROUTING_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")
HELD_LAYERS = ("NWell", "Activ", "GatPoly", "pSD", "nSD", "Cont", "TopMetal1", "TopMetal2")


def fail(message):
    print("FAIL  " + message)
    sys.exit(2)


def literal(text):
    return "``%s``" % text.replace("`", "'")


def names_text(names):
    return ", ".join(literal(name) for name in sorted(names)) if names else "none"


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            text = "{:,}".format(cell) if isinstance(cell, int) else str(cell)
            lines.append(("   * - " if column == 0 else "     - ") + (text or "none"))
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def micron(value, units):
    return "%.3f" % (value / units)


def location_text(component, units):
    if component.location is None:
        return component.status
    return "%s (%s, %s) %s" % (component.status, micron(component.location[0], units),
                               micron(component.location[1], units), component.orientation)


def timed_read(path, vias):
    start = time.time()
    return read_def(path, vias), time.time() - start


# components

def compare_components(base, eco):
    added = [name for name in eco.components if name not in base.components]
    removed = [name for name in base.components if name not in eco.components]
    changes = {"moved": [], "re-oriented": [], "resized": [], "status": [], "options": []}
    for name, before in base.components.items():
        after = eco.components.get(name)
        if after is None:
            continue
        if after.location != before.location:
            changes["moved"].append(name)
        if after.orientation != before.orientation:
            changes["re-oriented"].append(name)
        if after.master != before.master:
            changes["resized"].append(name)
        if after.status != before.status:
            changes["status"].append(name)
        if after.options != before.options:
            changes["options"].append(name)
    return added, removed, changes


def by_master(names, components):
    groups = {}
    for name in names:
        groups.setdefault(components[name].master, []).append(name)
    return groups


def master_order(item):
    return class_of(item[0]), item[0]


def class_counts(names, components):
    counts = dict.fromkeys(CLASSES, 0)
    for name in names:
        counts[class_of(components[name].master)] += 1
    return counts


# nets

def compare_nets(base, eco):
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    pins = []
    routing = []
    options = []
    for name, before in base.items():
        after = eco.get(name)
        if after is None:
            continue
        if after.pins != before.pins:
            pins.append(name)
        if after.digests != before.digests:
            routing.append(name)
        if after.options != before.options:
            options.append(name)
    pin_set = set(pins)
    quiet = [name for name in routing if name not in pin_set]
    return {"added": added, "removed": removed, "pins": pins, "routing": routing, "quiet": quiet,
            "options": options}


def changed_layers(before, after):
    layers = set(before.digests) | set(after.digests)
    return sorted(layer for layer in layers if before.digests.get(layer) != after.digests.get(layer))


def wire_length(net, units):
    return "%.1f" % (sum(net.length.values()) / units)


def pin_text(pins):
    return ", ".join(literal("%s %s" % pin) for pin in sorted(pins)) if pins else "none"


# connections

def pin_nets(design):
    nets = {}
    for name, net in design.nets.items():
        for pin in net.pins:
            nets[pin] = name
    return nets


def direction(design, macros, instance, pin):
    if instance == "PIN":
        if pin not in design.pins:
            raise ReadError("%s: a net names the pin %s, which is not in PINS" % (design.path, pin))
        return "INPUT" if "+ DIRECTION OUTPUT" in design.pins[pin] else "OUTPUT"
    component = design.components.get(instance)
    if component is None:
        raise ReadError("%s: a net names %s, which is no component" % (design.path, instance))
    macro = macros.get(component.master)
    if macro is None:
        raise ReadError("%s: master %s of %s is in no LEF" % (design.path, component.master, instance))
    if pin not in macro.directions:
        raise ReadError("%s: %s is no pin of %s (%s)" % (design.path, pin, component.master, instance))
    return macro.directions[pin]


def only_pin(macros, master, way):
    pins = [pin for pin, direction in macros[master].directions.items() if direction == way]
    if len(pins) != 1:
        raise ReadError("master %s has %d pins of direction %s, where a buffer has one" % (master, len(pins), way))
    return pins[0]


def connection_problems(base, eco, base_nets, eco_nets, changed, macros):
    """Inputs connected in the base and open in the ECO, and changed nets without one driver."""
    problems = []
    for (instance, pin), net_name in sorted(base_nets.items()):
        if instance == "PIN" or (instance, pin) in eco_nets or instance not in eco.components:
            continue
        if direction(eco, macros, instance, pin) == "INPUT":
            problems.append("input %s/%s left unconnected (net %s in the base)" % (instance, pin, net_name))
    for net_name in sorted(changed):
        pins = eco.nets[net_name].pins
        ways = {pin: direction(eco, macros, *pin) for pin in pins}
        drivers = [pin for pin, way in ways.items() if way in ("OUTPUT", "INOUT")]
        outputs = sorted("%s/%s" % pin for pin, way in ways.items() if way == "OUTPUT")
        if pins and not drivers:
            problems.append("net %s has no driver (%d %s)" % (net_name, len(pins), "pin" if len(pins) == 1 else "pins"))
        if len(outputs) > 1:
            problems.append("net %s has %d outputs: %s" % (net_name, len(outputs), ", ".join(outputs)))
    return problems


# distributions

class Tree:
    """Nets of a signal's distribution through buffers and inverters, with each net's polarity."""

    def __init__(self, name):
        self.name = name
        self.inverted = {}
        self.cells = {}
        self.ends = {}

    def label(self, net_name):
        return "%s, inverted" % self.name if self.inverted[net_name] else self.name

    def ends_below(self):
        """Number of ends that each cell of the tree reaches."""
        cells_on = collections.defaultdict(list)
        for cell, (input_net, output_net) in self.cells.items():
            cells_on[input_net].append(cell)
        ends_on = collections.Counter(self.ends.values())
        counts = {}

        def count(net_name):
            return ends_on[net_name] + sum(below(cell) for cell in cells_on[net_name])

        def below(cell):
            if cell not in counts:
                output_net = self.cells[cell][1]
                counts[cell] = count(output_net) if output_net is not None else 0
            return counts[cell]

        for cell in self.cells:
            below(cell)
        return counts


# Spare cells pass one input on where their other inputs sit on tie-low nets: the mux with its
# select low, and the NOR and AND-OR-invert gates as inverters.
PASS_THROUGH = {"sg13g2_mux2_1": ({"A0": False}, ("S",)), "sg13g2_nor2_1": ({"A": True, "B": True}, ()),
                "sg13g2_a21oi_1": ({"B1": True}, ("A1", "A2"))}


def tied_low(design, nets, macros, instance, pin):
    net_name = nets.get((instance, pin))
    if net_name is None:
        return False
    return any(other != "PIN" and design.components[other].master == "sg13g2_tielo"
               and direction(design, macros, other, other_pin) == "OUTPUT"
               for other, other_pin in design.nets[net_name].pins)


def passes_on(design, nets, macros, instance, pin, master):
    """Whether the spare cell passes pin on, and inverted, with every other input tied low."""
    if master not in PASS_THROUGH or pin not in PASS_THROUGH[master][0]:
        return None
    inverting, needed = PASS_THROUGH[master]
    others = [other for other, way in macros[master].directions.items() if way == "INPUT" and other != pin]
    tied = [other for other in others if tied_low(design, nets, macros, instance, other)]
    if master == "sg13g2_a21oi_1":
        if not any(other in tied for other in needed):
            return None
    elif len(tied) != len(others):
        return None
    return inverting[pin]


def trace(name, start, design, nets, macros):
    first = nets.get(start)
    if first is None:
        raise ReadError("%s: the %s distribution's source %s/%s is on no net" % (design.path, name, *start))
    if direction(design, macros, *start) != "OUTPUT":
        raise ReadError("the %s distribution's source %s/%s is no output" % (name, *start))
    tree = Tree(name)
    tree.inverted[first] = False
    pending = [first]
    while pending:
        net_name = pending.pop()
        for instance, pin in sorted(design.nets[net_name].pins):
            if (instance, pin) == start or direction(design, macros, instance, pin) != "INPUT":
                continue
            master = design.components[instance].master if instance != "PIN" else ""
            if TREE_MASTER.match(master):
                inverting = master.startswith("sg13g2_inv")
            else:
                inverting = passes_on(design, nets, macros, instance, pin, master) if master else None
                if inverting is None:
                    tree.ends[(instance, pin)] = net_name
                    continue
            output_net = nets.get((instance, only_pin(macros, master, "OUTPUT")))
            tree.cells[instance] = (net_name, output_net)
            if output_net is not None and output_net not in tree.inverted:
                tree.inverted[output_net] = tree.inverted[net_name] != inverting
                pending.append(output_net)
    return tree


def loads_of(design, nets, macros, cell):
    output = only_pin(macros, design.components[cell].master, "OUTPUT")
    net_name = nets.get((cell, output))
    if net_name is None:
        return None, frozenset()
    return net_name, design.nets[net_name].pins - {(cell, output)}


def load_text(design, pins):
    kinds = collections.Counter("%s %s" % (design.components[instance].master if instance != "PIN" else "PIN", pin)
                                for instance, pin in pins)
    return ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())) or "none"


# frame

def compare_statements(before, after):
    """Statements only in before and only in after, as multisets."""
    remaining = list(after)
    only_before = []
    for text in before:
        if text in remaining:
            remaining.remove(text)
        else:
            only_before.append(text)
    return only_before, remaining


def compare_keyed(before, after):
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    return added, removed, changed


# gds

def read_layer_names(path):
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise ReadError("cannot read the layer properties %s: %s" % (path, error))
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise ReadError("no layer with a name and a layer/datatype source in %s" % path)
    return names


def compare_gds(args):
    import klayout.db as db

    layouts = []
    for path in (args.base_gds, args.eco_gds):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise ReadError("cannot read the GDS %s: %s" % (path, error))
        if layout.cell(args.top) is None:
            raise ReadError("the GDS %s has no cell %s" % (path, args.top))
        layouts.append(layout)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-9:
        raise ReadError("database units differ: %g and %g um" % (layouts[0].dbu, layouts[1].dbu))
    dbu = layouts[0].dbu

    layers = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # tiled XOR of every layer in one pass
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    results = {}
    script = []
    for number, (key, indexes) in enumerate(sorted(layers.items())):
        for side, prefix in ((0, "a"), (1, "b")):
            if indexes[side] is None:
                processor.input("%s%d" % (prefix, number), db.Region())
            else:
                processor.input("%s%d" % (prefix, number), layouts[side].cell(args.top).begin_shapes_rec(indexes[side]))
        results[key] = db.Region()
        processor.output("x%d" % number, results[key])
        script.append("_output(x%d, a%d ^ b%d)" % (number, number, number))
    processor.queue(";\n".join(script) + ";")
    processor.execute("ECO XOR")

    # clusters of each difference
    gap = int(round(args.cluster_gap / dbu / 2))
    report = {}
    for key, difference in results.items():
        if difference.is_empty():
            report[key] = None
            continue
        difference.merge()
        clusters = list(difference.sized(gap).merged().each())
        grid = {}
        cell = 50000
        for number, cluster in enumerate(clusters):
            box = cluster.bbox()
            for column in range(box.left // cell, box.right // cell + 1):
                for row in range(box.bottom // cell, box.top // cell + 1):
                    grid.setdefault((column, row), []).append(number)
        # A polygon lies in the one cluster that holds its corner. Clusters whose box misses the
        # corner are passed by, and the point test, whose time grows with a cluster's points (a
        # refilled layer merges into a few clusters of millions), runs on the smaller ones first
        # and not at all on the last one left.
        areas = [0] * len(clusters)
        points = [cluster.num_points() for cluster in clusters]
        boxes = [cluster.bbox() for cluster in clusters]
        for polygon in difference.each():
            corner = next(polygon.each_point_hull())
            candidates = sorted((number for number in grid.get((corner.x // cell, corner.y // cell), [])
                                 if boxes[number].contains(corner)), key=lambda number: points[number])
            for index, number in enumerate(candidates):
                if index == len(candidates) - 1 or clusters[number].inside(corner):
                    areas[number] += polygon.area()
                    break
        if sum(areas) != difference.area():
            raise ReadError("layer %d/%d: the clusters hold %d of %d dbu2 of difference" % (key[0], key[1], sum(areas),
                                                                                      difference.area()))
        ranked = sorted(range(len(clusters)), key=lambda number: -areas[number])[:args.largest]
        largest = [(clusters[number].bbox().enlarged(-gap, -gap), areas[number]) for number in ranked]
        report[key] = (difference.area() * dbu * dbu, len(clusters), difference.bbox(), largest)
    return report, dbu


def box_text(box, dbu):
    return "(%.2f, %.2f) to (%.2f, %.2f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the vias that the DEFs name, and with the cells for --metal-only")
    parser.add_argument("--layer-names", help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--metal-only", action="store_true",
                        help="hold the ECO to a change of the routing layers only: no cell added, removed or moved")
    parser.add_argument("--may-differ", action="append", default=[], metavar="LAYER",
                        help="with --metal-only, a layer besides Metal1 to Metal5 and Via1 to Via4 that may differ")
    parser.add_argument("--distribution", action="append", default=[], metavar="NAME=INSTANCE/PIN",
                        help="a signal followed from this output through buffers and inverters")
    parser.add_argument("--top", default="dragonet_chip")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=200.0, help="XOR tile side (um)")
    parser.add_argument("--cluster-gap", type=float, default=2.0,
                        help="differences closer than this form one cluster (um)")
    parser.add_argument("--largest", type=int, default=5, help="clusters listed by layer")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    try:
        sources = []
        for item in args.distribution:
            match = re.match(r"(\w+)=(\S+)/(\w+)$", item)
            if match is None:
                raise ReadError("unreadable --distribution %s, NAME=INSTANCE/PIN expected" % item)
            sources.append((match.group(1), (match.group(2), match.group(3))))
        for path in (args.base_def, args.eco_def, args.base_gds, args.eco_gds):
            if not os.path.isfile(path):
                raise ReadError("no file %s" % path)
        macros, vias = read_lef(args.lef) if args.lef else ({}, {})
        names = read_layer_names(args.layer_names) if args.layer_names else {}
        if (args.metal_only or sources) and not macros:
            raise ReadError("no cell LEF given, which the connections and distributions need")
        if args.metal_only:
            known = {name.split(".")[0] for name in names.values()}
            missing = [layer for layer in HELD_LAYERS + ROUTING_LAYERS + tuple(args.may_differ) if layer not in known]
            held = [layer for layer in args.may_differ if layer in HELD_LAYERS]
            if held:
                raise ReadError("--may-differ names %s, which a metal-only change must hold" % ", ".join(held))
            if missing:
                raise ReadError("the layer properties name no %s, which a metal-only report holds"
                                % ", ".join(missing) if names else "a metal-only report needs --layer-names")
        # klayout is loaded only after the two DEF readers have been forked
        with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
            reads = [pool.submit(timed_read, path, vias) for path in (args.base_def, args.eco_def)]
            (base, base_time), (eco, eco_time) = [read.result() for read in reads]
        if macros:
            unknown = sorted({component.master for design in (base, eco) for component in design.components.values()
                              if component.master not in macros})
            if unknown:
                raise ReadError("%d masters are in no LEF given: %s" % (len(unknown), ", ".join(unknown[:10])))
        base_nets, eco_nets = pin_nets(base), pin_nets(eco)
        trees = [(trace(name, source, base, base_nets, macros), trace(name, source, eco, eco_nets, macros))
                 for name, source in sources]
        gds_start = time.time()
        layers, dbu = compare_gds(args)
        gds_time = time.time() - gds_start
    except ReadError as error:
        fail(str(error))

    paths = [project_path(path) for path in (args.base_def, args.eco_def, args.base_gds, args.eco_gds)]
    violations = []
    lines = [".. generated by scripts/eco_report.py from %s, %s, %s and %s" % tuple(paths), ""]
    lines += heading("ECO report", "=")
    if args.metal_only:
        lines += ["The ECO layout (%s, %s) is compared with its base (%s, %s) as a metal-only change. No "
                  "cell may be added, removed, moved, turned or resized, fill and spare cells included, every "
                  "input that is connected in the base must stay connected, every net whose pins changed must "
                  "have one driver, and the pins, die area, rows and tracks must not change. In the GDS, which "
                  "is compared layer by layer on the flattened top cell %s, only the routing layers Metal1 to "
                  "Metal5 and Via1 to Via4%s may differ." % (
                      literal(paths[1]), literal(paths[3]), literal(paths[0]), literal(paths[2]),
                      literal(args.top), "".join(", and %s" % layer for layer in args.may_differ)), ""]
    else:
        lines += ["The ECO layout (%s, %s) is compared with its base (%s, %s). Every cell of the base other "
                  "than a fill cell must keep its place, orientation and master, and the pins, die area, rows "
                  "and tracks must not change. Fill cells (%s) may be removed and added. The GDS is compared "
                  "layer by layer on the flattened top cell %s." % (
                      literal(paths[1]), literal(paths[3]), literal(paths[0]), literal(paths[2]),
                      "sg13g2_fill and sg13g2_decap", literal(args.top)), ""]
    summary = []

    # components
    units = base.units()
    added, removed, changes = compare_components(base, eco)
    added_counts = class_counts(added, eco.components)
    removed_counts = class_counts(removed, base.components)
    sections = heading("Components", "-")
    sections += list_table("Cells by change and class", ["Change", "Logic", "Tie", "Fill"],
                           [["added"] + [added_counts[kind] for kind in CLASSES],
                            ["removed"] + [removed_counts[kind] for kind in CLASSES]]
                           + [[label] + [class_counts(changes[change], base.components)[kind] for kind in CLASSES]
                              for change, label in (("moved", "moved"), ("re-oriented", "re-oriented"),
                                                    ("resized", "resized"), ("status", "status changed"),
                                                    ("options", "options changed"))])
    rows = []
    for master, group in sorted(by_master(added, eco.components).items(), key=master_order):
        kind = class_of(master)
        rows.append([literal(master), kind, len(group),
                     names_text(group) if kind != "fill" or args.metal_only else "counted"])
        if args.metal_only:
            violations += ["cell %s (%s) added" % (name, master) for name in sorted(group)]
    sections += list_table("Cells added, by master", ["Master", "Class", "Cells", "Names"], rows) if rows else \
        ["No cell is added.", ""]
    rows = []
    for master, group in sorted(by_master(removed, base.components).items(), key=master_order):
        kind = class_of(master)
        rows.append([literal(master), kind, len(group),
                     names_text(group) if kind != "fill" or args.metal_only else "counted"])
        if kind != "fill" or args.metal_only:
            violations += ["base cell %s (%s) removed" % (name, master) for name in sorted(group)]
    sections += list_table("Cells removed, by master", ["Master", "Class", "Cells", "Names"], rows) if rows else \
        ["No cell is removed.", ""]
    rows = []
    for change in ("moved", "re-oriented", "resized"):
        for name in sorted(changes[change]):
            before, after = base.components[name], eco.components[name]
            if class_of(before.master) == "fill" and not args.metal_only:
                continue
            if change == "resized":
                values = [before.master, after.master]
            else:
                values = [location_text(before, units), location_text(after, units)]
            violations.append("base cell %s (%s) %s: %s to %s" % (name, before.master, change, values[0], values[1]))
            rows.append([literal(name), literal(before.master), change] + [literal(value) for value in values])
    if args.metal_only:
        sections += list_table("Cells of the base that changed (violations)",
                               ["Cell", "Master", "Change", "Base", "ECO"], rows) if rows else \
            ["Every cell of the base, fill and spare cells included, has its place, orientation and master.", ""]
    else:
        sections += list_table("Cells of the base, other than fill, that changed (violations)",
                               ["Cell", "Master", "Change", "Base", "ECO"], rows) if rows else \
            ["Every cell of the base other than fill that is kept has its place, orientation and master.", ""]
    transitions = {}
    for change in ("status", "options"):
        for name in changes[change]:
            before, after = base.components[name], eco.components[name]
            if change == "status":
                pair = (before.status, after.status)
            else:
                pair = (before.options or "none", after.options or "none")
            transitions.setdefault((change, pair), []).append(name)
    rows = [[change, literal(pair[0]), literal(pair[1]), "{:,}".format(len(group)),
             names_text(group) if len(group) <= LISTED else "counted"]
            for (change, pair), group in sorted(transitions.items())]
    if rows:
        sections += list_table("Placement status and options of the base's cells that changed (reported, not "
                               "violations)", ["Change", "Base", "ECO", "Cells", "Names"], rows)
    summary.append("components: {:,} in the base, {:,} in the ECO; added {:,} (logic {:,}, tie {:,}, fill {:,}), "
                   "removed {:,} (logic {:,}, tie {:,}, fill {:,}); moved {:,}, re-oriented {:,}, resized {:,}, "
                   "status changed {:,}".format(
                       len(base.components), len(eco.components), len(added), added_counts["logic"],
                       added_counts["tie"], added_counts["fill"], len(removed), removed_counts["logic"],
                       removed_counts["tie"], removed_counts["fill"], len(changes["moved"]),
                       len(changes["re-oriented"]), len(changes["resized"]), len(changes["status"])))

    # spare cells
    spares = sorted(name for name in base.components if SPARE.match(name))
    if spares and (args.metal_only or sources):
        eco_labels = {}
        for _, eco_tree in trees:
            for net_name in eco_tree.inverted:
                eco_labels.setdefault(net_name, eco_tree.label(net_name))
        used = []
        rows = []
        for name in spares:
            if name not in eco.components:
                continue
            master = base.components[name].master
            pins = sorted(pin for pin, way in macros[master].directions.items() if way in ("INPUT", "OUTPUT"))
            moves = []
            for pin in pins:
                before, after = base_nets.get((name, pin)), eco_nets.get((name, pin))
                if before == after:
                    continue
                text = "%s: %s to %s" % (pin, before or "open", after or "open")
                if after is not None:
                    if after in eco_labels:
                        text += " (%s)" % eco_labels[after]
                    if macros[master].directions[pin] == "OUTPUT":
                        text += ", loads %s" % load_text(eco, eco.nets[after].pins - {(name, pin)})
                moves.append(text)
            if moves:
                used.append(name)
                rows.append([literal(name), literal(master), "; ".join(literal(move) for move in moves)])
        kinds = collections.Counter(base.components[name].master for name in spares)
        kinds_used = collections.Counter(base.components[name].master for name in used)
        sections += heading("Spare cells", "-")
        sections += ["A spare cell counts as used when any of its pins is on another net than in the base, for "
                     "example an input taken off its tie net or an output that was open.", ""]
        sections += list_table("Spare cells used", ["Cell", "Master", "Pins whose net changed"], rows) if rows else \
            ["No spare cell is used.", ""]
        sections += list_table("Spare cells by master", ["Master", "In the base", "Used", "Left"],
                               [[literal(master), kinds[master], kinds_used[master], kinds[master] - kinds_used[master]]
                                for master in sorted(kinds)]
                               + [["all", len(spares), len(used), len(spares) - len(used)]])
        summary.append("spare cells: %d of %d used%s" % (len(used), len(spares),
                                                          " (%s)" % ", ".join(used) if used else ""))

    # distributions
    if trees:
        sections += heading("Distributions", "-")
        sections += ["Each signal is followed from its source through buffers and inverters (%s and %s) in both "
                     "layouts, with the polarity of every net. Its ends are the loads that are neither." % (
                         literal("sg13g2_buf_*"), literal("sg13g2_inv_*")), ""]
        sections += list_table("Distributions", ["Signal", "Source", "Buffers and inverters in the base", "In the ECO",
                                                 "Ends in the base", "In the ECO"],
                               [[base_tree.name, literal("%s/%s" % source), len(base_tree.cells), len(eco_tree.cells),
                                 len(base_tree.ends), len(eco_tree.ends)]
                                for (base_tree, eco_tree), (_, source) in zip(trees, sources)])
        labels = {}
        for base_tree, eco_tree in trees:
            for tree, side in ((base_tree, 0), (eco_tree, 1)):
                for pin, net_name in tree.ends.items():
                    labels.setdefault(pin, ["none", "none"])
                    if labels[pin][side] == "none":
                        labels[pin][side] = tree.label(net_name)
        moved = collections.defaultdict(list)
        for pin, (before, after) in labels.items():
            if before != after:
                master = eco.components[pin[0]].master if pin[0] in eco.components else "PIN"
                moved[(master, pin[1], before, after)].append(pin[0])
        rows = [[literal("%s %s" % key[:2]), key[2], key[3], len(group),
                 names_text(group) if len(group) <= LISTED else "counted"] for key, group in sorted(moved.items())]
        sections += list_table("Ends that changed distribution", ["Master and pin", "Base", "ECO", "Ends", "Names"],
                               rows) if rows else ["No end changed distribution.", ""]
        for (master, pin, before, after), group in sorted(moved.items()):
            summary.append("distributions: %d %s %s from %s to %s" % (len(group), master, pin, before, after))

    for base_tree, eco_tree in trees:
        name = base_tree.name
        sections += heading("The %s distribution" % name, "~")
        joined = sorted(set(eco_tree.cells) - set(base_tree.cells))
        left = sorted(set(base_tree.cells) - set(eco_tree.cells))
        for group, verb in ((joined, "joined"), (left, "left")):
            if group:
                sections += ["Buffers and inverters that %s it: %s." % (verb, names_text(group)), ""]
        base_below, eco_below = base_tree.ends_below(), eco_tree.ends_below()
        rows = []
        lost = []
        for cell in sorted(base_tree.cells):
            if cell not in eco.components:
                continue
            master = eco.components[cell].master
            _, before = loads_of(base, base_nets, macros, cell)
            output_net, after = loads_of(eco, eco_nets, macros, cell)
            if not before - after:
                continue
            lost.append(cell)
            input_pin = only_pin(macros, master, "INPUT")
            input_net = eco_nets.get((cell, input_pin))
            if input_net is None:
                state = "open"
                violations.append("%s cell %s (%s): input %s left unconnected" % (name, cell, master, input_pin))
            else:
                drivers = sorted("%s/%s" % pin for pin in eco.nets[input_net].pins
                                 if direction(eco, macros, *pin) in ("OUTPUT", "INOUT"))
                state = "%s, from %s" % (input_net, ", ".join(drivers) or "no driver")
                if not drivers:
                    violations.append("%s cell %s (%s): input %s on net %s, which has no driver"
                                      % (name, cell, master, input_pin, input_net))
                if input_net in eco_tree.inverted:
                    state += " (%s)" % eco_tree.label(input_net)
            rows.append([literal(cell), literal(master), literal(state), output_net or "open", len(before), len(after),
                         base_below[cell], eco_below.get(cell, 0), load_text(base, before - after)])
        if rows:
            sections += list_table("Buffers and inverters of the base's %s distribution whose output lost loads"
                                   % name, ["Cell", "Master", "Input net in the ECO", "Output net", "Loads in the base",
                                            "Loads in the ECO", "Ends below in the base", "Ends below in the ECO",
                                            "Loads lost"], rows)
            sections += ["A metal-only change keeps these cells, so each must still have its input on a driven "
                         "net. A cell with no end below it in the ECO drives nothing that the signal serves.", ""]
        else:
            sections += ["No buffer or inverter of the distribution lost a load.", ""]
        idle = [cell for cell in lost if eco_below.get(cell, 0) == 0]
        # a cell that lost no load itself may still drive only cells that serve nothing
        unused = sorted(cell for cell in eco_tree.cells if eco_below.get(cell, 0) == 0)
        if unused:
            sections += ["In the ECO %d buffers and inverters of the %s distribution reach no end: %s." % (
                len(unused), name, ", ".join(unused)), ""]
        summary.append("%s distribution: %d buffers and inverters in the base, %d in the ECO, %d ends in the base, %d "
                       "in the ECO; %d with fewer loads, %d of them with no end below%s; %d reach no end in all" % (
                           name, len(base_tree.cells), len(eco_tree.cells), len(base_tree.ends), len(eco_tree.ends),
                           len(lost), len(idle), " (%s)" % ", ".join(idle) if idle else "", len(unused)))

    # nets
    for title, before_nets, after_nets in (("Nets", base.nets, eco.nets),
                                          ("Special nets", base.special_nets, eco.special_nets)):
        result = compare_nets(before_nets, after_nets)
        sections += heading(title, "-")
        sections += list_table("%s by change" % title, ["Change", "Nets"],
                               [["in the base", len(before_nets)], ["in the ECO", len(after_nets)],
                                ["added", len(result["added"])], ["removed", len(result["removed"])],
                                ["pins changed", len(result["pins"])], ["routing changed", len(result["routing"])],
                                ["routing changed with the same pins", len(result["quiet"])],
                                ["options changed", len(result["options"])]])
        rows = [[literal(name), pin_text(after_nets[name].pins), ", ".join(sorted(after_nets[name].digests)) or "none",
                 wire_length(after_nets[name], units)] for name in sorted(result["added"])]
        if rows:
            sections += list_table("%s added" % title, ["Net", "Pins", "Layers", "Wire (um)"], rows)
        rows = [[literal(name), pin_text(before_nets[name].pins)] for name in sorted(result["removed"])]
        if rows:
            sections += list_table("%s removed" % title, ["Net", "Pins"], rows)
        rows = [[literal(name), pin_text(before_nets[name].pins - after_nets[name].pins),
                 pin_text(after_nets[name].pins - before_nets[name].pins)] for name in sorted(result["pins"])]
        if rows:
            sections += list_table("%s whose pins changed" % title, ["Net", "Pins removed", "Pins added"], rows)
        rows = []
        for name in sorted(result["routing"]):
            before, after = before_nets[name], after_nets[name]
            rows.append([literal(name), "no" if name in result["quiet"] else "yes",
                         ", ".join(changed_layers(before, after)), ", ".join(sorted(after.digests)) or "none",
                         wire_length(before, units), wire_length(after, units)])
        if rows:
            sections += list_table("%s whose routing changed" % title,
                                   ["Net", "Pins changed", "Layers changed", "Layers used", "Wire in the base (um)",
                                    "Wire in the ECO (um)"], rows)
        quiet_layers = {}
        for name in result["quiet"]:
            for layer in changed_layers(before_nets[name], after_nets[name]):
                quiet_layers[layer] = quiet_layers.get(layer, 0) + 1
        layer_text = ", ".join("%s %d" % item for item in sorted(quiet_layers.items()))
        if result["quiet"]:
            sections += ["{:,} of these nets kept their pins and were rerouted all the same, which the router can do "
                         "to the neighbours of new wiring (changed layers, by nets: {}). They are reported, not "
                         "counted as violations.".format(len(result["quiet"]), layer_text), ""]
        rows = [[literal(name), literal(before_nets[name].options or "none"), literal(after_nets[name].options or "none")]
                for name in sorted(result["options"])]
        if rows:
            sections += list_table("%s whose options changed" % title, ["Net", "Base", "ECO"], rows)
        summary.append("{}: added {:,}, removed {:,}, pins changed {:,}, routing changed {:,}".format(
            title.lower(), len(result["added"]), len(result["removed"]), len(result["pins"]), len(result["routing"])))
        summary.append("{}: {:,} rerouted with their pins unchanged{}".format(
            title.lower(), len(result["quiet"]), " (changed layers, by nets: %s)" % layer_text if layer_text else ""))
        if args.metal_only and result["quiet"]:
            summary.append("{}: rerouted with their pins unchanged: {}{}".format(
                title.lower(), ", ".join(sorted(result["quiet"])[:LISTED]),
                ", and %d more in the report" % (len(result["quiet"]) - LISTED) if len(result["quiet"]) > LISTED else ""))
        if args.metal_only and title == "Nets":
            problems = connection_problems(base, eco, base_nets, eco_nets, result["added"] + result["pins"], macros)
            violations += problems
            sections += list_table("Connections that a metal-only change must keep (violations)", ["Problem"],
                                   [[literal(problem)] for problem in problems]) if problems else \
                ["Every input that is connected in the base is connected in the ECO, and each of the {:,} nets added "
                 "or with changed pins has one driver.".format(len(result["added"]) + len(result["pins"])), ""]
            summary.append("connections: %d %s" % (len(problems), "problem" if len(problems) == 1 else "problems"))

    # frame of the design
    sections += heading("Pins, die area, rows and tracks", "-")
    rows = []
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        before, after = base.header.get(keyword), eco.header.get(keyword)
        rows.append([keyword, literal(before), literal(after), "unchanged" if before == after else "changed"])
        if before != after:
            violations.append("%s changed: %s to %s" % (keyword, before, after))
    pins_added, pins_removed, pins_changed = compare_keyed(base.pins, eco.pins)
    rows_added, rows_removed, rows_changed = compare_keyed(base.rows, eco.rows)
    tracks_removed, tracks_added = compare_statements(base.tracks, eco.tracks)
    for item, count, moved in (("pins", len(base.pins), (pins_added, pins_removed, pins_changed)),
                               ("rows", len(base.rows), (rows_added, rows_removed, rows_changed)),
                               ("tracks", len(base.tracks), (tracks_added, tracks_removed, []))):
        changed = sum(len(group) for group in moved)
        rows.append([item, count, "added %d, removed %d, changed %d" % tuple(len(group) for group in moved),
                     "unchanged" if not changed else "changed"])
        for kind, group in zip(("added", "removed", "changed"), moved):
            violations += ["%s %s: %s" % (item[:-1], kind, name[:100]) for name in group]
    sections += list_table("Frame of the design", ["Item", "Base", "ECO", "Verdict"], rows)
    other = []
    for section in sorted(set(base.sections) | set(eco.sections)):
        if section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            continue
        gone, new = compare_statements(base.sections.get(section, []), eco.sections.get(section, []))
        other.append([section, len(base.sections.get(section, [])), len(eco.sections.get(section, [])), len(gone),
                      len(new)])
    gone, new = compare_statements(base.grid, eco.grid)
    other.append(["GCELLGRID", len(base.grid), len(eco.grid), len(gone), len(new)])
    for keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
        same = base.header.get(keyword) == eco.header.get(keyword)
        other.append([keyword, 1, 1, 0 if same else 1, 0 if same else 1])
    sections += list_table("Other statements of the DEF (reported, not violations)",
                           ["Section", "Base", "ECO", "Only in the base", "Only in the ECO"], other)
    summary.append("pins, die area, rows, tracks: %s" % (
        "unchanged" if not any(row[3] == "changed" for row in rows) else
        ", ".join(row[0].lower() for row in rows if row[3] == "changed") + " changed"))

    # gds
    sections += heading("GDS", "-")
    changed_rows = []
    unchanged = []
    for key in sorted(layers):
        name = names.get(key, "%d/%d" % key)
        if layers[key] is None:
            unchanged.append("%s (%d/%d)" % (name, key[0], key[1]) if key in names else name)
            continue
        area, clusters, box, largest = layers[key]
        changed_rows.append(["%d/%d" % key, name, "%.3f" % area, clusters, box_text(box, dbu),
                             "; ".join("%s, %.3f um2" % (box_text(cluster, dbu), cluster_area * dbu * dbu)
                                       for cluster, cluster_area in largest)])
    if changed_rows:
        sections += list_table("Layers that differ (XOR of the flattened top cell, clusters of differences "
                               "closer than %.1f um)" % args.cluster_gap,
                               ["Layer", "Name", "XOR area (um2)", "Clusters", "Bounding box of all (um)",
                                "Largest clusters by XOR area (um)"], changed_rows)
    else:
        sections += ["No layer differs.", ""]
    sections += ["Unchanged layers (%d): %s." % (len(unchanged), ", ".join(unchanged) if unchanged else "none"), "",
                 "Text labels are not compared.", ""]
    if args.metal_only:
        rows = []
        for layer in HELD_LAYERS:
            keys = [key for key in sorted(layers) if names.get(key, "").split(".")[0] == layer]
            differ = [key for key in keys if layers[key] is not None]
            for key in differ:
                violations.append("layer %s (%d/%d) differs by %.3f um2" % (names[key], key[0], key[1], layers[key][0]))
            rows.append([layer, ", ".join("%s (%d/%d)" % (names[key], key[0], key[1]) for key in keys) or "none",
                         "%.3f" % sum(layers[key][0] for key in differ),
                         "differs (violation)" if differ else "unchanged" if keys else "in neither GDS"])
        sections += list_table("Layers that a metal-only change must leave as they are", ["Layer", "Purposes in the "
                               "GDS", "XOR area (um2)", "Verdict"], rows)
        allowed = ROUTING_LAYERS + tuple(args.may_differ)
        named = "Metal1 to Metal5, Via1 to Via4 and %s" % ", ".join(args.may_differ) if args.may_differ else \
            "Metal1 to Metal5 and Via1 to Via4"
        others = [key for key in sorted(layers) if layers[key] is not None
                  and names.get(key, "").split(".")[0] not in allowed + HELD_LAYERS]
        for key in others:
            violations.append("layer %s (%d/%d), which is no routing layer, differs by %.3f um2"
                              % (names.get(key, "unnamed"), key[0], key[1], layers[key][0]))
        sections += ["Other layers that differ outside %s (violations): %s."
                     % (named, ", ".join("%s (%d/%d)" % (names.get(key, "unnamed"), *key) for key in others)) if others
                     else "No other layer outside %s differs." % named, ""]
    summary.append("GDS: %d of %d layers differ%s" % (len(changed_rows), len(layers), (
        " (%s)" % ", ".join("%s %s um2" % (row[1], row[2]) for row in changed_rows)) if changed_rows else ""))

    # verdict
    lines += heading("Verdict", "-")
    if violations:
        lines += list_table("Violations (%d)" % len(violations), ["Violation"],
                            [[literal(item)] for item in violations])
    elif args.metal_only:
        lines += ["No violation: no cell is added, removed, moved, turned or resized, every input that was connected "
                  "is connected and every changed net has one driver, the pins, die area, rows and tracks are "
                  "unchanged, and only routing layers%s differ in the GDS." % "".join(" and " + layer for layer in args.may_differ), ""]
    else:
        lines += ["No violation: every base cell other than fill is where it was, with its orientation and master, "
                  "and the pins, die area, rows and tracks are unchanged.", ""]
    lines += sections
    timing = ("DEF read in %.0f s (base) and %.0f s (ECO) side by side, GDS XOR in %.0f s, %.0f s in all with %d "
              "threads" % (base_time, eco_time, gds_time, time.time() - start, args.threads))
    lines += [timing + ".", ""]
    directory = os.path.dirname(args.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    print("ECO report of %s against %s, written to %s" % (args.eco_def, args.base_def, args.output))
    for line in summary:
        print(line)
    print(timing)
    if violations:
        for item in violations[:20]:
            print("violation  " + item)
        if len(violations) > 20:
            print("violation  ... %d more in the report" % (len(violations) - 20))
        print("FAIL  %d %s" % (len(violations), "violation" if len(violations) == 1 else "violations"))
        sys.exit(1)
    print("pass  no violation")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print("FAIL  %s: %s" % (type(error).__name__, error))
        sys.exit(2)
