#!/usr/bin/env python3
# Strict antenna check

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

KIT_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# Layers of the kit's deck, with the tags of their cumulative ratio and of
# their own level, whose diode flag the stricter deck adds
METALS = [("Metal1", "m1_ratio", "m1_ratio"), ("Metal2", "sum_m1_m2", "m2_ratio"),
          ("Metal3", "sum_m1_m3", "m3_ratio"), ("Metal4", "sum_m1_m4", "m4_ratio"),
          ("Metal5", "sum_m1_m5", "m5_ratio"), ("TopMetal1", "sum_m1_tm1", "tm1_ratio"),
          ("TopMetal2", "sum_m1_tm2", "tm2_ratio")]
VIAS = [("Via1", "sum_v1", "v1_ratio"), ("Via2", "sum_v1_v2", "v2_ratio"), ("Via3", "sum_v1_v3", "v3_ratio"),
        ("Via4", "sum_v1_v4", "v4_ratio"), ("TopVia1", "sum_v1_tv1", "tv1_ratio"),
        ("TopVia2", "sum_v1_tv2", "tv2_ratio")]
RATIO_TAGS = {}
for name, tag, level in METALS:
    RATIO_TAGS[f"Ant.b_{name}"] = tag
    RATIO_TAGS[f"Ant.e_{name}"] = tag
for name, tag, level in VIAS:
    RATIO_TAGS[f"Ant.d_{name}"] = tag
    RATIO_TAGS[f"Ant.f_{name}"] = tag
RULES = ["Ant.a", "Ant.c"] + list(RATIO_TAGS) + ["Ant.g", "Ant.h", "Ant.i"]

# Gates without a real diode at half the no-diode limit or more, reported
# apart from the rules so that a clean run still shows how close it came
WATCH = {"Near.b": "Ant.b", "Near.d": "Ant.d"}

# Edits to the kit's deck, as (kit text, new text, times found)
# The kit counts any source or drain area on the finished net as a diode.
# Here only diffusion under the diode marker (dantenna, dpantenna) counts,
# and only where the net already reaches it at the metal or via level that
# is being checked.
EDITS = [
    ("script_dir = File.expand_path(File.dirname(__FILE__))",
     f"script_dir = '{KIT_DECKS}'", 1),
    ("    { var => eval(layer.to_s) },\n"
     "    \"put('#{ratio_name}', area(#{var}) / area)\"",
     "    { var => eval(layer.to_s), 'dn' => dantenna, 'dp' => dpantenna },\n"
     "    \"put('#{ratio_name}', area(#{var}) / area); "
     "put('diode_#{ratio_name}', area(dn) + area(dp) > 0.16 ? 1 : 0)\"", 1),
    ("evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', area(d) > 0.16 ? 1 : 0)\")",
     "evaluate_nets(gate, { 'dn' => dantenna, 'dp' => dpantenna }, "
     "\"put('has_diode', area(dn) + area(dp) > 0.16 ? 1 : 0)\")", 1),
    ("  met_name  = step[:met_name]\n  ratio = step[:ratio]\n",
     "  met_name  = step[:met_name]\n  ratio = step[:ratio]\n  level = step[:add] || ratio\n", 1),
    ("  via_name  = step[:via_name]\n  ratio = step[:ratio]\n",
     "  via_name  = step[:via_name]\n  ratio = step[:ratio]\n  level = step[:add] || ratio\n", 1),
    ("value('has_diode')", "value('diode_#{level}')", 4),
    ("end\nar_all_layers.forget\n",
     "end\n\n"
     "# Gates without a real diode at half the limit or more\n"
     "near_b = steps.map { |s| \"(value('diode_#{s[:add] || s[:ratio]}') == 0 && "
     "value('#{s[:ratio]}') >= #{0.5 * ant_b_ratio})\" }.join(' || ')\n"
     "ar_all_layers.selected_if(near_b).output('Near.b', \"Gates without a real diode at half of Ant.b or more\")\n"
     "near_d = via_steps.map { |s| \"(value('diode_#{s[:add]}') == 0 && "
     "value('#{s[:ratio]}') >= #{0.5 * ant_d_ratio})\" }.join(' || ')\n"
     "ar_all_layers.selected_if(near_d).output('Near.d', \"Gates without a real diode at half of Ant.d or more\")\n"
     "ar_all_layers.forget\n", 1),
]

parser = argparse.ArgumentParser(description="Run the kit's antenna deck with only real antenna diodes counted "
                                             "as protection, and pass only a layout without markers")
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--out", required=True, help="folder for the deck, its report and log")
parser.add_argument("--deck", default=os.path.join(KIT_DECKS, "antenna.drc"), help="the kit's antenna deck")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--timeout", type=float, default=14400.0, help="seconds allowed to klayout")
parser.add_argument("--list", type=int, default=30, help="markers and near gates to print")
args = parser.parse_args()


def say(text):
    print(f"antenna_strict: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


start = time.time()
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)
if not os.path.isfile(args.gds):
    fail(f"no layout {args.gds}")
klayout = shutil.which(args.klayout)
if klayout is None:
    fail(f"no {args.klayout} on PATH")

