# GDS against the final layout's outline, with no empty cell but those the kit leaves empty

import os
import re
import sys

import klayout.db as db


def fail(message, status):
    print(f"FAIL gds: {message}")
    sys.exit(status)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"cannot check: {name} is not set", 2)
    return value


def view_file(name):
    path = setting(name)
    if not os.path.exists(path):
        fail(f"cannot check: {path} is missing", 2)
    if os.path.getsize(path) == 0:
        fail(f"cannot check: {path} is empty", 2)
    return path


def def_outline(path):
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                lx, ly, ux, uy = (int(value) for value in match.groups())
                return (ux - lx) / units, (uy - ly) / units
            if re.match(r"\s*(COMPONENTS|ROWS)\s", line):
                break
    fail(f"cannot check: {path} gives no UNITS and DIEAREA in its header", 2)


gds = view_file("VIEW_GDS")
die_width, die_height = def_outline(view_file("LAYOUT_DEF"))
allowed_empty = setting("GDS_EMPTY_CELLS").split()

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot check: {gds} does not load: {error}", 2)

violations = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["iex"]:
    violations.append(f"top cells are {tops}, not iex alone")
else:
    box = layout.top_cell().dbbox()
    print(f"iex {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
          f"final layout {die_width:.3f} x {die_height:.3f} um")
    if box.left != 0 or box.bottom != 0 or abs(box.width() - die_width) > 0.001 \
            or abs(box.height() - die_height) > 0.001:
        violations.append("the top cell's extent is not the die outline of the final layout")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"{layout.cells()} cells, empty: {', '.join(empty) if empty else 'none'}")
for name in empty:
    if name not in allowed_empty:
        violations.append(f"cell {name} is empty")

for violation in violations:
    print(f"  {violation}")
if violations:
    fail(f"{len(violations)} violations", 1)
print("PASS gds")
