"""Windows of a die that the sign-off runs' DRC has drawn.

Usage: drc_coverage.py GDS DRC_FOLDER [DRC_FOLDER ...]

The die of the level's GDS is cut into ceil(W / 10) by ceil(H / 10) windows of
equal size, as the drc check cuts it. Each window*.gds that a run left in its
drc folder is placed on that grid by the middle of its clipped wiring, and the
union over the folders is printed with the windows that no run drew.
"""

import glob
import math
import os
import statistics
import sys

import klayout.db as db


def die_size(path):
    layout = db.Layout()
    layout.read(path)
    box = layout.top_cell().dbbox()
    return box.width(), box.height()


def window_centre(path, width, height):
    layout = db.Layout()
    layout.read(path)
    cell = layout.top_cell()
    xs = []
    ys = []
    # Wiring is clipped to the window with a margin; cells, rails and macro
    # shapes that cross it are not. Each layer whose box is under a window and
    # a half gives a middle, and the median of those middles gives the window:
    # a single unclipped layer (an SRAM's pin layer, say) cannot move it.
    for index in layout.layer_indexes():
        box = cell.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() < width:
            xs.append(box.center().x)
        if box.height() < height:
            ys.append(box.center().y)
    if not xs or not ys:
        raise SystemExit(f"{path}: no clipped shapes to place the window by")
    return statistics.median(xs), statistics.median(ys)


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    die_width, die_height = die_size(sys.argv[1])
    columns = math.ceil(die_width / 10 - 1e-9)
    rows = math.ceil(die_height / 10 - 1e-9)
    window_width = die_width / columns
    window_height = die_height / rows
    union = set()
    for folder in sys.argv[2:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"{folder}: no window of a drc run")
        drawn = set()
        for path in files:
            x, y = window_centre(path, window_width * 1.5, window_height * 1.5)
            drawn.add((int(x // window_width), int(y // window_height)))
        if len(drawn) != len(files):
            raise SystemExit(f"{folder}: {len(files)} windows fall on {len(drawn)} places of the grid")
        print(f"{folder}: {len(drawn)} windows")
        union |= drawn
    missing = sorted((column, row) for column in range(columns) for row in range(rows)
                     if (column, row) not in union)
    print(f"grid {columns} x {rows} of {window_width:.3f} x {window_height:.3f} um")
    print(f"drawn {len(union)} of {columns * rows} windows")
    for column, row in missing:
        print(f"not drawn: column {column}, row {row}, "
              f"x {column * window_width:.2f} to {(column + 1) * window_width:.2f} um, "
              f"y {row * window_height:.2f} to {(row + 1) * window_height:.2f} um")


main()
