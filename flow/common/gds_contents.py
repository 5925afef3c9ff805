# Cells of a level's GDS. Each partition named in parts must stand in it with the shapes and
# instances of its own GDS, every kit cell must hold exactly the shapes of the kit's GDS, and no
# cell may be empty but those that the kit gives as abstracts.
import klayout.db as db

def own(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for inst in cell.each_inst():
        name = inst.cell.name
        children[name] = children.get(name, 0) + inst.cell_inst.size()
    return shapes, children

def compare(name, here, there, source):
    if here == there:
        return True
    if here == {key: 2 * count for key, count in there.items()}:
        failures.append("cell %s holds every shape of %s twice" % (name, source))
    else:
        failures.append("cell %s holds %d shapes, %d in %s" % (name, sum(here.values()), sum(there.values()), source))
    return False

layout = db.Layout()
layout.read(level_gds)
failures = []

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in allowed_empty.split()]
if empty:
    failures.append("empty cells: " + " ".join(sorted(empty)))

# kit cells
kit = db.Layout()
for path in kit_gds.split():
    kit.read(path)
if not kit_gds.split() or not kit.cells():
    failures.append("no kit GDS read")
kit_used = 0
kit_same = 0
for cell in layout.each_cell():
    source = kit.cell(cell.name)
    if source is not None and not source.is_empty():
        kit_used += 1
        kit_same += compare(cell.name, own(layout, cell)[0], own(kit, source)[0], "the kit")
print("GDS %s: %d kit cells, %d with the kit's shapes" % (layout.top_cell().name, kit_used, kit_same))

# partitions
# A partition's vias are renamed under it when the level merges its GDS, so a child of the
# partition's own GDS may stand here under the partition's name.
for entry in parts.split():
    name, path = entry.split("=", 1)
    merged = layout.cell(name)
    if merged is None:
        failures.append(name + " is not in the GDS")
        continue
    part = db.Layout()
    part.read(path)
    source = part.cell(name)
    if source is None:
        failures.append(name + " is not in " + path)
        continue
    shapes, children = own(layout, merged)
    part_shapes, part_children = own(part, source)
    here_name = {child: child if child in children else name + "_" + child for child in part_children}
    print("GDS %s: %d shapes and %d instances of %d cells, %d shapes and %d instances in its own GDS" % (
        name, sum(shapes.values()), sum(children.values()), len(children),
        sum(part_shapes.values()), sum(part_children.values())))
    if shapes != part_shapes or children != {here_name[child]: count for child, count in part_children.items()}:
        failures.append(name + " differs from its own GDS")
        continue
    same = 0
    for child in part_children:
        if kit.cell(child) is None:
            same += compare(here_name[child], own(layout, layout.cell(here_name[child]))[0],
                            own(part, part.cell(child))[0], path)
    print("GDS %s: %d cells of its own, %d with the shapes of its GDS" % (
        name, sum(1 for child in part_children if kit.cell(child) is None), same))

for failure in failures[:20]:
    print("FAIL " + failure)
if len(failures) > 20:
    print("FAIL and %d more" % (len(failures) - 20))
print("GDS %s: %s" % (layout.top_cell().name, "FAIL" if failures else "PASS"))
if failures:
    raise SystemExit(1)
