#!/usr/bin/env python3
# DC electromigration of the supply grid

import argparse
import collections
import csv
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 10.0
VIA_REACH = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("run", help="the sign-off run folder, such as build/signoff/fsc_core")
parser.add_argument("--def", dest="def_file", help="the layout that the run analysed; default RUN/layout/final.def")
parser.add_argument("--tech-lef", default=os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--lef", action="append", default=[], help="LEF files of the macros and pads whose supply pins carry current")
parser.add_argument("--net", action="append", help="supply nets; default VDD and VSS")
args = parser.parse_args()
nets = args.net or ["VDD", "VSS"]
def_file = args.def_file or os.path.join(args.run, "layout", "final.def")

problems = []


def show(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def say(text):
    print(f"em_check: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        stop(f"no file {path}")
    with open(path) as stream:
        return stream.read()


# Read the current limits and the fixed vias of the technology
tech = read(args.tech_lef)
limits = {}
kinds = {}
for name, body in re.findall(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", tech, re.M | re.S):
    kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
    kinds[name] = kind.group(1) if kind else ""
    density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
    if density:
        limits[name] = float(density.group(1))
if not limits:
    stop(f"no DCCURRENTDENSITY in {args.tech_lef}")
say("limits from " + show(args.tech_lef) + ": " +
    ", ".join(f"{layer} {value:g} mA/{'cut' if kinds[layer] == 'CUT' else 'um'}" for layer, value in limits.items()))


def cut_layer(lower, upper):
    order = [name for name in kinds if kinds[name] in ("ROUTING", "CUT")]
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    between = [name for name in order[low + 1:high] if kinds[name] == "CUT"]
    return between[0] if len(between) == 1 else None


# Count the cuts of each via: DEF rules by ROWCOL, fixed vias by their cut shapes
vias = {}
for name, body in re.findall(r"^[ \t]*(?i:via)[ \t]+(\S+).*?$(.*?)^[ \t]*(?i:end)[ \t]+\1[ \t]*$", tech, re.M | re.S):
    counts = collections.Counter()
    metals = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and kinds.get(layer) == "CUT":
            counts[layer] += 1
        elif words[:1] == ["RECT"] and kinds.get(layer) == "ROUTING":
            metals.append((layer, tuple(float(value) for value in words[1:5])))
    boxes = [[float(value) for value in line.replace(";", " ").split()[1:5]] for line in body.splitlines()
             if line.split()[:1] == ["RECT"]]
    if len(counts) == 1 and boxes:
        half = (max(max(abs(box[0]), abs(box[2])) for box in boxes), max(max(abs(box[1]), abs(box[3])) for box in boxes))
        vias[name] = next(iter(counts.items())) + half + (metals,)

layout = read(def_file)
say(f"layout {show(def_file)}")
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", layout, re.M)
if not units:
    stop(f"{def_file} has no UNITS")
dbu = float(units.group(1))
section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", layout, re.M | re.S)
for entry in (section.group(1).split(";") if section else []):
    name = re.match(r"\s*-\s+(\S+)", entry)
    if not name:
        continue
    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
    if layers:
        numbers = {key: [int(value) for value in found.group(1).split()] for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL")
                   if (found := re.search(rf"\+\s*{key}\s+((?:\d+\s*)+)", entry))}
        if set(numbers) != {"CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"} or re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)", entry):
            stop(f"via {name.group(1)} of {def_file} cannot be read")
        rows_, columns = numbers["ROWCOL"]
        enclosure = numbers["ENCLOSURE"]
        array = (columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0],
                 rows_ * numbers["CUTSIZE"][1] + (rows_ - 1) * numbers["CUTSPACING"][1])
        width = array[0] + 2 * max(enclosure[0], enclosure[2])
        height = array[1] + 2 * max(enclosure[1], enclosure[3])
        metals = []
        for metal, (beyond_x, beyond_y) in ((layers.group(1), enclosure[:2]), (layers.group(3), enclosure[2:])):
            half = ((array[0] / 2 + beyond_x) / dbu, (array[1] / 2 + beyond_y) / dbu)
            metals.append((metal, (-half[0], -half[1], half[0], half[1])))
        vias[name.group(1)] = (layers.group(2), rows_ * columns, width / 2 / dbu, height / 2 / dbu, metals)
    else:
        shapes_ = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        cuts = collections.Counter(shape[0] for shape in shapes_ if kinds.get(shape[0]) == "CUT")
        if len(cuts) != 1:
            stop(f"via {name.group(1)} of {def_file} has no single cut layer")
        half = (max(abs(int(value)) for shape in shapes_ for value in shape[1::2]) / dbu,
                max(abs(int(value)) for shape in shapes_ for value in shape[2::2]) / dbu)
        metals = [(shape[0], tuple(int(value) / dbu for value in shape[1:])) for shape in shapes_ if kinds.get(shape[0]) == "ROUTING"]
        vias[name.group(1)] = next(iter(cuts.items())) + half + (metals,)


# Index the supply shapes of each net by layer and place
class Shapes:
    def __init__(self):
        self.wires = collections.defaultdict(list)
        self.cuts = collections.defaultdict(list)

    def add_wire(self, layer, box):
        box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
        for key in self.keys(box):
            self.wires[(layer,) + key].append(box)

    def add_via(self, name, x, y):
        if name not in vias:
            stop(f"via {name} at ({x:g}, {y:g}) is defined nowhere")
        layer, count, half_width, half_height, metals = vias[name]
        box = (x - half_width, y - half_height, x + half_width, y + half_height)
        reach = (box[0] - VIA_REACH, box[1] - VIA_REACH, box[2] + VIA_REACH, box[3] + VIA_REACH)
        for key in self.keys(reach):
            self.cuts[(layer,) + key].append((x, y, count, box))

        # Keep each landing as a wire too, because the solver puts nodes and segments on the metal of a via stack.
        for metal, (left, low, right, high) in metals:
            self.add_wire(metal, (x + left, y + low, x + right, y + high))

    @staticmethod
    def keys(box):
        for i in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for j in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                yield i, j

    @staticmethod
    def key(x, y):
        return math.floor(x / BIN), math.floor(y / BIN)


# FW mirrors about the x axis before it turns, so a west pad's bond edge lands on its left side.
def orient_point(orient, x, y, width, height):
    moves = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "E": (y, width - x), "W": (height - y, x), "FE": (height - y, width - x), "FW": (y, x)}
    if orient not in moves:
        stop(f"orientation {orient} cannot be read")
    return moves[orient]


# Read the connections of the supply nets
pin_nets = collections.defaultdict(dict)
section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", layout, re.M | re.S)
if not section:
    stop(f"{def_file} has no SPECIALNETS")
for entry in section.group(1).split(";"):
    name = re.match(r"\s*-\s+(\S+)", entry)
    if not name or name.group(1) not in nets:
        continue
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
        pin_nets[instance][pin] = name.group(1)
named_pins = {pin for instance in pin_nets for pin in pin_nets[instance]}

# Read the supply pin shapes of the macros and pads
masters = {}
for path in args.lef:
    text = read(path)
    for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        pins = []
        for pin, pin_body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S):
            # A bond pad's pin is a signal pin in its LEF, so the connections of the layout decide as well.
            if pin not in named_pins and not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M):
                continue
            layer = None
            for line in pin_body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    pins.append((pin, layer, tuple(float(value) for value in words[1:5])))
        masters[name] = ((float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins)

shapes = {net: Shapes() for net in nets}
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", layout, re.M | re.S)
placed_pins = 0
for entry in (components.group(1).split(";") if components else []):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not found or found.group(2) not in masters:
        continue
    instance, master, x, y, orient = found.groups()
    (width, height), pins = masters[master]
    for pin, layer, rect in pins:
        net = pin_nets.get(instance, {}).get(pin) or pin_nets.get("*", {}).get(pin)
        if net not in shapes:
            continue
        corners = [orient_point(orient, rect[0], rect[1], width, height), orient_point(orient, rect[2], rect[3], width, height)]
        shapes[net].add_wire(layer, (corners[0][0] + int(x) / dbu, corners[0][1] + int(y) / dbu,
                                     corners[1][0] + int(x) / dbu, corners[1][1] + int(y) / dbu))
        placed_pins += 1
say(f"{placed_pins} supply pin shapes of macros and pads")

# Read the block pins of the nets, which the solver takes as wires
block_pins = 0
pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", layout, re.M | re.S)
for entry in (pins.group(1).split(";") if pins else []):
    owner = re.search(r"\+\s*NET\s+(\S+)", entry)
    if not owner or owner.group(1) not in nets:
        continue
    pending = []
    for token in re.finditer(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                             r"|\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)|\+\s*(POLYGON|VIA)", entry):
        if token.group(9):
            stop(f"pin shapes of {owner.group(1)} by {token.group(9)} cannot be read")
        if token.group(1):
            pending.append((token.group(1), [int(value) for value in token.groups()[1:5]]))
            continue
        if token.group(8) != "N":
            stop(f"a pin of {owner.group(1)} is placed {token.group(8)}, which cannot be read")
        x, y = int(token.group(6)), int(token.group(7))
        for layer, (left, low, right, high) in pending:
            shapes[owner.group(1)].add_wire(layer, ((x + left) / dbu, (y + low) / dbu, (x + right) / dbu, (y + high) / dbu))
            block_pins += 1
        pending = []
    if pending:
        stop(f"a pin of {owner.group(1)} has shapes but no place")
say(f"{block_pins} block pin shapes")

# Read the special wiring: paths with widths, rectangles and vias
for entry in section.group(1).split(";"):
    name = re.match(r"\s*-\s+(\S+)", entry)
    if not name or name.group(1) not in nets:
        continue
    net = shapes[name.group(1)]
    for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD)\b|\bNEW\b", entry)[1:]:
        piece = re.sub(r"\+\s*SHAPE\s+\S+|\+\s*MASK\s+\d+", "", piece)
        rect = re.match(r"\s*(\S+)\s+\d+\s*\+\s*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", piece)
        if rect:
            net.add_wire(rect.group(1), tuple(int(value) / dbu for value in rect.groups()[1:]))
            continue
        path = re.match(r"\s*(\S+)\s+(\d+)\s+((?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*)+)(\S+)?"
                        r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(-?\d+)\s+(-?\d+))?\s*$", piece, re.S)
        if not path:
            stop(f"a wire of {name.group(1)} cannot be read: {' '.join(piece.split())[:120]}")
        layer, width, points, via = path.group(1), int(path.group(2)) / dbu, path.group(3), path.group(4)
        coordinates = []
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", points):
            previous = coordinates[-1] if coordinates else (None, None)
            coordinates.append((previous[0] if px == "*" else int(px) / dbu, previous[1] if py == "*" else int(py) / dbu))
        for start, end in zip(coordinates, coordinates[1:]):
            half = width / 2
            net.add_wire(layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                 max(start[0], end[0]) + half, max(start[1], end[1]) + half))
        if via:
            repeat = [int(value) for value in path.groups()[4:8]] if path.group(5) else [1, 1, 0, 0]
            for i in range(repeat[0]):
                for j in range(repeat[1]):
                    net.add_via(via, coordinates[-1][0] + i * repeat[2] / dbu, coordinates[-1][1] + j * repeat[3] / dbu)


