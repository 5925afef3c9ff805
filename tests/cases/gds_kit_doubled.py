# A small level GDS with one kit cell placed twice. With doubled set, the kit's GDS is read a second
# time afterwards, which joins every cell with its copy, as a merge of two GDS files does.
import klayout.db as db

layout = db.Layout()
layout.read(kit_gds)
top = layout.create_cell("gds_case")
cell = layout.cell(kit_cell)
top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(10000, 0))))
if doubled == "1":
    layout.read(kit_gds)

# only the case's own cells go out
written = db.Layout()
written.dbu = layout.dbu
written.create_cell("gds_case").copy_tree(top)
written.write(out_gds)
