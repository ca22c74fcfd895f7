#!/usr/bin/env python3
# Kit DRC deck in tiles

import argparse
import concurrent.futures
import csv
import hashlib
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Run a KLayout DRC deck of the kit over a whole layout in "
                                             "overlapping tiles and count each marker once, by rule")
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--out", required=True, help="folder for the tiles, their reports and the summary")
parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                   "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks",
                                                   "sg13g2_maximal.drc"))
parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                    help="deck variable, given to klayout as -rd")
parser.add_argument("--window", type=float, default=150.0, help="largest window edge, um")
parser.add_argument("--halo", type=float, default=30.0, help="layout read beyond each window, um")
parser.add_argument("--jobs", type=int, default=2, help="klayout processes at a time")
parser.add_argument("--threads", type=int, default=1, help="threads of each klayout process")
parser.add_argument("--timeout", type=float, default=3600.0, help="seconds allowed to one tile")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--tiles", help="run only these tiles, such as 0,5,12")
parser.add_argument("--skip-cell", metavar="CELL",
                    help="leave out the tiles whose window and halo lie wholly inside the one instance of this "
                         "cell in the top cell, for a block that runs of its own judge")
parser.add_argument("--kit", action="append", default=[], metavar="RULE_REGEX@CELL_REGEX",
                    help="markers of these rules that lie wholly inside the instances of these cells, at any "
                         "depth, are the kit's cells' own: listed apart and not counted")
parser.add_argument("--elsewhere", metavar="RULE_REGEX",
                    help="rules that need the whole layout and that another run judges: listed apart, not counted")
parser.add_argument("--resume", action="store_true", help="keep the tiles that an earlier run finished")
parser.add_argument("--layers", help="keep only these layers, such as 30/22,26/0, for rules that read no other")
parser.add_argument("--zero", action="append", default=[], metavar="REGEX",
                    help="rules that must have no marker")
args = parser.parse_args()

start = time.time()
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)
if not os.path.isfile(args.deck):
    sys.exit(f"drc_tiles: FAIL no deck {args.deck}")

# Read the layout
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"drc_tiles: FAIL no cell {args.top} in {args.gds}")

# Outlines of the kit's cells named by --kit, in the top cell's coordinates
kit_rules = []
for entry in args.kit:
    if "@" not in entry:
        sys.exit(f"drc_tiles: FAIL --kit {entry} is not RULE_REGEX@CELL_REGEX")
    rule_pattern, cell_pattern = entry.split("@", 1)
    boxes = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if re.fullmatch(cell_pattern, cell.name):
            boxes.append((iterator.dtrans() * iterator.inst_dtrans()) * cell.dbbox())
        iterator.next()
    if not boxes:
        sys.exit(f"drc_tiles: FAIL --kit {entry}: no instance of a cell that matches {cell_pattern}")
    outlines = db.Region([box.to_itype(layout.dbu) for box in boxes])
    outlines.merge()
    kit_rules.append((re.compile(rule_pattern), outlines))
    print(f"drc_tiles: markers of {rule_pattern} inside the {len(boxes)} instances of {cell_pattern} are the kit's "
          f"cells' own and are listed apart", flush=True)


def kit_own(rule, parts):
    """Whether every part of a marker of the rule (each edge of an edge pair, or the marker's box)
    lies wholly inside the outlines of the cells named for it"""
    for pattern, outlines in kit_rules:
        if pattern.fullmatch(rule) and all((db.Region(part.to_itype(layout.dbu)) - outlines).is_empty()
                                           for part in parts):
            return True
    return False


# Drop the layers that the rules of interest do not read
if args.layers:
    wanted = set(tuple(int(value) for value in entry.split("/")) for entry in args.layers.split(","))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in wanted:
            layout.delete_layer(index)
    print(f"drc_tiles: only layers {args.layers} kept, so only rules that read no other layer count", flush=True)

extent = top.dbbox()
columns = max(1, math.ceil(extent.width() / args.window))
rows = max(1, math.ceil(extent.height() / args.window))
width = extent.width() / columns
height = extent.height() / rows
print(f"drc_tiles: {args.top} is {extent.width():.2f} x {extent.height():.2f} um, {columns} x {rows} tiles "
      f"of {width:.2f} x {height:.2f} um with {args.halo} um of halo", flush=True)

# Cut each tile with its halo
tiles = []
for row in range(rows):
    for column in range(columns):
        number = row * columns + column
        window = db.DBox(extent.left + column * width, extent.bottom + row * height,
                         extent.left + (column + 1) * width, extent.bottom + (row + 1) * height)
        tiles.append({"number": number, "column": column, "row": row, "window": window,
                      "clip": window.enlarged(args.halo, args.halo), "name": f"tile_{number:03d}"})
