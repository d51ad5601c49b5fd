"""Clip of the macro row for the kit's DRC deck, and its markers by rule.

Usage: macro_row.py clip GDS CLIP_GDS
       macro_row.py markers LYRDB
"""

import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Macro row and its halo to the die's north and east edges, in um
# The clip holds whole the sign-off windows of columns 8 to 18 and rows 10 to 12 of the grid of
# 19 by 13 (x from 78.42 um, y from 96.78 um), with more than 1 um to spare at the cut edges.
CLIP = (77.0, 95.5, 186.246, 125.82)

# Markers this close to a cut edge of the clip come from the cut shapes
# The clip's east and north edges are the die's own, so only the west and south edges are cut.
EDGE_MARGIN = 1.0


def clip(gds, clip_gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    box = db.DBox(*CLIP).to_itype(layout.dbu)
    clipped = layout.clip(top.cell_index(), box)
    clip_cell = layout.cell(clipped)
    clip_cell.flatten(True)
    clip_cell.name = top.name
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(clip_gds, options)
    print(f"{clip_gds}: {top.name} clipped to x {CLIP[0]} to {CLIP[2]} um, y {CLIP[1]} to {CLIP[3]} um")


def marker_boxes(value):
    numbers = []
    for field in value.replace("(", " ").replace(")", " ").replace(";", " ").replace(",", " ").split():
        try:
            numbers.append(float(field))
        except ValueError:
            pass
    if len(numbers) < 2:
        raise SystemExit(f"unparsed marker value: {value}")
    xs = numbers[0::2]
    ys = numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def near_edge(box):
    left, bottom, _, _ = box
    return left - CLIP[0] < EDGE_MARGIN or bottom - CLIP[1] < EDGE_MARGIN


def rule_names(root, lyrdb):
    categories = root.find("categories")
    if categories is None:
        raise SystemExit(f"{lyrdb}: no categories section")
    names = {}
    for category in categories.iter("category"):
        name = category.findtext("name", "")
        head = name.split(" : ")[0].strip()
        half = len(head) // 2
        if not head:
            head = category.findtext("description", "").split(" : ")[0].strip()
        elif len(head) % 2 == 0 and head[:half] == head[half:]:
            head = head[:half]
        if not head:
            raise SystemExit(f"{lyrdb}: category without a rule name")
        names[name] = head
    return names


def markers(lyrdb):
    root = ElementTree.parse(lyrdb).getroot()
    items = root.find("items")
    if items is None:
        raise SystemExit(f"{lyrdb}: no items section")
    names = rule_names(root, lyrdb)
    inside = {}
    edge = {}
    for item in items.findall("item"):
        # Some of the deck's outputs carry a blank name or the rule name twice with its description
        category = item.findtext("category", "").strip("'")
        if category not in names:
            raise SystemExit(f"{lyrdb}: marker of unknown category {category!r}")
        rule = names[category]
        values = item.find("values")
        if values is None or not rule:
            raise SystemExit(f"{lyrdb}: marker without rule or shape")
        box = marker_boxes(values.findtext("value", ""))
        counts = edge if near_edge(box) else inside
        counts[rule] = counts.get(rule, 0) + 1
    print(f"{'rule':24} {'inside':>8} {'at edges':>9}")
    for rule in sorted(set(inside) | set(edge), key=lambda name: (-inside.get(name, 0), -edge.get(name, 0), name)):
        print(f"{rule:24} {inside.get(rule, 0):8} {edge.get(rule, 0):9}")
    print(f"{'total':24} {sum(inside.values()):8} {sum(edge.values()):9}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "clip":
        clip(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "markers":
        markers(sys.argv[2])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
