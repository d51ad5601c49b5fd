#!/usr/bin/env python3
"""Writes a speed grade's functional constraints from constraints/iex_func.sdc.

Only the first line and the core clock's period change, so that every other constraint stays
that of the release. With --check, the grade's file is compared with what would be written.
"""
import argparse
import re
import sys


def grade(source, name, period):
    lines = source.splitlines(keepends=True)
    if not lines or not lines[0].startswith("# iex functional mode"):
        sys.exit("speed_grade: the source does not open with its functional mode heading")
    periods = [i for i, line in enumerate(lines) if re.fullmatch(r"set clk_period \d+\n", line)]
    if len(periods) != 1:
        sys.exit(f"speed_grade: expected one 'set clk_period' line, found {len(periods)}")
    lines[0] = (f"# {name} functional mode (ps, fF), written by scripts/constraints/speed_grade.py from "
                f"constraints/iex_func.sdc\n")
    lines[periods[0]] = f"set clk_period {period}\n"
    return "".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--name", required=True)
parser.add_argument("--period", type=int, required=True, help="core clock period in ps")
parser.add_argument("--check", action="store_true")
arguments = parser.parse_args()

text = grade(open(arguments.source).read(), arguments.name, arguments.period)
if arguments.check:
    try:
        current = open(arguments.target).read()
    except OSError as error:
        sys.exit(f"FAIL grade constraints: {error}")
    if current != text:
        sys.exit(f"FAIL grade constraints: {arguments.target} is not {arguments.source} at {arguments.period} ps")
    print(f"PASS grade constraints: {arguments.target} is {arguments.source} at {arguments.period} ps")
else:
    open(arguments.target, "w").write(text)
