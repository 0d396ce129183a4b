import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--top", default="svc")
parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
parser.add_argument("--count", type=int, default=8)
parser.add_argument("--margin", type=float, default=15.0)
parser.add_argument("--border", type=float, default=1.5)
parser.add_argument("--context", type=float, default=20.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=5400)
args = parser.parse_args()
threads = f"{args.threads} thread{'s' if args.threads > 1 else ''}"

deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")
decks = {
    "main": os.path.join(deck_dir, "ihp-sg13g2.drc"),
    "maximal": os.path.join(deck_dir, "rule_decks/sg13g2_maximal.drc"),
}
failures = []
# the decks take a relative report path from the folder of their input
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)

# macro outlines from their placement boundary
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
macro = layout.cell(args.macro)
if top is None or macro is None:
    sys.exit(f"FAIL macro-drc: {args.gds} has no cell {args.top if top is None else args.macro}")
boundary = layout.find_layer(189, 4)
if boundary is None or macro.bbox_per_layer(boundary).empty():
    sys.exit(f"FAIL macro-drc: {args.macro} has no placement boundary (189/4)")
outline = macro.bbox_per_layer(boundary)
placed = [inst.cplx_trans * outline for inst in top.each_inst() if inst.cell_index == macro.cell_index()]
if len(placed) != args.count:
    sys.exit(f"FAIL macro-drc: {len(placed)} instances of {args.macro} in {args.top}, not {args.count}")


def cut(source, name, boxes):
    cell = layout.create_cell(name)
    for index in layout.multi_clip(source.cell_index(), boxes):
        cell.insert(db.CellInstArray(index, db.Trans()))
    path = os.path.join(args.out, f"{name}.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)
    return cell, path


def start(stem, deck, path, cell, mode):
    report = os.path.join(args.out, f"{stem}.lyrdb")
    for stale in (report, os.path.join(args.out, f"{stem}.log")):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={path}", "-rd", f"topcell={cell.name}",
               "-rd", f"report={report}", "-rd", f"log={os.path.join(args.out, stem + '.log')}",
               "-rd", f"threads={args.threads}", "-rd", f"run_mode={mode}"]
    output = open(os.path.join(args.out, f"{stem}.out"), "w")
    return subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), time.time() + args.timeout


def finish(stem, title, run):
    process, deadline = run
    try:
        status = process.wait(timeout=max(deadline - time.time(), 0))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        failures.append(f"{title} timed out after {args.timeout} s")
        return None
    report = os.path.join(args.out, f"{stem}.lyrdb")
    log = open(os.path.join(args.out, f"{stem}.out")).read()
    completed = re.search(r"DRC run for .* completed in ([0-9.]+) seconds", log)
    if status != 0 or not completed:
        failures.append(f"{title} ended with status {status} and no completion line, see {stem}.out")
        return None
    if not os.path.isfile(report):
        failures.append(f"{title} wrote no report {report}")
        return None
    database = rdb.ReportDatabase("")
    database.load(report)
    return database, float(completed.group(1))


def markers(database, title, cell_top):
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        # a marker found in a cell comes back once for each placement of that cell in the top
        cell = database.cell_by_id(item.cell_id())
        if cell.name() == cell_top.name:
            placements = [db.DCplxTrans()]
        else:
            placements = [reference.trans for reference in cell.each_reference()
                          if database.cell_by_id(reference.parent_cell_id).name() == cell_top.name]
        if not placements:
            failures.append(f"{title} marker of {rule} in cell {cell.name()}, which has no placement in the top")
            continue
        shape = db.DBox()
        for value in item.each_value():
            if value.is_box():
                shape += value.box()
            elif value.is_polygon():
                shape += value.polygon().bbox()
            elif value.is_edge_pair():
                shape += value.edge_pair().bbox()
            elif value.is_edge():
                shape += value.edge().bbox()
            elif value.is_path():
                shape += value.path().bbox()
        if shape.empty():
            failures.append(f"{title} marker of {rule} has no shape")
            continue
        found += [(rule, placement * shape) for placement in placements]
    return found