def inside(point, box, margin=1e-3):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


# Judge each segment and via of each net
worst = {}
judged = collections.Counter()
for net_name in nets:
    path = os.path.join(args.run, "ir", f"{net_name}.current.csv")
    if not os.path.exists(path):
        stop(f"no current file {path}")
    net = shapes[net_name]
    via_current = collections.defaultdict(float)
    via_count = {}
    rows = unmatched = joined = segments = via_rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header != HEADER:
            stop(f"{path} has the columns {header}, not {HEADER}")
        say(f"{net_name}: reading {show(path)}")
        for number, row in enumerate(reader, 2):
            try:
                first = (row[0].strip(), float(row[1]), float(row[2]))
                second = (row[3].strip(), float(row[4]), float(row[5]))
                current = abs(float(row[6])) * 1e3
            except (IndexError, ValueError):
                stop(f"{path} line {number} cannot be read: {row}")
            rows += 1
            if first[0] == second[0]:
                layer = first[0]
                if layer not in limits:
                    stop(f"{path} line {number}: {layer} has no current limit")
                along_x = abs(second[1] - first[1]) >= abs(second[2] - first[2])
                across = [[box[3] - box[1] if along_x else box[2] - box[0]
                           for box in net.wires.get((layer,) + Shapes.key(*point[1:]), []) if inside(point[1:], box)]
                          for point in (first, second)]
                both = [box[3] - box[1] if along_x else box[2] - box[0]
                        for box in net.wires.get((layer,) + Shapes.key(*first[1:]), [])
                        if inside(first[1:], box) and inside(second[1:], box)]
                if not both and not (across[0] and across[1]):
                    unmatched += 1
                    if unmatched <= 5:
                        say(f"{net_name}: no {layer} shape holds the segment of line {number}: {','.join(row)}")
                    continue
                # A segment over the joint of two shapes takes the narrower one.
                if not both:
                    joined += 1
                width = max(both) if both else min(max(across[0]), max(across[1]))
                segments += 1
                judged[layer] += 1
                ratio = current / (limits[layer] * width)
                where = f"{current:.3f} mA in {width:g} um at ({first[1]:g}, {first[2]:g})"
            else:
                layer = cut_layer(first[0], second[0])
                if layer is None or layer not in limits:
                    stop(f"{path} line {number}: no cut layer with a limit between {first[0]} and {second[0]}")
                # The solver joins a via to the nearest node of each layer, which may lie just outside the via.
                found = {cut[:3] for point in (first, second) for cut in net.cuts.get((layer,) + Shapes.key(*point[1:]), [])
                         if inside(point[1:], cut[3], VIA_REACH)}
                if not found:
                    unmatched += 1
                    if unmatched <= 5:
                        say(f"{net_name}: no {layer} via at either node of line {number}: {','.join(row)}")
                    continue
                x, y, count = min(found, key=lambda cut: math.dist(cut[:2], first[1:]) + math.dist(cut[:2], second[1:]))
                via_current[(layer, x, y)] += current
                via_count[(layer, x, y)] = count
                via_rows += 1
                continue
            if ratio > worst.get(layer, (-1,))[0]:
                worst[layer] = (ratio, f"{net_name} {where}")
    for (layer, x, y), current in via_current.items():
        judged[layer] += 1
        ratio = current / (limits[layer] * via_count[(layer, x, y)])
        if ratio > worst.get(layer, (-1,))[0]:
            worst[layer] = (ratio, f"{net_name} {current:.3f} mA through {via_count[(layer, x, y)]} cuts at ({x:g}, {y:g})")
    say(f"{net_name}: {rows} rows, {segments} segments placed ({joined} across two shapes), "
        f"{via_rows} via rows placed on {len(via_current)} vias, {unmatched} on no shape")
    if rows == 0:
        problems.append(f"{net_name}: the current file holds no segment")
        say(f"FAIL {net_name}: the current file holds no segment")
    if unmatched:
        problems.append(f"{net_name}: {unmatched} segments lie on no shape of the layout")
        say(f"FAIL {net_name}: {unmatched} segments lie on no shape of the layout")

# Report the worst ratio per layer
for layer in limits:
    if layer not in worst:
        continue
    ratio, where = worst[layer]
    items = "vias" if kinds[layer] == "CUT" else "segments"
    say(f"{'ok  ' if ratio <= 1.0 else 'FAIL'} {layer}: worst {ratio:.3f} of the limit over {judged[layer]} {items}, {where}")
    if ratio > 1.0:
        problems.append(f"{layer} at {ratio:.3f} of its limit")

if problems:
    say(f"FAIL, {len(problems)} problems in {show(args.run)}")
    sys.exit(1)
peak = max(worst.values())[0] if worst else 0.0
say(f"PASS, every segment and via of {', '.join(nets)} within its limit (worst {peak:.3f}) in {show(args.run)}")