chosen = tiles
skipped = []
if args.skip_cell:
    instances = [instance for instance in top.each_inst() if instance.cell.name == args.skip_cell]
    if len(instances) != 1:
        sys.exit(f"drc_tiles: FAIL {len(instances)} instances of {args.skip_cell} in {args.top}, not one")
    inner = instances[0].dbbox()
    skipped = [tile for tile in tiles if inner.contains(tile["clip"].p1) and inner.contains(tile["clip"].p2)]
    tiles = [tile for tile in tiles if tile not in skipped]
    chosen = tiles
    print(f"drc_tiles: {len(skipped)} tiles lie wholly inside {args.skip_cell} at {inner} and are left out, "
          f"as asked; {len(tiles)} tiles remain", flush=True)
if args.tiles:
    wanted = set(int(value) for value in args.tiles.split(","))
    chosen = [tile for tile in tiles if tile["number"] in wanted]
    if len(chosen) != len(wanted):
        sys.exit(f"drc_tiles: FAIL tiles {args.tiles} are not all among the {len(tiles)} tiles")

# The run's settings, the layout's SHA-256 among them, go with each finished
# tile, so that a resumed run keeps only tiles cut from the same layout and
# checked the same way
with open(args.gds, "rb") as stream:
    gds_digest = hashlib.sha256(stream.read()).hexdigest()
settings = f"{os.path.abspath(args.gds)} {gds_digest} {args.top} {args.deck} {' '.join(args.define)} {args.window} {args.halo} " \
           f"flat" + (f" {args.layers}" if args.layers else "") + (f" skip {args.skip_cell}" if args.skip_cell else "")
kept = 0
for tile in chosen:
    for kind, suffix in (("gds", ".gds"), ("report", ".lyrdb"), ("log", ".log"), ("stdout", ".out"),
                         ("status_file", ".status")):
        tile[kind] = os.path.join(args.out, tile["name"] + suffix)
    if args.resume and os.path.isfile(tile["status_file"]) and os.path.isfile(tile["report"]):
        with open(tile["status_file"]) as stream:
            if stream.read() == f"done {settings}\n":
                tile["kept"] = True
                kept += 1
                continue
    for kind in ("report", "log", "stdout", "status_file"):
        if os.path.exists(tile[kind]):
            os.remove(tile[kind])
    clipped = layout.cell(layout.clip(top.cell_index(), tile["clip"]))
    clipped.name = tile["name"]
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    options.write_context_info = False
    layout.write(tile["gds"], options)
    layout.prune_cell(clipped.cell_index(), -1)
print(f"drc_tiles: cut {len(chosen) - kept} tiles in {time.time() - start:.0f} s, kept {kept} finished ones",
      flush=True)