def separate(region):
    # boxes around merged shapes can overlap again, so merge until they do not
    while True:
        boxes = [polygon.bbox() for polygon in region.merged().each()]
        region = db.Region(boxes).merged()
        if region.count() == len(boxes):
            return boxes


def area(box):
    # an edge marker has no width, and an empty region would interact with nothing
    return db.Region(box.to_itype(layout.dbu).enlarged(1, 1))


# windows around the macros
# each window holds whole macros, so that the decks see their cells unclipped
margin = int(round(args.margin / layout.dbu))
border = int(round(args.border / layout.dbu))
context = int(round(args.context / layout.dbu))
die = top.bbox()
windows = separate(db.Region([box.enlarged(margin, margin) & die for box in placed]))
judged = db.Region(windows).sized(-border)
window_top, window_gds = cut(top, "svc_macro_windows", windows)
for layer, datatype, name in ((31, 0, "NWell"), (10, 0, "Metal2"), (1, 0, "Activ")):
    index = layout.find_layer(layer, datatype)
    if index is None or window_top.bbox_per_layer(index).empty():
        sys.exit(f"FAIL macro-drc: the windows hold no {name} ({layer}/{datatype})")
print(f"macro-drc: {len(placed)} macros in {len(windows)} windows of {args.margin:g} um around them, "
      f"markers within {args.border:g} um of a window edge left to the cut")

# kit decks in deep mode
for deck in decks.values():
    if not os.path.isfile(deck):
        sys.exit(f"FAIL macro-drc: no deck {deck}")
started = {name: start(name, deck, window_gds, window_top, "deep") for name, deck in decks.items()}

# markers off the window edges, settled by a flat run
for name, run in started.items():
    deep = finish(name, f"{name} deck in deep mode", run)
    if deep is None:
        continue
    database, seconds = deep
    inside = []
    edge_count = 0
    for rule, box in markers(database, f"{name} deck in deep mode", window_top):
        if judged.interacting(area(box)).is_empty():
            edge_count += 1
        else:
            inside.append((rule, box))
    print(f"macro-drc: {name} deck in deep mode, {len(inside)} markers in the windows, {edge_count} on window "
          f"edges, {seconds:.0f} s at {threads}")
    if not inside:
        continue

    # a flat run needs no whole cells, and 20 um is past every spacing, width and enclosure rule of the decks
    clips = separate(db.Region([box.to_itype(layout.dbu).enlarged(context, context) for _, box in inside])
                     & db.Region(windows))
    clip_top, clip_gds = cut(window_top, f"svc_{name}_clips", clips)
    if clip_top.bbox().empty():
        failures.append(f"{name} deck clips around the markers hold no shape")
        flat = None
    else:
        flat_run = start(f"{name}_flat", decks[name], clip_gds, clip_top, "flat")
        flat = finish(f"{name}_flat", f"{name} deck in flat mode", flat_run)
    counted = {}
    if flat is None:
        for rule, box in inside:
            counted.setdefault(rule, []).append(box)
    else:
        flat_markers = {}
        database, seconds = flat
        for rule, box in markers(database, f"{name} deck in flat mode", clip_top):
            flat_markers.setdefault(rule, db.Region()).insert(area(box))
        print(f"macro-drc: {name} deck in flat mode, {sum(region.count() for region in flat_markers.values())} "
              f"markers in {len(clips)} clips around those, {seconds:.0f} s at {threads}")
        for rule, box in inside:
            matched = flat_markers.get(rule, db.Region()).interacting(area(box)).count()
            if matched:
                counted.setdefault(rule, []).append(box)
            else:
                print(f"macro-drc: {name} deck {rule} at ({box.center().x:.3f}, {box.center().y:.3f}): "
                      f"deep 1, flat 0, the deck's hierarchical mode")
    for rule, boxes in sorted(counted.items()):
        places = "; ".join(f"({box.center().x:.3f}, {box.center().y:.3f})" for box in boxes[:3])
        failures.append(f"{name} deck {rule}: {len(boxes)} markers, at {places}")

for failure in failures:
    print(f"FAIL macro-drc: {failure}")
if failures:
    sys.exit(1)
print("macro-drc passed: the kit's main and maximal decks find no fault in the windows around the macros")
