import re
import sys

import klayout.db as db

gds_file, lef_file = sys.argv[1:3]
sram_master = "RM_IHPSG13_2P_256x32_c2_bm_bist"
failures = []

layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["svc"]:
    failures.append(f"top cells {tops}, not svc alone")
else:
    top = layout.top_cell()
    box = top.dbbox()
    print(f"gds: svc {box.width():.3f} by {box.height():.3f} um, {top.child_instances()} instances")

    # outline against the abstract
    with open(lef_file) as lef:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
    if not size:
        failures.append(f"no SIZE in {lef_file}")
    elif box.left != 0 or box.bottom != 0 or abs(box.width() - float(size[1])) > 0.005 \
            or abs(box.height() - float(size[2])) > 0.005:
        failures.append(f"outline {box}, the LEF has {size[1]} by {size[2]} um from the origin")

    if top.child_instances() == 0:
        failures.append("svc places no cells")
    sram = layout.cell(sram_master)
    if sram is None or sram.is_empty() or sram.bbox().empty():
        failures.append(f"{sram_master} is missing or empty")

for failure in failures:
    print(f"FAIL gds: {failure}")
if failures:
    sys.exit(1)
print("view checks passed: gds")