# Run flat, so that every marker lies in the tile's top cell where it is
# drawn. Deep mode reports a marker in a subcell in that cell's coordinates.
def run_tile(tile):
    if tile.get("kept"):
        tile["status"] = "done"
        tile["seconds"] = 0.0
        return tile
    command = [args.klayout, "-b", "-r", args.deck, "-rd", f"input={tile['gds']}", "-rd", f"topcell={tile['name']}",
               "-rd", f"report={tile['report']}", "-rd", f"log={tile['log']}", "-rd", f"threads={args.threads}",
               "-rd", "run_mode=flat"]
    for entry in args.define:
        command += ["-rd", entry]
    began = time.time()
    with open(tile["stdout"], "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = "done" if result.returncode == 0 else f"klayout exited with {result.returncode}"
        except subprocess.TimeoutExpired:
            status = f"not finished after {args.timeout:.0f} s"
    with open(tile["status_file"], "w") as stream:
        stream.write(f"{status} {settings}\n")
    tile["status"] = status
    tile["seconds"] = time.time() - began
    return tile


def read_tile(tile):
    """Markers of a finished tile whose centre lies in its window, by rule."""
    if not os.path.isfile(tile["report"]):
        raise ValueError("no report")
    report = rdb.ReportDatabase("")
    report.load(tile["report"])
    names = {category.rdb_id(): category.name() for category in report.each_category()}
    if not names:
        raise ValueError("report without rules")

    # The deck prints each rule's count, which the report must hold too.
    # Some rules have two checks under one name, so their counts add up.
    printed = {}
    with open(tile["stdout"]) as stream:
        for line in stream:
            match = re.match(r"Rule (\S+): (\d+) error", line)
            if match:
                printed[match.group(1)] = printed.get(match.group(1), 0) + int(match.group(2))
    found = dict.fromkeys(names.values(), 0)
    inside = dict.fromkeys(names.values(), 0)
    edge = dict.fromkeys(names.values(), 0)
    apart = dict.fromkeys(names.values(), 0)
    clip = tile["clip"]
    for item in report.each_item():
        rule = names[item.category_id()]
        found[rule] += 1
        bounds = db.DBox()
        parts = []
        for value in item.each_value():
            if value.is_polygon():
                bounds += value.polygon().bbox()
            elif value.is_edge_pair():
                bounds += value.edge_pair().bbox()
                parts += [value.edge_pair().first.bbox(), value.edge_pair().second.bbox()]
            elif value.is_edge():
                bounds += value.edge().bbox()
            elif value.is_box():
                bounds += value.box()
            elif value.is_path():
                bounds += value.path().bbox()
        if bounds.empty():
            raise ValueError(f"a marker of {rule} without geometry")

        # Count a marker in the one window that holds its centre
        centre = bounds.center()
        column = min(columns - 1, max(0, int((centre.x - extent.left) // width)))
        row = min(rows - 1, max(0, int((centre.y - extent.bottom) // height)))
        if (column, row) != (tile["column"], tile["row"]):
            continue
        if (args.elsewhere and re.fullmatch(args.elsewhere, rule)) or kit_own(rule, parts or [bounds]):
            apart[rule] += 1
            continue
        inside[rule] += 1
        if bounds.left <= clip.left + 0.01 or bounds.right >= clip.right - 0.01 or \
                bounds.bottom <= clip.bottom + 0.01 or bounds.top >= clip.top - 0.01:
            edge[rule] += 1
    for rule, count in printed.items():
        if found.get(rule) != count:
            raise ValueError(f"{rule} printed {count} markers and reported {found.get(rule)}")
    return names, inside, edge, apart


# Run the deck on each tile
print(f"drc_tiles: {os.path.basename(args.deck)} on {len(chosen)} tiles, {args.jobs} at a time with "
      f"{args.threads} thread(s) each", flush=True)
failed = []
rules = None
totals = {}
aside = {}
edges = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for tile in pool.map(run_tile, chosen):
        if tile["status"] != "done":
            failed.append(f"{tile['name']} {tile['status']}")
            print(f"drc_tiles: FAIL {tile['name']} {tile['status']}", flush=True)
            continue
        try:
            names, inside, edge, apart = read_tile(tile)
        except (ValueError, RuntimeError, OSError) as error:
            failed.append(f"{tile['name']} {error}")
            print(f"drc_tiles: FAIL {tile['name']} {error}", flush=True)
            continue
        if rules is None:
            rules = sorted(set(names.values()))
        elif sorted(set(names.values())) != rules:
            failed.append(f"{tile['name']} reports other rules than the first tile")
            print(f"drc_tiles: FAIL {tile['name']} reports other rules than the first tile", flush=True)
            continue
        for rule in rules:
            totals[rule] = totals.get(rule, 0) + inside[rule]
            edges[rule] = edges.get(rule, 0) + edge[rule]
            aside[rule] = aside.get(rule, 0) + apart[rule]
        finished = "kept" if tile.get("kept") else f"in {tile['seconds']:.0f} s"
        print(f"drc_tiles: {tile['name']} (column {tile['column']}, row {tile['row']}) {finished}, "
              f"{sum(inside.values())} markers in its window", flush=True)

# Write the counts by rule
elapsed = time.time() - start
summary = os.path.join(args.out, "summary.csv")
with open(summary, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["rule", "markers", "reaching the halo edge", "listed apart"])
    for rule in rules or []:
        writer.writerow([rule, totals[rule], edges[rule], aside[rule]])
for rule in rules or []:
    if totals[rule]:
        print(f"drc_tiles: {rule:12s} {totals[rule]:7d}" + (f"  ({edges[rule]} reach the halo edge)" if edges[rule] else ""))
for rule in rules or []:
    if aside[rule]:
        print(f"drc_tiles: {rule:12s} {aside[rule]:7d} listed apart, "
              + ("judged by another run" if args.elsewhere and re.fullmatch(args.elsewhere, rule) else "inside the kit's cells"))
print(f"drc_tiles: {sum(totals.values())} markers in {len(rules or [])} rules, {len(chosen) - len(failed)} of "
      f"{len(chosen)} tiles finished, {elapsed:.0f} s, counts in {summary}")

# Judge
misses = list(failed)
if len(chosen) != len(tiles):
    misses.append(f"only {len(chosen)} of {len(tiles)} tiles ran")
for pattern in args.zero:
    matched = [rule for rule in rules or [] if re.fullmatch(pattern, rule)]
    if not matched:
        misses.append(f"no rule matches {pattern}")
    misses += [f"{rule} has {totals[rule]} markers" for rule in matched if totals[rule]]
for miss in misses:
    print(f"drc_tiles: FAIL {miss}")
if misses or rules is None:
    sys.exit(1)
print("drc_tiles: PASS")
