#!/usr/bin/env python3
# Abstract pin check test

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parent.parent.parent
CHECK = ROOT / "scripts" / "check_lef_pins.py"
REFERENCE = ROOT / "tests" / "lef" / "release_1_1_pins.lef"
WORK = ROOT / "build" / "lef_pins"
M4_PITCH = 0.048


def pin_span(lines, name):
    start = lines.index(f"  PIN {name}")
    return start, lines.index(f"  END {name}", start) + 1


# Move gclk's rectangle one M4 track north
def move_gclk(lines):
    start, end = pin_span(lines, "gclk")
    for index in range(start, end):
        words = lines[index].split()
        if words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            lines[index] = f"        RECT {x0:g} {y0 + M4_PITCH:.3f} {x1:g} {y1 + M4_PITCH:.3f} ;"
            return lines
    raise RuntimeError("gclk has no RECT in the reference")


# Swap the sections of gclk and grst_n
def swap_pins(lines):
    first = pin_span(lines, "gclk")
    second = pin_span(lines, "grst_n")
    if first[0] > second[0]:
        first, second = second, first
    return (lines[:first[0]] + lines[second[0]:second[1]] + lines[first[1]:second[0]]
            + lines[first[0]:first[1]] + lines[second[1]:])


# Move one VDD_MSAA bump pin 1 um east
def move_supply(lines):
    start, end = pin_span(lines, "VDD_MSAA")
    for index in range(start, end):
        words = lines[index].split()
        if words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            lines[index] = f"        RECT {x0 + 1:.3f} {y0:g} {x1 + 1:.3f} {y1:g} ;"
            return lines
    raise RuntimeError("VDD_MSAA has no RECT in the reference")


# Cut the file inside the last pin
def truncate(lines):
    return lines[:pin_span(lines, "VDD_MSAA")[0] + 3]


CASES = [
    ("reference", None, 0, r"PASS header, 457 pins in order"),
    ("gclk_moved", move_gclk, 1, r"pin gclk: port 1 item 1 is RECT 0 88\.944 0\.084 88\.968 on M4, "
                                 r"reference RECT 0 88\.896 0\.084 88\.92 on M4"),
    ("pins_swapped", swap_pins, 1, r"pin order: pin \d+ of the common pins is grst_n, reference gclk"),
    ("supply_moved", move_supply, 1, r"supply pin VDD_MSAA: port 1 item 1 is RECT 102\.08 57\.72 104\.08 73\.72 on M9"),
    ("truncated", truncate, 2, r"FAIL cannot check, .*the file ends inside a section"),
]


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    reference = REFERENCE.read_text().split("\n")
    failures = 0
    for name, change, expected_status, expected_line in CASES:
        if change is None:
            lef = REFERENCE
        else:
            lef = WORK / f"{name}.lef"
            lef.write_text("\n".join(change(list(reference))))
        result = subprocess.run([sys.executable, str(CHECK), str(lef)], capture_output=True, text=True)
        output = result.stdout + result.stderr
        found = re.search(expected_line, output) is not None
        if result.returncode == expected_status and found:
            print(f"lef pins test: PASS {name}, exit {result.returncode} as expected")
        else:
            failures += 1
            print(f"lef pins test: FAIL {name}, exit {result.returncode} (expected {expected_status}), "
                  f"expected line {'found' if found else 'missing'}:")
            print(output.rstrip())
    print(f"lef pins test: {len(CASES) - failures} of {len(CASES)} cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
