"""Global routing lines of the layout tool's log that OpenROAD's own messages do not give."""

import os
import re

ADJUSTMENTS = re.compile(r"\[INFO LPN-0155\] Adjustments of layers: (.+)\.$", re.M)
ADJUSTMENT = re.compile(r"(M\d+) (\d+)%")
PASS = re.compile(r"\[INFO GRT-9038\] Overflow( of the first routes)?: (\d+) tracks on (\d+) gcell edges, "
                  r"(\d+) edges short of tracks\.$")
WITHIN = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; "
                    r"all have free tracks\.$")
SHORT = re.compile(r"GRT-\d+\] (\d+) gcell edges have more wires than free tracks\.")
TIGHTEST = re.compile(r"\[INFO GRT-9011\] (Tightest area .+)$", re.M)
WROTE = re.compile(r"^wrote (\S+\.rpt) ")


def adjustments(log):
    found = ADJUSTMENTS.search(log)
    if not found:
        return None
    return {layer: int(percent) for layer, percent in ADJUSTMENT.findall(found.group(1))}


def passes(log):
    """Overflow after the first routes and after each pass of rip-up and reroute."""
    found = []
    for line in log.splitlines():
        if "GRT-9038]" not in line:
            continue
        overflow = PASS.search(line)
        if not overflow:
            raise ValueError(f"unparsed overflow line '{line.strip()}'")
        if bool(overflow.group(1)) != (not found):
            raise ValueError("the overflow of the first routes is not the first overflow line")
        found.append(tuple(int(value) for value in overflow.groups()[1:]))
    return found


def tightest(log):
    return [found.group(1) for found in TIGHTEST.finditer(log)]


def stages(log):
    """Each congestion report with the overflow line of the route that wrote it, and the
    snapshots that a route writes every few passes (NAME-PASS.rpt), which are left out.

    Tracks over the adjusted capacity are None where edges were short, since that line gives
    only the count of short edges.
    """
    found = []
    snapshots = []
    summary = None
    for line in log.splitlines():
        within = WITHIN.search(line)
        short = SHORT.search(line)
        wrote = WROTE.search(line)
        if line.startswith("global_route"):
            summary = None
        elif within:
            summary = {"edges": int(within.group(1)), "tracks": int(within.group(2)), "short": 0}
        elif short:
            summary = {"edges": None, "tracks": None, "short": int(short.group(1))}
        elif wrote and os.path.basename(wrote.group(1)).startswith("congestion"):
            name = os.path.basename(wrote.group(1))
            if re.search(r"-\d+\.rpt$", name):
                snapshots.append(name)
            elif summary is None:
                raise ValueError(f"{name} follows no overflow line")
            else:
                found.append(dict(summary, report=name))
    return found, snapshots
