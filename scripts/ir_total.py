#!/usr/bin/env python3
# Static IR drop of core and chip added per rail

import argparse
import csv
import datetime
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("--core-run", default=os.path.join(ROOT, "build/signoff/fsc_core"),
                    help="the core's sign-off run folder")
parser.add_argument("--chip-run", default=os.path.join(ROOT, "build/signoff/fsc_chip"),
                    help="the chip's sign-off run folder")
parser.add_argument("--net", action="append", help="rails to add up; default VDD and VSS")
parser.add_argument("--limit", type=float, default=3.0, help="drop of both levels together, in percent of the supply")
args = parser.parse_args()
nets = args.net or ["VDD", "VSS"]

problems = []


def say(text):
    print(f"ir_total: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    problems.append(text)


# Read one level's run
def read_run(level, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"{level}: no sign-off report {path}")
        return None
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{level}: {path} cannot be read ({error})")
        return None
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")
    say(f"{level}: run {os.path.relpath(folder, ROOT)} of {report.get('name')}, verdict {report.get('verdict')}, "
        f"written {stamp}{', early' if report.get('early') else ''}")
    if report.get("early"):
        fail(f"{level}: {path} is of an early run, which measures no drop")
    return report


# Take a rail's drop from the run's ir check, or else from its voltage file
def drop_of(level, folder, report, net):
    ir = report.get("checks", {}).get("ir")
    item = None
    if ir is not None:
        item = next((entry for entry in ir.get("items", []) if entry.get("name") == f"drop/{net}"), None)
    if item is not None:
        found = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if found:
            value = float(found.group(1))
            say(f"{level}: {net} {value:.3f}% from report.json item drop/{net} ({item.get('status')}: {item['text']})")
            return value
        fail(f"{level}: item drop/{net} of report.json gives no figure: {item.get('text')!r}")
        return None
    say(f"{level}: report.json has no item drop/{net}{'' if ir else ' (the ir check did not run)'}, "
        f"reading the voltage files")
    return drop_from_files(level, folder, net)


voltage_files = {}


def read_voltages(level, path):
    if path not in voltage_files:
        voltage_files[path] = parse_voltages(level, path)
    return voltage_files[path]


def parse_voltages(level, path):
    if not os.path.exists(path):
        fail(f"{level}: no voltage file {path}")
        return None
    voltages = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = [name.strip() for name in next(rows, [])]
        if "Voltage" not in header:
            fail(f"{level}: {path} has no Voltage column (header {header})")
            return None
        column = header.index("Voltage")
        for number, row in enumerate(rows, 2):
            try:
                voltages.append(float(row[column]))
            except (IndexError, ValueError):
                fail(f"{level}: {path} line {number} cannot be read: {row}")
                return None
    if not voltages:
        fail(f"{level}: {path} holds no voltage")
        return None
    return voltages


# The power net's highest node is at its source, so it gives the supply.
def drop_from_files(level, folder, net):
    power = read_voltages(level, os.path.join(folder, "ir", f"{nets[0]}.voltage.csv"))
    own = read_voltages(level, os.path.join(folder, "ir", f"{net}.voltage.csv"))
    if power is None or own is None:
        return None
    supply = max(power)
    if supply <= 0:
        fail(f"{level}: {nets[0]}.voltage.csv gives no supply")
        return None
    worst = supply - min(own) if net == nets[0] else max(own)
    value = 100 * worst / supply
    say(f"{level}: {net} {value:.3f}% from ir/{net}.voltage.csv ({1e3 * worst:.2f} mV of {supply:.3f} V)")
    return value


# See that both runs read the same RTL and core layout
def same_inputs(core, chip):
    shared = sorted(set(core.get("inputs", {})) & set(chip.get("inputs", {})))
    differ = [path for path in shared if core["inputs"][path] != chip["inputs"][path]]
    for path in differ:
        fail(f"the runs read different versions of {path}")
    say(f"the runs share {len(shared)} input files, {len(differ)} of them different")


core = read_run("core", args.core_run)
chip = read_run("chip", args.chip_run)
if core and chip:
    same_inputs(core, chip)

# Add the levels' drops per rail
say(f"adding the levels' drops on {', '.join(nets)} against {args.limit:g}%")
for net in nets:
    core_drop = drop_of("core", args.core_run, core, net) if core else None
    chip_drop = drop_of("chip", args.chip_run, chip, net) if chip else None
    if core_drop is None or chip_drop is None:
        fail(f"{net}: the drop of both levels is not known")
        continue
    total = core_drop + chip_drop
    line = f"{net}: core {core_drop:.3f}% + chip {chip_drop:.3f}% = {total:.3f}% (at most {args.limit:g}%)"
    if total <= args.limit:
        say(f"ok   {line}")
    else:
        fail(line)

if problems:
    say(f"FAIL, {len(problems)} problems")
    sys.exit(1)
say(f"PASS, the drop of both levels is within {args.limit:g}% on {', '.join(nets)}")