# Write the stricter deck
try:
    with open(args.deck) as stream:
        text = stream.read()
except OSError as error:
    fail(f"cannot read the kit's deck: {error}")
for old, new, times in EDITS:
    found = text.count(old)
    if found != times:
        fail(f"the kit's deck has {found} copies of {old.splitlines()[0].strip()!r}, {times} expected")
    text = text.replace(old, new)
deck = os.path.join(args.out, "antenna_strict.drc")
with open(deck, "w") as stream:
    stream.write(text)
say(f"wrote {deck} from {args.deck}, {len(EDITS)} edits")

# Run klayout
report = os.path.join(args.out, f"{args.top}.lyrdb")
log = os.path.join(args.out, f"{args.top}.log")
output = os.path.join(args.out, f"{args.top}.out")
for path in (report, log, output):
    if os.path.exists(path):
        os.remove(path)
command = [klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
say(f"{os.path.basename(klayout)} on {args.gds} ({args.top}), {args.threads} thread(s), "
    f"at most {args.timeout:.0f} s, output in {output}")
began = time.time()
with open(output, "w") as stream:
    process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        code = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"klayout not finished after {args.timeout:.0f} s")
seconds = time.time() - began
say(f"klayout exited with {code} after {seconds:.0f} s")
if code != 0:
    with open(output) as stream:
        for line in stream.read().splitlines()[-5:]:
            say(f"  {line}")
    fail(f"klayout exited with {code}")

# Read the report
if not os.path.isfile(report):
    fail(f"no report {report}")
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"unreadable report {report}: {error}")
if root.tag != "report-database" or root.findtext("top-cell") != args.top:
    fail(f"report {report} is not one of {args.top}")
limits = {}
for category in root.iter("category"):
    match = re.search(r"=\s*([0-9.]+)\.?$", category.findtext("description") or "")
    limits[category.findtext("name")] = float(match.group(1).rstrip(".")) if match else None
missing = [rule for rule in RULES + list(WATCH) if rule not in limits]
if missing:
    fail(f"report {report} lacks the rules {', '.join(missing)}")


def ratio_of(item, tag):
    for value in item.iter("value"):
        match = re.fullmatch(rf"\[#{tag}\] float: (\S+)", (value.text or "").strip())
        if match:
            return float(match.group(1))
    return None


def place_of(item):
    for value in item.iter("value"):
        match = re.fullmatch(r"polygon: \((.*)\)", (value.text or "").strip())
        if match:
            points = [tuple(float(number) for number in pair.split(",")) for pair in match.group(1).split(";")]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            return f"({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"
    return "(no polygon)"


# Sort the markers by rule
counts = dict.fromkeys(RULES + list(WATCH), 0)
markers = []
near = []
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in counts:
        fail(f"report {report} has a marker of the unknown rule {rule!r}")
    counts[rule] += 1
    kind = WATCH.get(rule, rule)
    tag = RATIO_TAGS.get(rule)
    if rule in WATCH:
        layers = METALS if kind == "Ant.b" else VIAS
        values = [ratio_of(item, tag) for name, tag, level in layers if ratio_of(item, f"diode_{level}") == 0]
        values = [value for value in values if value is not None]
        ratio = max(values) if values else None
        limit = limits.get(f"{kind}_{layers[0][0]}")
    else:
        ratio = ratio_of(item, tag) if tag else None
        limit = limits.get(rule)
    entry = (rule, item.findtext("cell"), place_of(item), ratio, limit)
    (near if rule in WATCH else markers).append(entry)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def share(entry):
    return entry[3] / entry[4] if entry[3] is not None and entry[4] else 0.0


# Print counts and worst ratios
say(f"report {report}")
for rule in RULES + list(WATCH):
    entries = [entry for entry in markers + near if entry[0] == rule]
    if not entries:
        continue
    worst = max(entries, key=share)
    text = f"worst ratio {worst[3]:.1f} against {worst[4]:g}" if worst[3] is not None else "no ratio in the report"
    say(f"{rule:16s} {len(entries):6d}  {text}")
for title, entries in (("marker", markers), ("near gate", near)):
    for entry in sorted(entries, key=share, reverse=True)[:args.list]:
        ratio = f"ratio {entry[3]:.1f} of {entry[4]:g}" if entry[3] is not None else "no ratio"
        say(f"  {title} {entry[0]} in {entry[1]} at {entry[2]}, {ratio}")
worst = max(markers + near, key=share, default=None)
if worst is None or worst[3] is None:
    say("worst ratio: no gate without a real diode reaches half of a limit")
else:
    say(f"worst ratio: {worst[3]:.1f} against {worst[4]:g} ({share(worst):.2f} of the limit, {worst[0]})")
say(f"{plural(len(markers), 'marker')}, {plural(len(near), 'gate')} at half a limit or more, "
    f"{time.time() - start:.0f} s in all")

# Judge
if markers:
    listed = ", ".join(f"{rule} {counts[rule]}" for rule in RULES if counts[rule])
    fail(f"{plural(len(markers), 'marker')}: {listed}")
say("PASS")
