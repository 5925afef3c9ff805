# Cells of a level's GDS. Each partition named in parts must stand in it with the shapes and
# instances of its own GDS, and no cell may be empty but those that the kit gives as abstracts.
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

layout = db.Layout()
layout.read(level_gds)
failures = []

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in allowed_empty.split()]
if empty:
    failures.append("empty cells: " + " ".join(sorted(empty)))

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
    print("GDS %s: %d shapes and %d instances of %d cells, %d shapes and %d instances in its own GDS" % (
        name, sum(shapes.values()), sum(children.values()), len(children),
        sum(part_shapes.values()), sum(part_children.values())))
    if shapes != part_shapes or children != part_children:
        failures.append(name + " differs from its own GDS")

    # Cells of the same name from two GDS files are joined, so a library cell can hold its shapes twice.
    doubled = 0
    for child in part_children:
        here = sum(own(layout, layout.cell(child))[0].values())
        there = sum(own(part, part.cell(child))[0].values())
        if here == 2 * there and there > 0:
            doubled += 1
        elif here != there:
            failures.append("cell %s holds %d shapes here and %d in %s" % (child, here, there, path))
    print("GDS %s: %d of its %d cells hold every shape twice" % (name, doubled, len(part_children)))

for failure in failures:
    print("FAIL " + failure)
print("GDS %s: %s" % (layout.top_cell().name, "FAIL" if failures else "PASS"))
if failures:
    raise SystemExit(1)
