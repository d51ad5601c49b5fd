#!/usr/bin/env python3
"""Drop by grid level around one instance, from the sign-off IR run's current and voltage files.

Each edge of the solved grid carries a current; its resistance follows from the strap widths of
flow/pdn.tcl and the sheet and cut resistances that the IR run used. The largest I*R of each level
inside the box shows where the drop is spent. Levels do not add up exactly, since the largest
edges of two levels need not lie on one path.
"""
import argparse
import csv
import sys

SHEET = {"M4": 0.487, "M5": 0.463, "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
WIDTH = {"M4": 0.096, "M5": 0.12, "M6": 0.288, "M7": 0.544, "M8": 1.6, "M9": 1.6}
CUT = {("M4", "M5"): 11.8, ("M5", "M6"): 11.8, ("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="the IR run's folder, holding NET.current.csv and NET.voltage.csv")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("instance")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--cuts", nargs=5, type=int, required=True, metavar=("V4", "V5", "V6", "V7", "V8"),
                        help="cuts in one via of each level, read from the layout")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    cuts = dict(zip(CUT, args.cuts))
    x0, y0, x1, y1 = args.box

    # Terminal drop of the instance
    terminal = None
    with open(f"{args.ir_dir}/{args.net}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            if row["Instance"].replace("\\", "") == args.instance.replace("\\", ""):
                volts = float(row["Voltage"])
                terminal = args.volts - volts if args.net == "VDD" else volts
    if terminal is None:
        sys.exit(f"error: {args.instance} is not in {args.net}.voltage.csv")

    # Largest edge drop by level
    worst = {}
    edges = 0
    with open(f"{args.ir_dir}/{args.net}.current.csv") as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if len(header) != 7 or not header[0].startswith("Node0"):
            sys.exit("error: unexpected header in the current file: " + ",".join(header))
        for row in reader:
            layer0, ax, ay, layer1, bx, by, amps = row
            ax, ay, bx, by, amps = map(float, (ax, ay, bx, by, amps))
            if not (x0 <= ax <= x1 and y0 <= ay <= y1):
                continue
            if layer0 == layer1:
                if layer0 not in SHEET:
                    continue
                level = layer0
                ohms = SHEET[layer0] * (abs(bx - ax) + abs(by - ay)) / WIDTH[layer0]
            else:
                pair = (layer0, layer1)
                if pair not in CUT:
                    continue
                level = f"{layer0}-{layer1}"
                ohms = CUT[pair] / cuts[pair]
            edges += 1
            volts = amps * ohms
            if level not in worst or volts > worst[level][0]:
                worst[level] = (volts, amps, ohms, ax, ay)
    if edges == 0:
        sys.exit("error: no grid edge lies in the box")

    print(f"{args.net} at {args.instance}: {terminal * 1e3:.1f} mV ({100 * terminal / args.volts:.2f}%)")
    print(f"{'level':8} {'mV':>6} {'mA':>6} {'ohm':>6}  at")
    order = ["M4", "M4-M5", "M5", "M5-M6", "M6", "M6-M7", "M7", "M7-M8", "M8", "M8-M9"]
    for level in order:
        if level in worst:
            volts, amps, ohms, ax, ay = worst[level]
            print(f"{level:8} {volts * 1e3:6.2f} {amps * 1e3:6.2f} {ohms:6.2f}  {ax:.2f} {ay:.2f}")


if __name__ == "__main__":
    main()
