#!/usr/bin/env python3
"""Standard-cell power and area of a layout by class, from sign-off's per-instance power table."""

import argparse
import csv
import glob
import gzip
import os
import re
import sys

CLASSES = [
    ("registers", "registers"),
    ("logic", "logic from synthesis"),
    ("rebuffer", "setup-repair buffers"),
    ("electrical", "slew-repair buffers"),
    ("clock", "clock tree buffers"),
    ("hold", "hold buffers"),
    ("ports", "port buffers"),
    ("scan_enable", "scan enable tree"),
    ("gates", "clock gates"),
    ("cones", "revision 1 cones"),
]


def classify(instance, cell):
    if cell.startswith(("SDFH", "SDFL", "DFF")):
        return "registers"
    if cell.startswith("ICG"):
        return "gates"
    if cell.startswith("fakeregfile"):
        return "macro"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    if instance.startswith(("clkbuf", "clkload", "clkinv", "cts")):
        return "clock"
    if instance.startswith("hold"):
        return "hold"
    if instance.startswith("rebuffer"):
        return "rebuffer"
    if instance.startswith(("load_slew", "wire", "split", "max_cap", "max_length")):
        return "electrical"
    if re.match(r"(input|output)\d+$", instance) or instance.startswith(("scan_in_buffer", "scan_out_buffer")):
        return "ports"
    if instance.startswith("scan_enable_tree"):
        return "scan_enable"
    if re.match(r"rev1_\d+$", instance):
        return "cones"
    return "logic"


def cell_areas(lef_glob):
    areas = {}
    for path in glob.glob(lef_glob):
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--lef", default=os.path.expandvars(
        "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    parser.add_argument("--by-cell", metavar="CLASS", help="list the cells of one class by power")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    if not areas:
        sys.exit(f"no cell sizes in {args.lef}")

    totals = {}
    slvt = {}
    cells = {}
    with open(args.table) as table:
        rows = csv.DictReader(table, delimiter="\t")
        for row in rows:
            name = row["instance"]
            cell = row["cell"]
            kind = classify(name, cell)
            if kind in ("fill", "macro"):
                continue
            if cell not in areas:
                sys.exit(f"no size for cell {cell} of {name}")
            watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            entry = totals.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            if cell.endswith("_SL"):
                slvt[kind] = slvt.get(kind, 0) + 1
            entry[1] += areas[cell]
            for index, value in enumerate(watts):
                entry[2 + index] += value
            if args.by_cell == kind:
                base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
                vt = cell.rsplit("_", 1)[-1]
                key = (base, vt)
                item = cells.setdefault(key, [0, 0.0])
                item[0] += 1
                item[1] += watts[3]

    if not totals:
        sys.exit(f"no instances in {args.table}")

    def share(count, total):
        return f"{100.0 * count / total:>7.1f}" if total else f"{'':>7}"

    print(f"{'class':<24}{'cells':>8}{'area um2':>11}{'internal':>10}{'switching':>10}{'leakage':>9}{'mW':>8}"
          f"{'SLVT %':>7}")
    grand = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for key, label in CLASSES:
        entry = totals.get(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        grand = [a + b for a, b in zip(grand, entry)]
        print(f"{label:<24}{entry[0]:>8,}{entry[1]:>11,.1f}" +
              "".join(f"{value * 1e3:>{width}.3f}" for value, width in zip(entry[2:], (10, 10, 9, 8))) +
              share(slvt.get(key, 0), entry[0]))
    print(f"{'standard cells':<24}{grand[0]:>8,}{grand[1]:>11,.1f}" +
          "".join(f"{value * 1e3:>{width}.3f}" for value, width in zip(grand[2:], (10, 10, 9, 8))) +
          share(sum(slvt.values()), grand[0]))

    if args.by_cell:
        print()
        for (base, vt), (count, watts) in sorted(cells.items(), key=lambda item: -item[1][1])[:30]:
            print(f"{base:<14}{vt:<3}{count:>7,}{watts * 1e3:>9.3f}")


if __name__ == "__main__":
    main()
