#!/usr/bin/env python3
# Nets of strict antenna markers

import argparse
import collections
import csv
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FLOW_PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
LEVELS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_TAGS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
              "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}
ORIENTS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}

parser = argparse.ArgumentParser(description="Name the instance pin and net of each gate in a report of "
                                             "antenna_strict.py, from the chip's and the core's DEF")
parser.add_argument("report")
parser.add_argument("--chip-def", required=True)
parser.add_argument("--core-def", required=True)
parser.add_argument("--core-instance", default="u_core")
parser.add_argument("--core-cell", default="fsc_core")
parser.add_argument("--lef", action="append", default=[], help="more LEF files, for macro sizes")
parser.add_argument("--csv", help="table of the nets")
parser.add_argument("--list", type=int, default=40, help="nets to print")
args = parser.parse_args()


def say(text):
    print(f"antenna_nets: {text}", flush=True)


# Read the markers, one entry per gate
say(f"reading {args.report}")
try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    say(f"FAIL unreadable report: {error}")
    sys.exit(1)
gates = {}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    values = {}
    polygon = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = re.fullmatch(r"\[#(\S+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon: "):
            polygon = text
    if polygon is None:
        continue
    # Each rule's item holds the tags known when it was written, so join them
    key = (item.findtext("cell"), polygon)
    gate = gates.setdefault(key, {"rules": set(), "values": {}})
    gate["rules"].add(rule)
    gate["values"].update(values)
say(f"{len(gates)} gates in the report")

# Read macro sizes
lefs = [os.path.join(FLOW_PLATFORM, "lef", name) for name in os.listdir(os.path.join(FLOW_PLATFORM, "lef"))]
lefs += glob.glob(os.path.join(KIT, "libs.ref/sg13g2_sram/lef/*.lef")) + args.lef
sizes = {}
for path in lefs:
    macro = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if match and macro and macro not in sizes:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))


def read_def(path):
    """Components with their placement, and the net of each instance pin."""
    components = {}
    pins = {}
    ports = set()
    units = 1000.0
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"(COMPONENTS|NETS|PINS|SPECIALNETS)\s+\d+", line)
            if match:
                section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text, re.S)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                                  int(match.group(4)) / units, match.group(5))
            else:
                match = re.match(r"\s*-\s+(\S+)(.*?)(?:\+|;)", text, re.S)
                if not match:
                    continue
                net = match.group(1)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                    if instance == "PIN":
                        ports.add(net)
                    else:
                        pins[(instance, pin)] = net
    return components, pins, ports


