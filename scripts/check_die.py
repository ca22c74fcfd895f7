#!/usr/bin/env python3
# Die, pad ring and core placement check

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="LEF files with the pad and core sizes")
parser.add_argument("--width", type=float, default=3965.0, help="planned die width in microns")
parser.add_argument("--height", type=float, default=1586.0, help="planned die height in microns")
parser.add_argument("--size-tolerance", type=float, default=0.01)
parser.add_argument("--aspect", type=float, default=2.5)
parser.add_argument("--aspect-tolerance", type=float, default=0.02)
parser.add_argument("--core", default="u_core")
parser.add_argument("--core-gap", type=float, default=30.0, help="least gap between pads and core in microns")
args = parser.parse_args()

problems = []


def check(condition, message):
    print(f"check_die: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        problems.append(message)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# Read the masters' sizes
sizes = {}
for path in args.lef:
    for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                          read_text(path), re.M | re.S):
        sizes[name] = (float(width), float(height))
print(f"check_die: {len(sizes)} masters from {len(args.lef)} LEF files")

# Read the die, the components and the port nets
text = read_text(args.def_file)
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.findall(r"^(?:SPECIAL)?NETS\s+\d+\s*;(.*?)^END (?:SPECIAL)?NETS", text, re.M | re.S)
if not (units and die and components and nets):
    sys.exit(f"check_die: FAIL, {args.def_file} lacks UNITS, DIEAREA, COMPONENTS or NETS")
dbu = float(units.group(1))
x1, y1, x2, y2 = (int(value) / dbu for value in die.groups())
width = x2 - x1
height = y2 - y1

placed = {}
for entry in components.group(1).split(";"):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                     entry, re.S)
    if found:
        name, master, status, x, y, orient = found.groups()
        placed[name] = (master, status, int(x) / dbu, int(y) / dbu, orient)
print(f"check_die: {len(placed)} placed components")

port_of = {}
for entry in ";".join(nets).split(";"):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    ports = [pin for inst, pin in pins if inst == "PIN"]
    for inst, pin in pins:
        if inst != "PIN" and pin == "pad" and ports:
            port_of[inst] = re.sub(r"\\", "", ports[0])

# Die size and aspect
check(abs(width / args.width - 1) <= args.size_tolerance and abs(height / args.height - 1) <= args.size_tolerance,
      f"die {width:.2f} x {height:.2f} um against {args.width:.0f} x {args.height:.0f} within "
      f"{args.size_tolerance * 100:.0f}%")
aspect = width / height
check(abs(aspect / args.aspect - 1) <= args.aspect_tolerance,
      f"aspect {aspect:.3f}:1 against {args.aspect}:1 within {args.aspect_tolerance * 100:.0f}%")


# Give each component its box and the die side that it is nearest to
def box_of(name):
    master, status, x, y, orient = placed[name]
    if master not in sizes:
        sys.exit(f"check_die: FAIL, no LEF size for {master}")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h


def side_of(name):
    bx1, by1, bx2, by2 = box_of(name)
    centre_x = (bx1 + bx2) / 2
    centre_y = (by1 + by2) / 2
    distances = {"west": centre_x - x1, "east": x2 - centre_x, "south": centre_y - y1, "north": y2 - centre_y}
    return min(distances, key=distances.get)


# Pad count and sides
pads = sorted(name for name, entry in placed.items() if entry[0].startswith("sg13g2_IOPad"))
check(len(pads) == 71, f"{len(pads)} pads against 71")
sides = {name: side_of(name) for name in pads}
wanted = [(r"^host_", "south"), (r"^eng_", "north"), (r"^(clk|rst_n|test_mode|scan_en)$", "west"),
          (r"^ring_", "east")]
signal_pads = 0
for name in pads:
    port = port_of.get(name)
    if port is None:
        continue
    signal_pads += 1
    for pattern, side in wanted:
        if re.match(pattern, port):
            if sides[name] != side:
                check(False, f"pad {name} of {port} on the {sides[name]} side, not {side}")
            break
    else:
        check(False, f"pad {name} of {port} belongs to no interface")
check(signal_pads == 55, f"{signal_pads} signal pads against 55, each on its interface's side")

supplies = {"sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS", "sg13g2_IOPadVdd": "VDD",
            "sg13g2_IOPadVss": "VSS"}
planned = {"north": {"IOVDD": 4, "IOVSS": 4, "VDD": 1, "VSS": 1}, "south": {"VDD": 1, "VSS": 1},
           "west": {"VDD": 1, "VSS": 1}, "east": {"VDD": 1, "VSS": 1}}
for side, counts in planned.items():
    found = {kind: 0 for kind in supplies.values()}
    for name in pads:
        kind = supplies.get(placed[name][0])
        if kind and sides[name] == side:
            found[kind] += 1
    expected = {kind: counts.get(kind, 0) for kind in supplies.values()}
    check(found == expected, f"{side} supply pads {found} against {expected}")
totals = {side: sum(1 for name in pads if sides[name] == side) for side in planned}
check(totals == {"north": 38, "south": 21, "west": 6, "east": 6}, f"pads per side {totals}")

# Core placement: fixed, unflipped, centred and clear of the pads
if args.core not in placed:
    check(False, f"no placed {args.core}")
else:
    master, status, x, y, orient = placed[args.core]
    check(status == "FIXED" and orient == "N", f"{args.core} ({master}) {status} {orient}, wanted FIXED N")
    cx1, cy1, cx2, cy2 = box_of(args.core)
    offset_x = (cx1 + cx2) / 2 - (x1 + x2) / 2
    offset_y = (cy1 + cy2) / 2 - (y1 + y2) / 2
    check(abs(offset_x) <= 1.0 and abs(offset_y) <= 1.0,
          f"{args.core} at ({x:.2f}, {y:.2f}), {offset_x:+.2f} {offset_y:+.2f} um from the die centre")
    inner = {"west": max((box_of(n)[2] for n in pads if sides[n] == "west"), default=x1),
             "east": min((box_of(n)[0] for n in pads if sides[n] == "east"), default=x2),
             "south": max((box_of(n)[3] for n in pads if sides[n] == "south"), default=y1),
             "north": min((box_of(n)[1] for n in pads if sides[n] == "north"), default=y2)}
    gaps = {"west": cx1 - inner["west"], "east": inner["east"] - cx2, "south": cy1 - inner["south"],
            "north": inner["north"] - cy2}
    check(min(gaps.values()) >= args.core_gap,
          "gaps from pads to core " + ", ".join(f"{side} {gap:.2f}" for side, gap in gaps.items())
          + f" um, at least {args.core_gap:.0f}")

if problems:
    print(f"check_die: FAIL, {len(problems)} problems in {args.def_file}")
    sys.exit(1)
print(f"check_die: PASS, die {width:.2f} x {height:.2f} um, {len(pads)} pads, {args.core} placed")
