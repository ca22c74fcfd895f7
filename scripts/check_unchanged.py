#!/usr/bin/env python3
# Frozen die, pins and placement

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser(description="Hold a DEF's die, pins and placed cells to a frozen DEF")
parser.add_argument("frozen")
parser.add_argument("final")
args = parser.parse_args()


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        print(f"check_unchanged: FAIL no {name} section")
        sys.exit(1)
    return match.group(1)


def sections(path):
    text = read(path)
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if die is None:
        print(f"check_unchanged: FAIL no DIEAREA in {path}")
        sys.exit(1)
    pins = {}
    for entry in section(text, "PINS").split(";\n")[:-1]:
        fields = entry.split()
        if len(fields) > 1 and fields[0] == "-":
            pins[fields[1]] = " ".join(fields[2:])
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    return die.group(0), pins, cells


print(f"check_unchanged: {args.final} against {args.frozen}")
frozen_die, frozen_pins, frozen_cells = sections(args.frozen)
final_die, final_pins, final_cells = sections(args.final)
failures = 0

if frozen_die == final_die:
    print(f"check_unchanged: ok   die {final_die}")
else:
    print(f"check_unchanged: FAIL die {final_die} against {frozen_die}")
    failures += 1

moved = sorted(name for name in frozen_pins.keys() | final_pins.keys()
               if frozen_pins.get(name) != final_pins.get(name))
if moved:
    print(f"check_unchanged: FAIL {len(moved)} pins differ, first {', '.join(moved[:5])}")
    failures += 1
else:
    print(f"check_unchanged: ok   {len(final_pins)} pins, same shapes and places")

changed = sorted(name for name in frozen_cells.keys() | final_cells.keys()
                 if frozen_cells.get(name) != final_cells.get(name))
if changed:
    print(f"check_unchanged: FAIL {len(changed)} cells added, removed, resized or moved, "
          f"first {', '.join(changed[:5])}")
    failures += 1
else:
    print(f"check_unchanged: ok   {len(final_cells)} cells, same masters and places")

if failures:
    sys.exit(1)
print("check_unchanged: PASS, die, pins and placement as frozen")