# Place each component in a grid of 20 um bins
def index(components):
    bins = collections.defaultdict(list)
    for name, (macro, x, y, orient) in components.items():
        if macro not in sizes:
            continue
        width, height = sizes[macro]
        turn = db.DTrans(ORIENTS[orient], 0.0, 0.0)
        box = turn * db.DBox(0, 0, width, height)
        place = db.DTrans(x - box.left, y - box.bottom) * turn
        box = place * db.DBox(0, 0, width, height)
        for column in range(int(box.left // 20), int(box.right // 20) + 1):
            for row in range(int(box.bottom // 20), int(box.top // 20) + 1):
                bins[(column, row)].append((name, macro, box, place))
    return bins


def find(bins, point):
    found = [entry for entry in bins.get((int(point.x // 20), int(point.y // 20)), []) if entry[2].contains(point)]
    # Prefer a standard cell over a macro around it
    found.sort(key=lambda entry: entry[2].area())
    return found[0] if found else None


say(f"reading {args.chip_def} and {args.core_def}")
chip_components, chip_pins, chip_ports = read_def(args.chip_def)
core_components, core_pins, core_ports = read_def(args.core_def)
chip_bins = index(chip_components)
core_bins = index(core_components)
core_entry = [entry for entries in chip_bins.values() for entry in entries if entry[0] == args.core_instance]
if not core_entry:
    say(f"FAIL no {args.core_instance} in {args.chip_def}")
    sys.exit(1)
core_place = core_entry[0][3]
chip_nets_at_edge = {net for (instance, pin), net in chip_pins.items() if instance == args.core_instance}
say(f"{len(chip_nets_at_edge)} chip nets reach {args.core_instance}, {len(core_ports)} core nets reach a core port")

# Read the library cells in use
libraries = db.Layout()
used = {macro for macro, x, y, orient in list(chip_components.values()) + list(core_components.values())}
for path in [os.path.join(FLOW_PLATFORM, "gds/sg13g2_stdcell.gds"),
             os.path.join(FLOW_PLATFORM, "gds/sg13g2_io.gds")] + \
        sorted(glob.glob(os.path.join(FLOW_PLATFORM, "gds/RM_*.gds")) +
               glob.glob(os.path.join(KIT, "libs.ref/sg13g2_sram/gds/RM_*.gds"))):
    name = os.path.basename(path)[:-len(".gds")]
    if name.startswith("RM_") and (name not in used or libraries.cell(name) is not None):
        continue
    libraries.read(path)
cell_layers = {}
cell_pins = {}


def layers_of(macro):
    if macro not in cell_layers:
        cell = libraries.cell(macro)
        if cell is None:
            cell_layers[macro] = None
        else:
            def region(layer):
                return db.Region(cell.begin_shapes_rec(libraries.layer(*layer))).merged()
            conductors = [region(layer) for layer in ((5, 0), (8, 0), (10, 0), (30, 0), (50, 0))]
            cuts = [region(layer) for layer in ((6, 0), (19, 0), (29, 0), (49, 0))]
            labels = [db.Texts(cell.begin_shapes_rec(libraries.layer(layer, 25))) for layer in (5, 8, 10, 30, 50)]
            cell_layers[macro] = (conductors, cuts, labels)
    return cell_layers[macro]


# Flood the gate's poly through the cell's own wiring, up to Metal4, and
# collect the labels that it reaches
def labels_of(macro, place, gate):
    local = (place.inverted() * gate).to_itype(libraries.dbu)
    key = (macro, str(local))
    if key in cell_pins:
        return cell_pins[key]
    layers = layers_of(macro)
    names = set()
    if layers is not None:
        conductors, cuts, labels = layers
        reach = [conductors[0].interacting(db.Region(local))] + [db.Region() for layer in conductors[1:]]
        size = -1
        while size != sum(region.count() for region in reach):
            size = sum(region.count() for region in reach)
            for index, cut in enumerate(cuts):
                reach[index + 1] = conductors[index + 1].interacting(cut.interacting(reach[index]) +
                                                                     cut.interacting(reach[index + 1]))
                reach[index] = conductors[index].interacting(reach[index] + cut.interacting(reach[index + 1]))
        for region, texts in zip(reach, labels):
            names |= {label.string for label in texts.interacting(region).each()}
    cell_pins[key] = names
    return names


# Take the label that names a pin of the instance in the DEF
def net_of(instance, macro, place, gate, pins):
    names = labels_of(macro, place, gate)
    for name in sorted(names):
        pin = name.replace("<", "[").replace(">", "]")
        if (instance, pin) in pins:
            return pin, pins[(instance, pin)]
    supplies = sorted(name for name in names if name.upper() in ("VDD", "VSS", "IOVDD", "IOVSS"))
    if supplies and len(supplies) == len(names):
        return supplies[0], supplies[0].upper()
    return "/".join(sorted(names)) or "?", f"inside {instance}"


# Name each gate
nets = {}
unplaced = []
for (cell, polygon), gate in gates.items():
    shape = db.DPolygon([db.DPoint(*(float(number) for number in pair.split(",")))
                         for pair in polygon[len("polygon: ("):-1].split(";")])
    if cell != args.core_cell:
        entry = find(chip_bins, shape.bbox().center())
        if entry and entry[0] == args.core_instance:
            cell, shape = args.core_cell, core_place.inverted() * shape
    level = "core" if cell == args.core_cell else "chip"
    local = shape.bbox().center()
    bins, pins, ports = (core_bins, core_pins, core_ports) if level == "core" else (chip_bins, chip_pins, chip_ports)
    entry = find(bins, local)
    if entry is None:
        unplaced.append((level, local, gate))
        continue
    instance, macro, box, place = entry
    pin, net = net_of(instance, macro, place, shape, pins)
    edge = net in (ports if level == "core" else chip_nets_at_edge)
    name = f"{args.core_instance}/{net}" if level == "core" else net
    values = gate["values"]
    failing = [rule for rule in gate["rules"] if rule.startswith("Ant.")]
    first = min((LEVELS.index(rule.split("_")[1]) for rule in failing if "_" in rule), default=None)
    ratio = max((values.get(RATIO_TAGS[level_name], 0.0) for level_name in LEVELS[:7]), default=0.0)
    record = nets.setdefault(name, {"gates": [], "ratio": 0.0, "rules": set(), "first": None, "diode": 0,
                                    "edge": False})
    if f"{instance}/{pin} ({macro})" not in record["gates"]:
        record["gates"].append(f"{instance}/{pin} ({macro})")
    record["ratio"] = max(record["ratio"], ratio)
    record["rules"].update(failing)
    if first is not None and (record["first"] is None or first < record["first"]):
        record["first"] = first
    record["diode"] = max(record["diode"], int(values.get("has_diode", 0)))
    record["edge"] = record["edge"] or edge

# Print the nets, failing ones first
failing = {name: record for name, record in nets.items() if record["rules"]}
near = {name: record for name, record in nets.items() if not record["rules"]}
say(f"{len(failing)} failing nets, {len(near)} more nets at half a limit or more, {len(unplaced)} gates "
    f"outside every DEF component")
for title, group in (("failing", failing), ("near", near)):
    ranked = sorted(group.items(), key=lambda pair: -pair[1]["ratio"])
    for name, record in ranked[:args.list]:
        first = LEVELS[record["first"]] if record["first"] is not None else "-"
        say(f"  {title} {name}: ratio {record['ratio']:.1f}, first {first}, "
            f"{'real diode on the net' if record['diode'] else 'no real diode'}"
            f"{', at the core edge' if record['edge'] else ''}, "
            f"{len(record['gates'])} pin{'' if len(record['gates']) == 1 else 's'}: "
            f"{', '.join(record['gates'][:3])}{' ...' if len(record['gates']) > 3 else ''}")
edge_nets = sorted(name for name, record in nets.items() if record["edge"])
say(f"{len(edge_nets)} nets at the core edge in the report: {', '.join(edge_nets) if edge_nets else 'none'}")
for level, point, gate in unplaced[:args.list]:
    say(f"  outside every component: {level} at ({point.x:.3f}, {point.y:.3f}), rules "
        f"{', '.join(sorted(gate['rules']))}")

if args.csv:
    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "worst ratio", "first failing level", "real diode on the net", "core edge", "pins"])
        for name, record in sorted(nets.items(), key=lambda pair: -pair[1]["ratio"]):
            writer.writerow([name, f"{record['ratio']:.1f}",
                             LEVELS[record["first"]] if record["first"] is not None else "",
                             record["diode"], int(record["edge"]), " ".join(record["gates"])])
    say(f"wrote {args.csv}")
