import sys

import klayout.db as db

gds_file, fault_file = sys.argv[1:3]
macro = "RM_IHPSG13_2P_256x32_c2_bm_bist"

layout = db.Layout()
layout.read(gds_file)
top = layout.cell("svc")
cell = layout.cell(macro)
metal2 = layout.find_layer(10, 0)
outline = cell.bbox_per_layer(layout.find_layer(189, 4))
bank = next(inst for inst in top.each_inst() if inst.cell_index == cell.cell_index())
placed = bank.cplx_trans * outline
depth = int(round(20.0 / layout.dbu))
gap = int(round(0.1 / layout.dbu))
side = int(round(0.4 / layout.dbu))

# bank metal2 in the middle of the bank
middle = placed.center()
search = db.Box(middle.x - depth, middle.y - depth, middle.x + depth, middle.y + depth)
bank_metal = (db.Region(cell.begin_shapes_rec(metal2)).transformed(bank.cplx_trans) & db.Region(search)).merged()
every_metal = db.Region(top.begin_shapes_rec_touching(metal2, search.enlarged(2 * side, 2 * side))).merged()


def beside(edge, direction):
    center = edge.p1 + (edge.p2 - edge.p1) * 0.5
    if edge.dy() == 0:
        near, far = center.y + direction * gap, center.y + direction * (gap + side)
        return db.Box(center.x - side // 2, min(near, far), center.x + side // 2, max(near, far))
    near, far = center.x + direction * gap, center.x + direction * (gap + side)
    return db.Box(min(near, far), center.y - side // 2, max(near, far), center.y + side // 2)


# a block shape 0.1 um from one bank shape, under the 0.21 um of M2.b, and clear of every other shape
def place_fault():
    for polygon in bank_metal.each():
        for edge in polygon.each_edge():
            if edge.length() < side or (edge.dx() != 0 and edge.dy() != 0):
                continue
            for direction in (-1, 1):
                box = beside(edge, direction)
                touching = every_metal.interacting(db.Region(box.enlarged(gap - 1, gap - 1)))
                neighbours = every_metal.interacting(db.Region(box.enlarged(side, side)))
                if touching.is_empty() and neighbours.count() == 1:
                    return box
    return None


fault = place_fault()
if fault is None:
    sys.exit("no bank metal2 edge in the middle of the bank has room for the fault shape")
top.shapes(metal2).insert(fault)
layout.write(fault_file)
inside = min(fault.left - placed.left, placed.right - fault.right, fault.bottom - placed.bottom, placed.top - fault.top)
print(f"Metal2 box {fault.to_dtype(layout.dbu)} in {top.name}, {gap * layout.dbu:g} um from a bank shape, "
      f"{inside * layout.dbu:.2f} um inside the bank outline")
