#!/usr/bin/env python3
"""Picture of where an ECO's cells went: the die, its macros and cells, with the new cells in red.

It writes an ImageMagick drawing (MVG) of the DEF's components, which convert renders.
"""

import argparse
import re
import os
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--new", required=True, help="regular expression of the new cells' names")
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    new = re.compile(arguments.new)
    units = None
    die = None
    cells = []
    with open(arguments.def_file) as layout:
        in_components = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                    cells.append((name.replace("\\", ""), master, x, y))
    if units is None or die is None or not cells:
        sys.exit(f"{arguments.def_file}: no units, die area or placed components")

    scale = arguments.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    dot = max(1, round(0.6 * units * scale))
    drawing = [f"viewbox 0 0 {arguments.width} {height}", "fill white",
               f"rectangle 0 0 {arguments.width - 1} {height - 1}"]
    layers = {"macro": [], "cell": [], "new": []}
    for name, master, x, y in cells:
        column = round((x - die[0]) * scale)
        row = round((die[3] - y) * scale)
        if master.startswith("fakeregfile"):
            layers["macro"].append((column, row))
        elif new.match(name):
            layers["new"].append((column, row))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            layers["cell"].append((column, row))
    drawing.append("fill #d8d8d8")
    for column, row in layers["cell"]:
        drawing.append(f"point {column} {row}")
    drawing.append("fill #808080")
    macro_width = round(6.08 * units * scale)
    macro_height = round(16.8 * units * scale)
    for column, row in layers["macro"]:
        drawing.append(f"rectangle {column} {row - macro_height} {column + macro_width} {row}")
    drawing.append("fill #d00000")
    for column, row in layers["new"]:
        drawing.append(f"rectangle {column} {row - dot} {column + dot} {row}")
    drawing.append("fill none stroke black")
    drawing.append(f"rectangle 0 0 {arguments.width - 1} {height - 1}")

    with tempfile.TemporaryDirectory() as folder:
        mvg = os.path.join(folder, "cells.mvg")
        with open(mvg, "w") as handle:
            handle.write("\n".join(drawing) + "\n")
        subprocess.run(["convert", "-size", f"{arguments.width}x{height}", f"mvg:{mvg}", "-colors", "16",
                        arguments.png], check=True)
    print(f"{len(layers['new'])} new cells of {len(cells)} components drawn in {arguments.png}")


if __name__ == "__main__":
    main()
