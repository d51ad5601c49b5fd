#!/usr/bin/env python3
"""Global-route overflow per layer and the most congested windows of a build."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))
import layout_log  # noqa: E402

RESOURCE_ROW = re.compile(r"^(M\d+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%$")
CONGESTION_ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)$")
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:[^\n]*\n"
                   r"\tcomment: capacity:-?\d+ usage:-?\d+ congestion:(\d+)\n"
                   r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+\n")


def fail(message):
    print(f"FAIL congestion: {message}")
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        return file.read()


def table(log, code, row, name, total=False):
    # OpenROAD prints each table between two dashed lines after its message, and the total below
    lines = log.splitlines()
    start = next((index for index, line in enumerate(lines) if f"GRT-{code}]" in line), None)
    if start is None:
        fail(f"the global routing log has no {name}")
    dashes = [index for index in range(start, min(start + 40, len(lines))) if lines[index].startswith("-----")]
    if len(dashes) < 2 or len(lines) <= dashes[1] + 1:
        fail(f"the {name} is cut short")
    body = lines[dashes[0] + 1:dashes[1]]
    if total:
        body.append(lines[dashes[1] + 1])
    rows = []
    for line in body:
        found = row.match(line.strip())
        if not found:
            fail(f"unparsed line in the {name}: '{line.strip()}'")
        rows.append(found.groups())
    return rows


def entries(path):
    text = read(path)
    found = ENTRY.findall(text)
    blocks = text.count("violation type:")
    if blocks != len(found):
        fail(f"{path}: {blocks - len(found)} of {blocks} entries unparsed")
    return [(direction[0], int(tracks), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
            for direction, tracks, x0, y0, x1, y1 in found]


def windows(report, size, count):
    if not report:
        print("  no gcell over the adjusted capacity")
        return
    tracks = collections.Counter()
    direction = collections.Counter()
    columns = collections.Counter()
    for way, overflow, x, y in report:
        window = (int(x // size), int(y // size))
        tracks[window] += overflow
        direction[window + (way,)] += overflow
        columns[int(x // size)] += overflow
    for (column, row), overflow in tracks.most_common(count):
        print(f"  x {column * size:5.0f} to {(column + 1) * size:5.0f}  y {row * size:5.0f} to {(row + 1) * size:5.0f}"
              f"  {overflow:5d} tracks, H {direction[(column, row, 'H')]}, V {direction[(column, row, 'V')]}")
    span = range(min(columns), max(columns) + 1)
    profile = "  ".join(f"{column * size:.0f}: {columns[column]}" for column in span)
    print(f"  by column of {size:g} um, from x: {profile}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder of the block, such as build/iex")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--top", type=int, default=8, help="windows listed per report")
    arguments = parser.parse_args()

    # The flow's work folder lies in the build folder, or is given itself
    work = os.path.join(arguments.build, "orfs")
    if not os.path.isdir(work):
        work = arguments.build
    logs = os.path.join(work, "logs", "asap7", "iex", "base")
    reports = os.path.join(work, "reports", "asap7", "iex", "base")
    log = read(os.path.join(logs, "5_1_grt.log"))
    if "\nElapsed time:" not in log:
        fail("the global routing log has no elapsed time, so the step did not finish")

    # Capacity and overflow per layer
    adjustments = layout_log.adjustments(log)
    if not adjustments:
        fail("the global routing log gives no layer adjustments")
    resources = {layer: (way, int(original), int(adjusted))
                 for layer, way, original, adjusted, _ in table(log, "0053", RESOURCE_ROW, "routing resources table")}
    congestion = table(log, "0096", CONGESTION_ROW, "final congestion table", total=True)
    if congestion[-1][0] != "Total":
        fail("the final congestion table has no total")
    print("Global routing, first full route")
    print("layer  direction   tracks  adjustment  adjusted   demand  overflow")
    overflow = 0
    for layer, adjusted, demand, _, _, _, tracks in congestion[:-1]:
        if layer not in resources:
            if int(adjusted) == 0:
                continue
            fail(f"{layer} is in the congestion table but not in the resources table")
        way, original, _ = resources[layer]
        print(f"{layer:5}  {way:10} {original:8d}  {adjustments.get(layer, 0):9d}%  {int(adjusted):8d} "
              f"{int(demand):8d}  {int(tracks):8d}")
        overflow += int(tracks)
    total = int(congestion[-1][6])
    if overflow != total:
        fail(f"the layers' overflow adds up to {overflow}, not the table's total {total}")
    print(f"total{total:59d}")

    # Rip-up and reroute passes
    try:
        passes = layout_log.passes(log)
    except ValueError as error:
        fail(str(error))
    if not passes:
        fail("the global routing log has no overflow of the first routes")
    print()
    print("pass   tracks over adjusted   gcell edges   edges short of tracks")
    for index, (tracks, edges, short) in enumerate(passes):
        print(f"{index:4d}   {tracks:20d}   {edges:11d}   {short:21d}")
    for line in layout_log.tightest(log):
        print(line)

    # Each route's report
    try:
        stages, snapshots = layout_log.stages(log)
    except ValueError as error:
        fail(str(error))
    if not stages:
        fail("the global routing log names no congestion report")
    if stages[0]["tracks"] is not None and stages[0]["tracks"] != total:
        fail(f"the first route's overflow {stages[0]['tracks']} differs from the table's total {total}")
    print()
    print("report                                  tracks over adjusted   gcell edges   edges short of tracks")
    contents = []
    for stage in stages:
        name = stage["report"]
        report = entries(os.path.join(reports, name))
        tracks = sum(overflow for _, overflow, _, _ in report)
        if stage["tracks"] is not None and stage["tracks"] != tracks:
            fail(f"{name} holds {tracks} tracks, which differs from the log's {stage['tracks']}")
        edges = "n/a" if stage["edges"] is None else stage["edges"]
        print(f"{name:40}{tracks:20d}   {edges:>11}   {stage['short']:21d}")
        contents.append((name, report))
    if snapshots:
        print(f"snapshots between passes, not read: {', '.join(snapshots)}")

    # Detailed routing
    violations = VIOLATIONS.findall(read(os.path.join(logs, "5_2_route.log")))
    if not violations:
        fail("the detailed routing log gives no count of violations")
    print(f"detailed routing violations at the end   {violations[-1]}")

    # Most congested windows
    shown = []
    for name, report in contents:
        same = next((other for other, entries_shown in shown if entries_shown == report), None)
        print()
        if same:
            print(f"{name}: as {same}")
            continue
        print(f"{name}: windows of {arguments.window:g} um by overflow")
        windows(report, arguments.window, arguments.top)
        shown.append((name, report))


if __name__ == "__main__":
    main()
