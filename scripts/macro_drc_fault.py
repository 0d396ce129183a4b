import sys

import klayout.db as db

gds_file, fault_file = sys.argv[1:3]
macro = "RM_IHPSG13_2P_256x32_c2_bm_bist"

layout = db.Layout()
layout.read(gds_file)
top = layout.cell("svc")
cell = layout.cell(macro)
outline = cell.bbox_per_layer(layout.find_layer(189, 4))
banks = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
tops = [(inst.cplx_trans * outline).top for inst in banks]

# every bank that stands within 3 um above another moves down against it
moved = 0
for inst in banks:
    bottom = (inst.cplx_trans * outline).bottom
    below = [y for y in tops if 0 < bottom - y < int(3.0 / layout.dbu)]
    if below:
        inst.transform(db.Trans(0, -(bottom - max(below))))
        moved += 1
if moved == 0:
    sys.exit("no bank stands back to back with a seam")
layout.write(fault_file)
print(f"{moved} banks moved against the row below")
