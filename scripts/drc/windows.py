"""Grid place of each window that a sign-off DRC run drew, and the windows that its draws cover.

The sign-off command writes each drawn window as a clip of the die that keeps whole every shape
touching the window, so long straps reach far outside it. We count the small shapes (under 2 um
both ways) of each place on the grid of 19 by 13 windows and take the place that holds most of them.
Usage: windows.py DIE_WIDTH DIE_HEIGHT DRC_FOLDER [DRC_FOLDER ...]
"""

import glob
import os
import sys

import klayout.db as db

COLUMNS = 19
ROWS = 13
DIE_BOUNDARY = (235, 0)


def window_place(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    small = 2.0 / layout.dbu
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_BOUNDARY:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() < small and box.height() < small:
                center = box.center()
                place = (int(center.x * layout.dbu / (width / COLUMNS)), int(center.y * layout.dbu / (height / ROWS)))
                counts[place] = counts.get(place, 0) + 1
            shapes.next()
    if not counts:
        raise SystemExit(f"{path}: no small shapes")
    place, count = max(counts.items(), key=lambda item: item[1])
    if count < 0.5 * sum(counts.values()):
        raise SystemExit(f"{path}: no window holds most small shapes ({count} of {sum(counts.values())})")
    column, row = place
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise SystemExit(f"{path}: window {place} lies off the die")
    return column, row


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    width = float(sys.argv[1])
    height = float(sys.argv[2])
    covered = set()
    for folder in sys.argv[3:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(os.path.basename(path)[6:-4]))
        if not paths:
            raise SystemExit(f"{folder}: no window clips")
        places = sorted({window_place(path, width, height) for path in paths}, key=lambda p: (p[1], p[0]))
        if len(places) != len(paths):
            raise SystemExit(f"{folder}: {len(paths)} clips map to {len(places)} windows")
        covered.update(places)
        print(f"{folder}: {len(places)} windows")
        print("  " + " ".join(f"({column},{row})" for column, row in places))
    missing = sorted(set((c, r) for c in range(COLUMNS) for r in range(ROWS)) - covered, key=lambda p: (p[1], p[0]))
    print(f"covered {len(covered)} of {COLUMNS * ROWS} windows")
    print("not drawn: " + " ".join(f"({column},{row})" for column, row in missing))


if __name__ == "__main__":
    main()
