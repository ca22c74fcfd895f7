#!/usr/bin/env python3
# Die, pad ring and core placement check

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="LEF files with the pad and core sizes")
# Frozen outline
# The die follows the two-lane core of 3421.44 x 937.44 um by the rule in
# flow/chip/die_size.tcl, and is fixed from RTL freeze on.
parser.add_argument("--width", type=float, default=4145.0, help="frozen die width in microns")
parser.add_argument("--height", type=float, default=1658.0, help="frozen die height in microns")
parser.add_argument("--size-tolerance", type=float, default=0.005, help="in microns")
parser.add_argument("--die-rule", default=os.path.join(ROOT, "flow/chip/die_size.tcl"))
parser.add_argument("--pad-order", default=os.path.join(ROOT, "flow/chip/pad_order.txt"))
parser.add_argument("--aspect", type=float, default=2.5)
parser.add_argument("--aspect-tolerance", type=float, default=0.02)
parser.add_argument("--core", default="u_core")
parser.add_argument("--core-gap", type=float, default=30.0, help="least gap between pads and core in microns")

# Starting utilization of the core
parser.add_argument("--core-def", default=os.path.join(ROOT, "build/core/results/ihp-sg13g2/fsc_core/base/2_floorplan.def"),
                    help="the core's floorplan DEF, with the synthesized cells and the scan flops")
parser.add_argument("--cell-lef", action="append",
                    help="LEF files with the core's cells and SRAMs; default the platform's cells and the kit's SRAMs")
parser.add_argument("--utilization", type=float, default=52.0, help="in percent")
parser.add_argument("--utilization-tolerance", type=float, default=2.0, help="in percentage points")
args = parser.parse_args()
if not args.cell_lef:
    args.cell_lef = [os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")] + \
        sorted(glob.glob(os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef")))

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
defined_in = {}
for path in args.lef:
    for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                          read_text(path), re.M | re.S):
        sizes[name] = (float(width), float(height))
        defined_in[name] = path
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

# Die against the frozen outline
check(abs(width - args.width) <= args.size_tolerance and abs(height - args.height) <= args.size_tolerance,
      f"die {width:.2f} x {height:.2f} um against the frozen {args.width:.2f} x {args.height:.2f}")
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


# Derive the outline by the chip flow's rule from the core's LEF
def derived_outline():
    if args.core not in placed or placed[args.core][0] not in defined_in:
        return None, f"no LEF of {args.core} among --lef"
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run(["tclsh", args.die_rule, defined_in[placed[args.core][0]], args.pad_order,
                                 os.path.join(folder, "die.mk")], capture_output=True, text=True)
        if result.returncode != 0:
            return None, f"{args.die_rule} failed: {(result.stderr or result.stdout).strip()[-200:]}"
        with open(os.path.join(folder, "die.mk")) as stream:
            found = re.search(r"^export DIE_AREA = 0 0 ([\d.]+) ([\d.]+)$", stream.read(), re.M)
    if not found:
        return None, f"{args.die_rule} wrote no DIE_AREA"
    return (float(found.group(1)), float(found.group(2))), "from " + os.path.basename(defined_in[placed[args.core][0]])


rule, source = derived_outline()
if rule is None:
    check(False, f"outline by the chip flow's rule: {source}")
else:
    check(abs(rule[0] - args.width) <= args.size_tolerance and abs(rule[1] - args.height) <= args.size_tolerance,
          f"frozen outline {args.width:.2f} x {args.height:.2f} against {rule[0]:.2f} x {rule[1]:.2f} by the chip "
          f"flow's rule, {source}")


# Core utilization over cells and macros, fill and decap left out
def core_utilization():
    if not os.path.exists(args.core_def):
        return None, f"no core DEF {args.core_def}"
    cells = {}
    for path in args.cell_lef:
        if not os.path.exists(path):
            return None, f"no LEF {path}"
        for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", read_text(path), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not (size and kind):
                return None, f"no SIZE or CLASS of {name} in {path}"
            cells[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1).split())
    core_text = read_text(args.core_def)
    core_units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", core_text, re.M)
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      core_text, re.M)
    listed = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", core_text, re.M | re.S)
    if not (core_units and rows and listed):
        return None, f"{args.core_def} lacks UNITS, ROW or COMPONENTS"
    scale = float(core_units.group(1))
    site_sizes = {}
    for site in rows:
        if site[0] not in site_sizes:
            found = [re.search(rf"^\s*SITE\s+{re.escape(site[0])}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                               read_text(path), re.M | re.S) for path in args.cell_lef]
            found = [entry for entry in found if entry]
            if not found:
                return None, f"no SITE {site[0]} in the cell LEF"
            site_sizes[site[0]] = (float(found[0].group(1)), float(found[0].group(2)))
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_width, site_height = site_sizes[site]
        x, y, count_x, count_y = int(x) / scale, int(y) / scale, int(count_x), int(count_y)
        width = (count_x - 1) * int(step_x) / scale + site_width if count_x > 1 else site_width
        height = (count_y - 1) * int(step_y) / scale + site_height if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    area = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
        (max(box[3] for box in boxes) - min(box[1] for box in boxes))
    logic = macros = 0.0
    count = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", listed.group(1), re.M):
        if master not in cells:
            return None, f"no LEF size for {master} of the core"
        cell_area, kind = cells[master]
        if kind[0] == "BLOCK":
            macros += cell_area
        elif kind[0] == "CORE" and "SPACER" not in kind and "decap" not in master:
            logic += cell_area
            count += 1
    return 100 * (logic + macros) / area, (f"{count} cells {logic:.0f} um2 and macros {macros:.0f} um2 over "
                                          f"{area:.0f} um2 in {os.path.relpath(args.core_def)}")


utilization, detail = core_utilization()
if utilization is None:
    check(False, f"core utilization: {detail}")
else:
    check(abs(utilization - args.utilization) <= args.utilization_tolerance,
          f"core utilization {utilization:.1f}% against {args.utilization:g}% within {args.utilization_tolerance:g} "
          f"points, {detail}")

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
