#!/usr/bin/env python3
"""The kit's DRC decks, the main deck and the maximal one, on windows cut out of a GDS.

Each window is clipped from the top cell with a margin, flattened and checked by the kit's own
runner without the density rules, which hold for a whole die. A marker counts where it touches a
window's inner part: the margin only keeps shapes that the cut makes narrow away from it, and it is
left out only along a cut inside the die. The kit's blocks (its SRAMs, pad cells and the bond pads)
are checked in the same window by themselves as well, and a marker that they give alone, the same
rule at the same place, is listed and not counted, since the kit's layout of a block is taken as
right. A rule that holds for the whole die or seal ring (--whole-die) cannot hold in a window,
and its markers are listed and not counted. Exit status 0 with no counted marker, 1 with counted markers, 2 where a window could not be
cut, checked or read."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

from paths import project_path

LISTED = 3


class CheckError(Exception):
    pass


def parse_window(text):
    match = re.match(r"([a-z0-9_]+)=(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)$", text)
    if match is None:
        raise argparse.ArgumentTypeError("NAME=X0,Y0,X1,Y1 expected, not %s" % text)
    name = match.group(1)
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    if x1 <= x0 or y1 <= y0:
        raise argparse.ArgumentTypeError("empty window %s" % text)
    return name, (x0, y0, x1, y1)


def write_clip(layout, cell, box, top, path):
    import klayout.db as db

    clipped = layout.cell(layout.clip(cell.cell_index(), box))
    window = db.Layout()
    window.dbu = layout.dbu
    window_top = window.create_cell(top)
    window_top.copy_tree(clipped)
    window_top.flatten(True)
    # children that the source still uses stay
    layout.prune_cell(clipped.cell_index(), -1)
    if window_top.bbox().empty():
        return None
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    window.write(path, options)
    return path


def cut_windows(gds, top, windows, margin, kit_blocks, folder):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise CheckError("no cell %s in %s" % (top, gds))
    dbu = layout.dbu
    die = cell.dbbox()

    # a copy that holds the kit's blocks alone
    blocks = db.Layout()
    blocks.read(gds)
    blocks_top = blocks.cell(top)
    blocks_top.clear_shapes()
    kept = 0
    for instance in list(blocks_top.each_inst()):
        if kit_blocks.match(instance.cell.name):
            kept += 1
        else:
            instance.delete()
    if kept == 0:
        raise CheckError("no instance in %s matches the kit's blocks (%s)" % (gds, kit_blocks.pattern))

    cuts = {}
    for name, (x0, y0, x1, y1) in windows:
        # the margin only where the window's edge lies inside the die
        outer = [max(x0 - margin, die.left), max(y0 - margin, die.bottom),
                 min(x1 + margin, die.right), min(y1 + margin, die.top)]
        box = db.Box(*(round(value / dbu) for value in outer))
        path = write_clip(layout, cell, box, top, os.path.join(folder, "%s.gds" % name))
        if path is None:
            raise CheckError("window %s holds no shape" % name)
        kit_path = write_clip(blocks, blocks_top, box, top, os.path.join(folder, "%s_kit.gds" % name))
        # the counted part: the window, and out to the die's edge where no cut lies
        edges = [die.left, die.bottom, die.right, die.top]
        inner = [edge if abs(side - edge) < dbu else window_side
                 for side, edge, window_side in zip(outer, edges, (x0, y0, x1, y1))]
        cuts[name] = (path, kit_path, inner)
    return cuts


def run_decks(runner, python, name, path, top, folder, parts):
    run_dir = os.path.join(folder, name)
    os.makedirs(run_dir, exist_ok=True)
    command = [python, runner, "--path=%s" % path, "--topcell=%s" % top, "--run_dir=%s" % run_dir,
               "--no_density", "--mp=%d" % parts]
    start = time.time()
    with open(os.path.join(folder, "%s.log" % name), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - start
    with open(os.path.join(folder, "%s.log" % name)) as log:
        text = log.read()
    if "Total DRC Run time" not in text:
        raise CheckError("window %s: the kit's runner ended with status %d and no run time (%s)"
                         % (name, status, os.path.join(folder, "%s.log" % name)))
    if "sg13g2_maximal" not in text:
        raise CheckError("window %s: the maximal deck did not run" % name)
    reports = [entry for entry in os.listdir(run_dir) if entry.endswith("_full.lyrdb")]
    if len(reports) != 1:
        raise CheckError("window %s: %d merged reports in %s" % (name, len(reports), run_dir))
    return os.path.join(run_dir, reports[0]), status, elapsed


def read_markers(report):
    import klayout.db  # binds the shape types that the report's values return
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (report, error))
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = None
        for value in item.each_value():
            for kind in ("box", "polygon", "edge_pair", "edge", "path"):
                if getattr(value, "is_" + kind)():
                    shape_box = getattr(value, kind)().bbox()
                    box = shape_box if box is None else box + shape_box
                    break
        if box is None:
            raise CheckError("%s: a marker of %s has no shape" % (report, rule))
        markers.append((rule, box))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--runner", required=True, help="the kit's run_drc.py")
    parser.add_argument("--window", type=parse_window, action="append", required=True, metavar="NAME=X0,Y0,X1,Y1")
    parser.add_argument("--margin", type=float, default=5.0, help="um cut around each window and not counted")
    parser.add_argument("--kit-blocks", default=r"RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad",
                        help="names of the kit's blocks, a regular expression matched at the start")
    parser.add_argument("--whole-die", action="append", default=[], metavar="RULE",
                        help="a rule of the whole die or seal ring, whose markers a window cannot judge")
    parser.add_argument("--jobs", type=int, default=4, help="windows checked side by side")
    parser.add_argument("--parts", type=int, default=2, help="parts of the main deck for each window")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", default="", help="name of the run, for the report")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.folder, exist_ok=True)
    names = [name for name, _ in args.window]
    if len(set(names)) != len(names):
        print("FAIL  window names repeat")
        return 2
    try:
        if not os.path.isfile(args.gds):
            raise CheckError("no GDS %s" % args.gds)
        if not os.path.isfile(args.runner):
            raise CheckError("no runner %s" % args.runner)
        cuts = cut_windows(args.gds, args.top, args.window, args.margin, re.compile(args.kit_blocks), args.folder)
        runs = [(name, path) for name, (path, _, _) in cuts.items()]
        runs += [(name + "_kit", kit_path) for name, (_, kit_path, _) in cuts.items() if kit_path]
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {run: pool.submit(run_decks, args.runner, sys.executable, run, path, args.top, args.folder,
                                        args.parts) for run, path in runs}
            for run, _ in runs:
                results[run] = futures[run].result()
        markers = {}
        for run, _ in runs:
            report, status, elapsed = results[run]
            found = read_markers(report)
            if status not in (0, 1) or (status == 0) != (not found):
                raise CheckError("window %s: the runner's status %d does not match its %d markers"
                                 % (run, status, len(found)))
            markers[run] = found
        counted = collections.OrderedDict()
        whole_die = {name: collections.Counter() for name in names}
        for name in names:
            _, kit_path, inner = cuts[name]
            kit_markers = collections.Counter((rule, str(box)) for rule, box in markers.get(name + "_kit", []))
            rules = collections.OrderedDict()
            kit_own = collections.Counter()
            margin_only = 0
            for rule, box in markers[name]:
                if box.right < inner[0] or box.left > inner[2] or box.top < inner[1] or box.bottom > inner[3]:
                    margin_only += 1
                    continue
                if rule in args.whole_die:
                    whole_die[name][rule] += 1
                    continue
                if kit_markers[(rule, str(box))] > 0:
                    kit_markers[(rule, str(box))] -= 1
                    kit_own[rule] += 1
                    continue
                rules.setdefault(rule, []).append(box)
            elapsed = results[name][2] + (results[name + "_kit"][2] if kit_path else 0)
            counted[name] = (rules, margin_only, kit_own, elapsed, inner)
    except CheckError as error:
        print("FAIL  " + str(error))
        return 2

    total = sum(len(boxes) for rules, _, _, _, _ in counted.values() for boxes in rules.values())
    lines = [".. generated by scripts/kit_drc.py from %s%s" % (project_path(args.gds),
                                                             " in run %s" % args.run if args.run else ""), "",
             "Kit DRC on windows", "==================", "",
             "The kit's runner (run_drc.py) ran the main deck and the maximal deck, without the density rules, on "
             "each window cut out of the top cell %s with a margin of %g um and flattened. A marker counts where it "
             "touches the window itself; markers in the margin along a cut inside the die are left out, since the "
             "cut makes shapes there narrow. The kit's blocks (cells matching ``%s``) are checked in the same window "
             "by themselves too, and a marker that they give alone, of the same rule at the same place, is listed "
             "and not counted." % ("``%s``" % args.top, args.margin, args.kit_blocks), ""]
    if args.whole_die:
        lines += ["The markers of %s, a rule of the whole die or seal ring that no window can hold, are listed "
                  "and not counted." % ", ".join("``%s``" % rule for rule in args.whole_die), ""]
    lines += [
             ".. list-table:: Windows (um)", "   :header-rows: 1", "",
             "   * - Window", "     - Checked part", "     - Markers counted", "     - Left out in the margin",
             "     - The kit's blocks' own, by rule", "     - Whole-die rules",
             "     - Run time (s), window and blocks alone"]
    for name, (rules, margin_only, kit_own, elapsed, inner) in counted.items():
        lines += ["   * - %s" % name, "     - (%.1f, %.1f) to (%.1f, %.1f)" % tuple(inner),
                  "     - %d" % sum(len(boxes) for boxes in rules.values()), "     - %d" % margin_only,
                  "     - %s" % (", ".join("%s %d" % item for item in sorted(kit_own.items())) or "none"),
                  "     - %s" % (", ".join("%s %d" % item for item in sorted(whole_die[name].items())) or "none"),
                  "     - %.0f" % elapsed]
    lines += [""]
    print("kit DRC of %s on %d windows" % (args.gds, len(counted)))
    rows = []
    for name, (rules, margin_only, kit_own, elapsed, inner) in counted.items():
        for rule, boxes in rules.items():
            places = "; ".join("(%.2f, %.2f)" % (box.center().x, box.center().y) for box in boxes[:LISTED])
            rows.append((name, rule, len(boxes), places))
            print("marker  %s %s %d at %s" % (name, rule, len(boxes), places))
        print("window  %s: %d counted, %d in the margin, the kit's blocks' own: %s, whole-die rules: %s, %.0f s"
              % (name, sum(len(boxes) for boxes in rules.values()), margin_only,
                 ", ".join("%s %d" % item for item in sorted(kit_own.items())) or "none",
                 ", ".join("%s %d" % item for item in sorted(whole_die[name].items())) or "none", elapsed))
    if rows:
        lines += [".. list-table:: Markers by window and rule", "   :header-rows: 1", "",
                  "   * - Window", "     - Rule", "     - Markers", "     - First places (um)"]
        for name, rule, count, places in rows:
            lines += ["   * - %s" % name, "     - %s" % rule, "     - %d" % count, "     - %s" % places]
        lines += [""]
    verdict = "KIT DRC FAIL: %d markers" % total if total else "KIT DRC PASS: no marker in %d windows" % len(counted)
    lines += [verdict + " (%.0f s with %d windows side by side)." % (time.time() - start, args.jobs), ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(verdict)
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
