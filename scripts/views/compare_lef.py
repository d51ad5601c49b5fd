#!/usr/bin/env python3
"""Outline, pins and supply shapes of two abstract LEF views of the block, compared."""

import argparse
import re
import sys


def read(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        sys.exit(f"FAIL compare_lef: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL compare_lef: {path} has no SIZE")
    if "END LIBRARY" not in text:
        sys.exit(f"FAIL compare_lef: {path} is cut short")
    pins = {}
    for block in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = block.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            sys.exit(f"FAIL compare_lef: pin {name} of {path} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    declared = len(re.findall(r"^\s*PIN\s", text, re.M))
    if declared != len(pins) or not pins:
        sys.exit(f"FAIL compare_lef: {path} declares {declared} pins and {len(pins)} were read")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    size_before, pins_before = read(arguments.before)
    size_after, pins_after = read(arguments.after)
    faults = []
    if size_before != size_after:
        faults.append(f"outline {size_before} against {size_after}")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            faults.append(f"pin {name} is gone")
        elif name not in pins_before:
            faults.append(f"pin {name} is new")
        elif pins_before[name] != pins_after[name]:
            faults.append(f"pin {name} differs")
    supply = sum(len(pins_before[name][2]) for name in pins_before if pins_before[name][1] in ("POWER", "GROUND"))
    print(f"outline {size_before[0]:g} by {size_before[1]:g} um, {len(pins_before)} pins, {supply} supply shapes")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"FAIL compare_lef: {len(faults)} differences")
        sys.exit(1)
    print("outline, pins and supply shapes equal")


if __name__ == "__main__":
    main()
