#!/usr/bin/env python3
"""Sign-off exceptions of an ECO's frozen layout, from the ECO's lists of removed cells and new registers."""

import argparse
import sys


def read_names(path):
    with open(path) as listing:
        return sorted({line.strip().replace("\\", "") for line in listing if line.strip()})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="one removed cell a line, as the ECO writes it")
    parser.add_argument("output", help="TOML file with the [frozen] except list")
    parser.add_argument("--new-registers", help="one added register a line, as the ECO writes it")
    arguments = parser.parse_args()

    names = read_names(arguments.removed)
    if not names:
        sys.exit(f"{arguments.removed} lists no cell")
    registers = read_names(arguments.new_registers) if arguments.new_registers else []

    with open(arguments.output, "w") as toml:
        toml.write("# Written by scripts/eco/frozen_except.py from the revision 1 ECO's lists of removed cells\n")
        toml.write("# and new registers. The cones of the changed registers were replaced, so their old gates\n")
        toml.write("# and the repair buffers on them were left without loads and removed. Nothing else may\n")
        toml.write("# leave or move.\n")
        toml.write("[frozen]\nexcept = [\n")
        for name in names:
            toml.write(f'  "{name}",\n')
        if registers:
            toml.write("  # Registers that the patched RTL adds, each a new sink of the clock net that drives the\n")
            toml.write("  # register beside it in the chain. The clock tree's buffers and their places stay as they are.\n")
        for name in registers:
            toml.write(f'  "{name}",\n')
        toml.write("]\n")
    print(f"{len(names)} removed cells and {len(registers)} new registers written to {arguments.output}")


if __name__ == "__main__":
    main()
