# A hardened block's GDS as a level above merges it. The merge reads the kit's cell GDS first and
# joins cells of the same name, so a kit cell that the block's GDS brings again would hold its
# shapes twice. Those cells are left out here (as ghost cells, which are referenced and not
# written), and the merge takes the kit's own copy. The block's vias are renamed under the block,
# since the level above makes vias of the same names from its own DEF.
import klayout.db as db

kit = db.Layout()
for path in kit_gds.split():
    kit.read(path)
kit_cells = {cell.name for cell in kit.each_cell() if not cell.is_empty()}

layout = db.Layout()
layout.read(in_gds)
top = layout.cell(block)
if top is None:
    raise SystemExit("%s is not in %s" % (block, in_gds))

taken = 0
renamed = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in kit_cells:
        cell.clear()
        cell.ghost_cell = True
        taken += 1
    elif cell.name.startswith("VIA_"):
        cell.name = block + "_" + cell.name
        renamed += 1

layout.write(out_gds)
print("GDS %s: %d kit cells left to the kit, %d vias renamed, %d cells written" % (
    block, taken, renamed, sum(1 for cell in layout.each_cell() if not cell.is_ghost_cell())))
