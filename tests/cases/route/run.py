#!/usr/bin/env python3
# Run: python3 tests/cases/route/run.py build/iex (each bad copy of that build's routing logs must fail)

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "route", "congestion.py")
BASE = os.path.join("orfs", "{}", "asap7", "iex", "base")
LOGS = ["5_1_grt.log", "5_2_route.log"]

sys.path.insert(0, os.path.join(ROOT, "tools"))
import layout_log  # noqa: E402


def cut_before(text, marker):
    return text[:text.index(marker)]


def remove_lines(text, section, first, end):
    start = text.index(first, text.index(section))
    start = text.index("\n", start) + 1 if first != section else start
    return text[:start] + text[text.index(end, start):]


def garble_first_pass(text):
    line = re.compile(layout_log.PASS.pattern, re.M).search(text)
    return text[:line.end(2)] + "x" + text[line.end(2):]


def drop_first_entry(text):
    second = text.index("violation type:", 1)
    return text[second:]


CASES = [
    ("log_truncated", "5_1_grt.log", lambda text: cut_before(text, "[INFO GRT-0096]"), r"did not finish"),
    ("log_table_missing", "5_1_grt.log",
     lambda text: remove_lines(text, "[INFO GRT-0096]", "[INFO GRT-0096]", "[INFO GRT-0018]"),
     r"no final congestion table"),
    ("log_table_cut", "5_1_grt.log", lambda text: remove_lines(text, "[INFO GRT-0096]", "\nM4 ", "[INFO GRT-0018]"),
     r"unparsed line in the final congestion table"),
    ("log_pass_garbled", "5_1_grt.log", garble_first_pass, r"unparsed overflow line"),
    ("report_missing", "congestion_post_repair_timing.rpt", None, r"congestion_post_repair_timing\.rpt is missing"),
    ("report_entry_garbled", "congestion.rpt", lambda text: text.replace("congestion:", "congestion: ", 1),
     r"1 of \d+ entries unparsed"),
    ("report_entry_dropped", "congestion.rpt", drop_first_entry, r"differs from the log's"),
    ("route_log_no_count", "5_2_route.log", lambda text: text.replace("Number of violations", "violations"),
     r"no count of violations"),
]


def copy_build(build, target):
    for kind in ("logs", "reports"):
        source = os.path.join(build, BASE.format(kind))
        destination = os.path.join(target, BASE.format(kind))
        os.makedirs(destination)
        for name in os.listdir(source):
            if name in LOGS or (name.startswith("congestion") and name.endswith(".rpt")):
                shutil.copy(os.path.join(source, name), destination)


def run(folder):
    result = subprocess.run([sys.executable, SCRIPT, folder], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "iex")
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        good = os.path.join(scratch, "good")
        copy_build(build, good)
        status, output = run(good)
        if status == 0:
            passed += 1
            print("PASS good copy: exit 0")
        else:
            failed += 1
            print(f"FAIL good copy: exit {status}\n{output}")

        for name, file, edit, message in CASES:
            folder = os.path.join(scratch, name)
            shutil.copytree(good, folder)
            kind = "logs" if file in LOGS else "reports"
            path = os.path.join(folder, BASE.format(kind), file)
            if edit is None:
                os.remove(path)
            else:
                with open(path) as handle:
                    text = handle.read()
                with open(path, "w") as handle:
                    handle.write(edit(text))
            status, output = run(folder)
            last = output.strip().splitlines()[-1] if output.strip() else ""
            if status == 2 and re.search(message, last):
                passed += 1
                print(f"PASS {name}: exit 2, {last}")
            else:
                failed += 1
                print(f"FAIL {name}: exit {status}, {last}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
