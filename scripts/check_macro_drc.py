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
parser.add_argument("--reach", type=float, default=12.0)
parser.add_argument("--border", type=float, default=1.5)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=5400)
args = parser.parse_args()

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

# windows around the macros
# each window holds whole macros, so that the decks see their cells unclipped, and only the markers in
# the bands along the macro edges count. a marker deeper in a macro is the kit's and is listed only.
reach = int(round(args.reach / layout.dbu))
border = int(round(args.border / layout.dbu))
die = top.bbox()
grown = db.Region([box.enlarged(reach + 2 * border, reach + 2 * border) & die for box in placed]).merged()
windows = [polygon.bbox() for polygon in grown.each()]
bands = db.Region()
for box in placed:
    bands += db.Region(box.enlarged(reach, reach)) - db.Region(box.enlarged(-reach, -reach))
bands.merge()
judged = bands & db.Region(windows).sized(-border)
inside = db.Region(placed) - bands
window_top = layout.create_cell("svc_macro_edges")
for index in layout.multi_clip(top.cell_index(), windows):
    window_top.insert(db.CellInstArray(index, db.Trans()))
window_gds = os.path.join(args.out, "macro_edges.gds")
options = db.SaveLayoutOptions()
options.select_cell(window_top.cell_index())
layout.write(window_gds, options)
for layer, datatype, name in ((31, 0, "NWell"), (10, 0, "Metal2"), (1, 0, "Activ")):
    index = layout.find_layer(layer, datatype)
    if index is None or window_top.bbox_per_layer(index).empty():
        sys.exit(f"FAIL macro-drc: the windows hold no {name} ({layer}/{datatype})")
print(f"macro-drc: {len(placed)} macros in {len(windows)} windows, bands of +-{args.reach:g} um along their edges")

# kit decks
started = {}
for name, deck in decks.items():
    if not os.path.isfile(deck):
        sys.exit(f"FAIL macro-drc: no deck {deck}")
    report = os.path.join(args.out, f"{name}.lyrdb")
    for stale in (report, os.path.join(args.out, f"{name}.log")):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={window_gds}", "-rd", "topcell=svc_macro_edges",
               "-rd", f"report={report}", "-rd", f"log={os.path.join(args.out, name + '.log')}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    output = open(os.path.join(args.out, f"{name}.out"), "w")
    started[name] = (subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), report, time.time())

# markers inside the judged area
for name, (process, report, start) in started.items():
    try:
        status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        failures.append(f"{name} deck timed out after {args.timeout} s")
        continue
    log = open(os.path.join(args.out, f"{name}.out")).read()
    if status != 0 or not re.search(r"DRC run for .* completed in", log):
        failures.append(f"{name} deck ended with status {status} and no completion line, see {name}.out")
        continue
    if not os.path.isfile(report):
        failures.append(f"{name} deck wrote no report {report}")
        continue
    database = rdb.ReportDatabase("")
    database.load(report)
    counted = {}
    edge_only = 0
    in_macro = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        # a marker found in a cell comes back once for each placement of that cell in the top
        cell = database.cell_by_id(item.cell_id())
        if cell.name() == "svc_macro_edges":
            placements = [db.DCplxTrans()]
        else:
            placements = [reference.trans for reference in cell.each_reference()
                          if database.cell_by_id(reference.parent_cell_id).name() == "svc_macro_edges"]
        if not placements:
            failures.append(f"{name} marker of {rule} in cell {cell.name()}, which has no placement in the top")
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
            failures.append(f"{name} marker of {rule} has no shape")
            continue
        for placement in placements:
            area = placement * shape
            marker = db.Region(area.to_itype(layout.dbu))
            if not judged.interacting(marker).is_empty():
                counted.setdefault(rule, []).append(area)
            elif not inside.interacting(marker).is_empty():
                in_macro[rule] = in_macro.get(rule, 0) + 1
            else:
                edge_only += 1
    total = sum(len(areas) for areas in counted.values())
    print(f"macro-drc: {name} deck, {total} markers in the bands, {edge_only} on window edges, "
          f"{time.time() - start:.0f} s")
    for rule, number in sorted(in_macro.items()):
        print(f"macro-drc: {name} deck {rule}: {number} markers inside a macro, beyond the bands, not counted")
    for rule, areas in sorted(counted.items()):
        places = "; ".join(f"({area.center().x:.3f}, {area.center().y:.3f})" for area in areas[:3])
        failures.append(f"{name} deck {rule}: {len(areas)} markers, at {places}")

for failure in failures:
    print(f"FAIL macro-drc: {failure}")
if failures:
    sys.exit(1)
print("macro-drc passed: the kit's main and maximal decks find no fault along the macro edges")
