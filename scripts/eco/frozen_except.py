#!/usr/bin/env python3
"""Sign-off exceptions of an ECO's frozen placement, from the ECO's list of the cells it removed."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="one removed cell a line, as the ECO writes it")
    parser.add_argument("output", help="TOML file with the [frozen] except list")
    arguments = parser.parse_args()

    with open(arguments.removed) as listing:
        names = sorted({line.strip().replace("\\", "") for line in listing if line.strip()})
    if not names:
        sys.exit(f"{arguments.removed} lists no cell")

    with open(arguments.output, "w") as toml:
        toml.write("# Written by scripts/eco/frozen_except.py from the revision 1 ECO's list of removed cells.\n")
        toml.write("# The cones of the changed registers were replaced, so their old gates and the repair\n")
        toml.write("# buffers on them were left without loads and removed. Nothing else may leave or move.\n")
        toml.write("[frozen]\nexcept = [\n")
        for name in names:
            toml.write(f'  "{name}",\n')
        toml.write("]\n")
    print(f"{len(names)} removed cells written to {arguments.output}")


if __name__ == "__main__":
    main()
