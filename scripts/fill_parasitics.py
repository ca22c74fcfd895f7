#!/usr/bin/env python3
# Setup and hold slack of a core with its density fill

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def say(text):
    print(f"fill_parasitics: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def need(*paths):
    for path in paths:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")


def fresh(output, *inputs):
    """True if output exists and is newer than every input."""
    if not os.path.isfile(output):
        return False
    return all(os.path.getmtime(output) >= os.path.getmtime(path) for path in inputs)


def run(command, log, environment=None):
    say(f"running {' '.join(command[:3])} ... into {log}")
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(environment or {})))
    with open(log) as stream:
        text = stream.read()
    for line in text.splitlines():
        if line.startswith(("fill_", "Error", "[ERROR")):
            print(f"  {line}", flush=True)
    if result.returncode != 0 or "FAIL" in text or "[ERROR" in text:
        fail(f"{command[0]} ended with {result.returncode}, see {log}")
    say(f"finished in {time.time() - start:.0f} s")
    return text


# SPEF reading
def read_spef(path):
    """Units and total capacitance per net name (pF) of a SPEF file."""
    need(path)
    names = {}
    totals = {}
    units = {}
    section = None
    inside = False
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*END"):
                inside = False
                continue
            if line.startswith("*D_NET"):
                if inside:
                    fail(f"{path} line {number}: *D_NET inside another net")
                inside = True
                words = line.split()
                if len(words) != 3:
                    fail(f"{path} line {number}: unreadable *D_NET line")
                net = names.get(words[1], words[1])
                try:
                    totals[net] = float(words[2])
                except ValueError:
                    fail(f"{path} line {number}: unreadable capacitance {words[2]}")
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                if words:
                    section = None
            match = re.match(r"^\*(C_UNIT|R_UNIT|T_UNIT)\s+(\S+)\s+(\S+)", line)
            if match:
                units[match.group(1)] = (float(match.group(2)), match.group(3))
    if inside:
        fail(f"{path} ends inside a net")
    if "C_UNIT" not in units or units["C_UNIT"][1] not in ("PF", "FF"):
        fail(f"{path} has no readable *C_UNIT line")
    if not totals:
        fail(f"{path} holds no *D_NET")
    scale = units["C_UNIT"][0] * (1.0 if units["C_UNIT"][1] == "PF" else 1e-3)
    return units, {net: value * scale for net, value in totals.items()}


def compare_spef(reference, filled, report):
    """Match every net of two SPEF files and write each net's added capacitance."""
    _, before = read_spef(reference)
    _, after = read_spef(filled)
    missing = sorted(set(before) - set(after))
    extra = sorted(set(after) - set(before))
    if missing or extra:
        for net in (missing + extra)[:10]:
            say(f"net {net} is in only one of {reference} and {filled}")
        fail(f"cannot match {len(missing)} nets of {reference} and {len(extra)} of {filled}")
    added = {net: after[net] - before[net] for net in before}
    total_before = sum(before.values())
    total_after = sum(after.values())
    lower = [net for net, value in added.items() if value < -1e-6 * max(before[net], 1e-9)]
    with open(report, "w") as stream:
        stream.write("net,before_ff,after_ff,added_ff\n")
        for net in sorted(added, key=lambda name: -added[name]):
            stream.write(f"{net},{before[net] * 1e3:.4f},{after[net] * 1e3:.4f},{added[net] * 1e3:.4f}\n")
    say(f"{len(before)} nets matched, net capacitance {total_before * 1e3:.0f} fF in {reference} and "
        f"{total_after * 1e3:.0f} fF in {filled} ({100 * (total_after / total_before - 1):+.2f}%), "
        f"{len(lower)} nets lower")
    return before, added


def with_units(source, reference, output):
    """Copy a SPEF with the units of another, which carry the corner's scale."""
    units, _ = read_spef(reference)
    done = set()
    with open(source) as reader, open(output, "w") as writer:
        for line in reader:
            match = re.match(r"^\*(C_UNIT|R_UNIT)\s", line)
            if match:
                value, unit = units[match.group(1)]
                line = f"*{match.group(1)} {value:g} {unit}\n"
                done.add(match.group(1))
            writer.write(line)
    if done != {"C_UNIT", "R_UNIT"}:
        fail(f"{source} lacks a *C_UNIT or *R_UNIT line")


# Timing results
LATENCIES = ["launch_ns", "capture_ns", "arrival_ns", "required_ns"]


def read_timing(path):
    """Slacks of a timing table. Tables with latency columns also give the
    launch and capture clock latency, data arrival and required time."""
    need(path)
    result = {"paths": {}, "ends": [], "times": {}}
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0][:5] != ["kind", "label", "slack_ns", "start", "end"] \
            or rows[0][5:] not in ([], LATENCIES):
        fail(f"{path} has no header")
    width = len(rows[0])
    for row in rows[1:]:
        if len(row) != width:
            fail(f"{path}: unreadable line {row}")
        kind, label, slack, start, end = row[:5]
        try:
            value = float(slack)
            times = tuple(float(field) for field in row[5:]) if kind in ("end", "path") else ()
        except ValueError:
            fail(f"{path}: unreadable number in {row}")
        if kind == "worst":
            result["worst"] = value
            result["check"] = label
        elif kind == "unannotated":
            result["unannotated"] = int(value)
        elif kind == "violators":
            result[label] = int(value)
        elif kind == "end":
            if end in result["times"]:
                fail(f"{path}: endpoint {end} twice")
            result["ends"].append((value, start, end))
            result["times"][end] = (value, start, label) + times
        elif kind == "path":
            result["paths"][label] = (value, start, end) + times
        else:
            fail(f"{path}: unknown line {row}")
    if "worst" not in result or "unannotated" not in result:
        fail(f"{path} lacks the worst slack or the annotation count")
    return result


def read_paths(path):
    """Rows of label | start | end | sign-off slack."""
    need(path)
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 4:
                fail(f"{path} line {number} is not 'label | start | end | slack': {line}")
            try:
                rows.append((fields[0], fields[1], fields[2], float(fields[3])))
            except ValueError:
                fail(f"{path} line {number}: unreadable slack {fields[3]}")
    if not rows:
        fail(f"no paths in {path}")
    return rows


def signoff_ends(path, count):
    """The worst hold endpoints of a sign-off timing run, as rows of label,
    start, end and slack."""
    need(path)
    ends = []
    worst = None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
                worst = float(fields[2])
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            if len(fields) != 7:
                fail(f"{path} line {number}: unreadable hold endpoint")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path} line {number}: unreadable slack {fields[4]}")
            ends.append((slack, fields[6], fields[5]))
    if worst is None or not ends:
        fail(f"{path} holds no hold endpoints")
    ends.sort()
    if abs(ends[0][0] - worst) > 1e-6:
        fail(f"{path}: worst hold endpoint {ends[0][0]:.6f} ns, worst hold slack {worst:.6f} ns")
    count = len(ends) if count is None else min(count, len(ends))
    say(f"{path}: {len(ends)} hold endpoints, taking the {count} worst")
    return [(f"hold{index:02d}", start, end, slack)
            for index, (slack, start, end) in enumerate(ends[:count], 1)]


def check_baseline(timing, report, paths, mode, corner, tolerance, check="setup"):
    """Hold the timing on the sign-off parasitics to the sign-off run's slacks."""
    need(report)
    with open(report) as stream:
        figures = json.load(stream).get("figures", {})
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures:
        fail(f"{report} has no {key}")
    result = read_timing(timing)
    if result["check"] != check:
        fail(f"{timing} holds {result['check']} slack, not {check}")
    differences = [("worst", result["worst"], figures[key])]
    for label, start, end, slack in paths:
        if label not in result["paths"]:
            fail(f"{timing} has no path {label}")
        differences.append((label, result["paths"][label][0], slack))
    worst = 0.0
    for label, own, signoff in differences:
        worst = max(worst, abs(own - signoff))
        say(f"baseline {label}: {own:.4f} ns against the sign-off run's {signoff:.4f} ns "
            f"({1000 * (own - signoff):+.1f} ps)")
    if worst > tolerance:
        fail(f"the baseline differs from the sign-off run by {1000 * worst:.1f} ps, over {1000 * tolerance:.1f} ps")
    say(f"baseline within {1000 * worst:.1f} ps of the sign-off run (tolerance {1000 * tolerance:.1f} ps)")
    return result


def usable_libs(libs, folder):
    """Libraries as given, but those that quote a load limit in farads, which
    the timer reads as picofarads. Those get a copy with the limit in pF."""
    usable = []
    for lib in libs:
        with open(lib) as stream:
            text = stream.read()
        quoted = re.compile(r'(max_capacitance\s*:\s*)"([0-9.eE+-]+)"')
        if not quoted.search(text):
            usable.append(lib)
            continue
        if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
            fail(f"{lib} quotes a load limit, and its load unit is not 1 pF")
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, os.path.basename(lib))
        with open(copy, "w") as stream:
            stream.write(quoted.sub(lambda match: f"{match.group(1)}{float(match.group(2)) * 1e12:g}", text))
        say(f"{lib}: load limit in farads, timed from a copy in pF ({copy})")
        usable.append(copy)
    return usable


def check_def(path):
    """The routed DEF must hold no fill, so that its parasitics hold none."""
    need(path)
    sections = []
    with open(path, errors="replace") as stream:
        for line in stream:
            match = re.match(r"^(FILLS|SPECIALNETS|NETS|COMPONENTS|PINS|BLOCKAGES|VIAS)\s+(\d+)\s*;", line)
            if match:
                sections.append((match.group(1), int(match.group(2))))
    names = dict(sections)
    if "NETS" not in names:
        fail(f"{path} has no NETS section")
    say(f"{path}: " + ", ".join(f"{name} {count}" for name, count in sections)
        + ("" if "FILLS" in names else ", no FILLS section"))
    return names


# The sign-off timing run's role of each corner, which the constraints read
ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}


def same_lines(reference, copy):
    """A SPEF made here must equal the sign-off SPEF line for line, but for its date."""
    with open(reference, errors="replace") as first, open(copy, errors="replace") as second:
        for number, (one, other) in enumerate(zip(first, second), 1):
            if one != other and not (one.startswith("*DATE") and other.startswith("*DATE")):
                fail(f"{copy} line {number} differs from {reference}")
        if first.readline() or second.readline():
            fail(f"{copy} and {reference} differ in length")
    say(f"{copy} equals {reference} line for line apart from the date, {number} lines")


def every_end(timing, ends, tolerance):
    """Every hold endpoint of the sign-off run, found again on its parasitics."""
    missing = [end for _, _, end, _ in ends if end not in timing["times"]]
    if missing or len(ends) != len(timing["times"]):
        fail(f"{len(ends)} hold endpoints in the sign-off run, {len(timing['times'])} here, "
             f"{len(missing)} not found, such as {missing[:1]}")
    worst = max(abs(timing["times"][end][0] - slack) for _, _, end, slack in ends)
    if worst > tolerance:
        fail(f"a hold endpoint differs from the sign-off run by {1000 * worst:.1f} ps, over {1000 * tolerance:.1f} ps")
    say(f"all {len(ends)} hold endpoints within {1000 * worst:.1f} ps of the sign-off run")


def report_hold(base, after, paths, mode, summary, count):
    """Hold slack of the sign-off run's worst endpoints and of the worst
    endpoints with fill, with the change split into clock and data."""
    missing = [end for end in base["times"] if end not in after["times"]]
    if missing or len(after["times"]) != len(base["times"]):
        fail(f"{len(base['times'])} hold endpoints without fill, {len(after['times'])} with, "
             f"{len(missing)} missing, such as {missing[:1]}")
    rows = []
    for label, start, end, _ in paths:
        rows.append((label, start, end, base["paths"][label], after["paths"][label]))
    for slack, start, end in sorted(after["ends"])[:count]:
        rows.append(("filled", start, end, base["times"][end], after["times"][end]))

    # Write both lists
    # launch and capture are the changes in the clock arrivals, data the change
    # in the data path's own delay, other the rest (the library's hold time and
    # the clock reconvergence pessimism).
    with open(summary, "w") as stream:
        stream.write("list,label,start,end,signoff_slack_ns,filled_slack_ns,change_ns,"
                     "launch_change_ns,capture_change_ns,data_change_ns,other_change_ns\n")
        stream.write(f"worst,,,,{base['worst']:.4f},{after['worst']:.4f},{after['worst'] - base['worst']:+.4f},,,,\n")
        for label, start, end, own, filled_end in rows:
            change = filled_end[0] - own[0]
            launch = filled_end[3] - own[3]
            capture = filled_end[4] - own[4]
            data = (filled_end[5] - own[5]) - launch
            other = change - (launch + data - capture)
            listing = "filled" if label == "filled" else "signoff"
            stream.write(f"{listing},{label if listing == 'signoff' else ''},{start},{end},{own[0]:.4f},"
                         f"{filled_end[0]:.4f},{change:+.4f},{launch:+.4f},{capture:+.4f},{data:+.4f},{other:+.4f}\n")
            if listing == "signoff":
                say(f"estimate {mode} {label} {end}: hold slack {own[0]:.4f} ns, with fill {filled_end[0]:.4f} ns "
                    f"({1000 * change:+.1f} ps: launch clock {1000 * launch:+.1f}, data {1000 * data:+.1f}, "
                    f"capture clock {1000 * capture:+.1f}, other {1000 * other:+.1f})")

    # Summarize the whole design
    changes = sorted(after["times"][end][0] - base["times"][end][0] for end in base["times"])
    captures = sorted(after["times"][end][4] - base["times"][end][4] for end in base["times"])
    launches = sorted(after["times"][end][3] - base["times"][end][3] for end in base["times"])
    worse = sum(1 for change in changes if change < 0)
    middle = len(changes) // 2
    say(f"over all {len(changes)} endpoints the hold slack changes by {1000 * changes[0]:+.1f} to "
        f"{1000 * changes[-1]:+.1f} ps (median {1000 * changes[middle]:+.1f}), {worse} endpoints lose slack")
    say(f"with fill the capture clock arrives {1000 * captures[0]:+.1f} to {1000 * captures[-1]:+.1f} ps later "
        f"(median {1000 * captures[middle]:+.1f}), the launch {1000 * launches[0]:+.1f} to "
        f"{1000 * launches[-1]:+.1f} ps (median {1000 * launches[middle]:+.1f})")
    worst_end = min(after["ends"])
    say(f"worst {mode} hold slack {base['worst']:.4f} ns on the sign-off parasitics, {after['worst']:.4f} ns "
        f"with grounded fill, at {worst_end[2]} from {worst_end[1]}")
    say("grounded fill slows the clock and the data paths alike, so it is no bound on hold slack")
    for check in ("max_slew", "max_capacitance"):
        say(f"{check} violations: {base.get(check, 'none counted')} on the sign-off parasitics, "
            f"{after.get(check, 'none counted')} with fill")
    say(f"wrote {summary}")
    if after["worst"] < 0:
        say(f"with fill the worst {mode} hold slack is negative: {after['worst']:.4f} ns")
    say("PASS")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)

    estimate = sub.add_parser("estimate", help="the whole estimate for one core and mode")
    estimate.add_argument("--gds", required=True, help="filled core GDS")
    estimate.add_argument("--def", dest="def_file", required=True, help="routed DEF that the sign-off run read")
    estimate.add_argument("--signoff", required=True, help="sign-off run folder of the core")
    estimate.add_argument("--top", default="fsc_core")
    estimate.add_argument("--mode", required=True)
    estimate.add_argument("--corner", default="slow_1p08V_125C")
    estimate.add_argument("--sdc", required=True)
    estimate.add_argument("--root", required=True, help="folder the constraints are read from")
    estimate.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    estimate.add_argument("--rules", required=True)
    estimate.add_argument("--cuts", required=True, help="cut layer and resistance pairs, separated by spaces")
    estimate.add_argument("--check", choices=["setup", "hold"], default="setup")
    estimate.add_argument("--paths", help="setup: the paths to time")
    estimate.add_argument("--worst", type=int, default=20,
                          help="hold: how many of the sign-off run's worst endpoints to time")
    estimate.add_argument("--out", required=True)
    estimate.add_argument("--tolerance", type=float, default=0.005, help="ns")
    estimate.add_argument("--timing-jobs", type=int, default=2, choices=[1, 2],
                          help="timing runs at a time, one thread each")
    estimate.add_argument("--check-extraction", action="store_true",
                          help="also extract without fill and match it to the sign-off parasitics")

    spef = sub.add_parser("compare-spef", help="match the nets of two SPEF files")
    spef.add_argument("reference")
    spef.add_argument("filled")
    spef.add_argument("--report", required=True)

    baseline = sub.add_parser("check-baseline", help="hold a timing result to a sign-off report")
    baseline.add_argument("timing")
    baseline.add_argument("report")
    baseline.add_argument("--paths", help="paths with their sign-off slacks")
    baseline.add_argument("--ends", help="or a sign-off timing table, whose worst hold endpoints are taken")
    baseline.add_argument("--worst", type=int, default=20)
    baseline.add_argument("--check", choices=["setup", "hold"], default="setup")
    baseline.add_argument("--mode", required=True)
    baseline.add_argument("--corner", default="slow_1p08V_125C")
    baseline.add_argument("--tolerance", type=float, default=0.005)

    args = parser.parse_args()
    if args.command == "compare-spef":
        compare_spef(args.reference, args.filled, args.report)
        say("PASS")
        return
    if args.command == "check-baseline":
        if bool(args.paths) == bool(args.ends):
            fail("give either --paths or --ends")
        paths = read_paths(args.paths) if args.paths else signoff_ends(args.ends, args.worst)
        check_baseline(args.timing, args.report, paths, args.mode, args.corner, args.tolerance, args.check)
        say("PASS")
        return

    # Check the inputs
    layout = os.path.join(args.signoff, "layout", "final.odb")
    reference = os.path.join(args.signoff, "parasitics", f"{args.corner}.spef")
    report = os.path.join(args.signoff, "report.json")
    libs = args.libs.split()
    need(args.gds, args.def_file, layout, reference, report, args.sdc, args.rules, *libs)
    role = ROLES.get(args.corner.split("_")[0])
    if role is None:
        fail(f"no sign-off role for the corner {args.corner}")
    if args.check == "setup":
        if not args.paths:
            fail("setup needs --paths")
        paths = read_paths(args.paths)
    else:
        paths = signoff_ends(os.path.join(args.signoff, "timing", args.mode, args.corner, "sta.tsv"), args.worst)
    os.makedirs(args.out, exist_ok=True)
    say(f"{args.top} {args.check} in {args.mode} at {args.corner}: {args.gds} against {args.signoff}")

    # Show that the routed DEF holds no fill
    sections = check_def(args.def_file)

    # Take the fill from the GDS
    boxes = os.path.join(args.out, "fill_boxes.txt")
    distances = os.path.join(args.out, "fill_distances.csv")
    if fresh(boxes, args.gds) and fresh(distances, args.gds):
        say(f"keeping {boxes}, newer than {args.gds}")
    else:
        run([sys.executable, os.path.join(HERE, "fill_shapes.py"), args.gds, args.top,
             "--boxes", boxes, "--distances", distances], os.path.join(args.out, "fill_shapes.log"))

    # Extract with the fill
    extractor = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                 os.path.join(HERE, "fill_extract.tcl")]
    settings = {"FILL_ODB": layout, "FILL_RULES": args.rules, "FILL_CUTS": args.cuts}
    raw = os.path.join(args.out, "filled.raw.spef")
    if fresh(raw, boxes, layout):
        say(f"keeping {raw}, newer than its inputs")
    else:
        run(extractor, os.path.join(args.out, "extract_filled.log"),
            dict(settings, FILL_BOXES=boxes, FILL_SPEF=raw))

    # The sign-off layout must be the DEF's
    with open(os.path.join(args.out, "extract_filled.log")) as stream:
        found = re.search(r"^fill_extract: layout \S+, (\d+) nets", stream.read(), re.M)
    expected = sections["NETS"] + sections.get("SPECIALNETS", 0)
    if not found or int(found.group(1)) != expected:
        fail(f"{layout} holds {found.group(1) if found else 'no count of'} nets, {args.def_file} {expected}")
    say(f"{layout} holds the {expected} nets of {args.def_file}")
    filled = os.path.join(args.out, f"{args.corner}.filled.spef")
    with_units(raw, reference, filled)

    # Extract without fill, which must give the sign-off parasitics
    if args.check_extraction:
        bare = os.path.join(args.out, "bare.raw.spef")
        if not fresh(bare, layout):
            run(extractor, os.path.join(args.out, "extract_bare.log"), dict(settings, FILL_SPEF=bare))
        bare_units = os.path.join(args.out, f"{args.corner}.bare.spef")
        with_units(bare, reference, bare_units)
        _, changed = compare_spef(reference, bare_units, os.path.join(args.out, f"bare_nets_{args.corner}.csv"))
        worst = max(abs(value) for value in changed.values())
        if worst > 1e-6:
            fail(f"the extraction without fill differs from the sign-off parasitics by up to {worst * 1e6:.3f} aF")
        say("the extraction without fill gives the sign-off parasitics, net by net")
        same_lines(reference, bare_units)

    # Match the nets
    before, added = compare_spef(reference, filled, os.path.join(args.out, f"added_capacitance_{args.corner}.csv"))

    # Time both
    rows = os.path.join(args.out, "paths.txt")
    with open(rows, "w") as stream:
        for label, start, end, _ in paths:
            stream.write(f"{label} | {start} | {end}\n")
    timer = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "fill_timing.tcl")]
    timed_libs = usable_libs(libs, os.path.join(args.out, "liberty"))
    common = {"FILL_LIBS": " ".join(timed_libs), "FILL_ODB": layout, "FILL_SDC": os.path.abspath(args.sdc),
              "FILL_MODE": args.mode, "FILL_CORNER": args.corner, "FILL_ROLE": role, "FILL_CHECK": args.check,
              "FILL_ROOT": os.path.abspath(args.root), "FILL_PATHS": rows}
    tag = args.mode if args.check == "setup" else f"{args.mode}_hold"
    results = {}
    jobs = []
    for name, spef_file in (("signoff", reference), ("filled", filled)):
        table = os.path.join(args.out, f"timing_{tag}_{name}.tsv")
        log = os.path.join(args.out, f"timing_{tag}_{name}.log")
        say(f"timing {args.check} in {args.mode} on the {name} parasitics into {log}")
        stream = open(log, "w")
        process = subprocess.Popen(timer, stdout=stream, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, **common, FILL_SPEF=spef_file, FILL_OUT=table))
        jobs.append((name, process, stream, log, table))
        if args.timing_jobs == 1:
            process.wait()
    for name, process, stream, log, table in jobs:
        process.wait()
        stream.close()
        with open(log) as reader:
            text = reader.read()
        for line in text.splitlines():
            if line.startswith(("fill_", "Error", "[ERROR")):
                print(f"  {line}", flush=True)
        if process.returncode != 0 or "FAIL" in text or "[ERROR" in text or "Error" in text:
            fail(f"timing on the {name} parasitics ended with {process.returncode}, see {log}")
        results[name] = table

    # Hold the baseline to the sign-off run
    base = check_baseline(results["signoff"], report, paths, args.mode, args.corner, args.tolerance, args.check)
    after = read_timing(results["filled"])
    if after["unannotated"] != base["unannotated"]:
        fail(f"{after['unannotated']} drivers lack parasitics with fill, {base['unannotated']} without")
    if args.check == "hold":
        every_end(base, signoff_ends(os.path.join(args.signoff, "timing", args.mode, args.corner, "sta.tsv"), None),
                  args.tolerance)
        report_hold(base, after, paths, args.mode, os.path.join(args.out, f"estimate_{tag}.csv"), args.worst)
        return

    # Report the estimate
    summary = os.path.join(args.out, f"estimate_{args.mode}.csv")
    with open(summary, "w") as stream:
        stream.write("label,start,end,signoff_slack_ns,added_delay_ns,filled_slack_ns\n")
        lines = [("worst", "", "", base["worst"], after["worst"])]
        for label, start, end, _ in paths:
            lines.append((label, start, end, base["paths"][label][0], after["paths"][label][0]))
        for label, start, end, own, filled_slack in lines:
            stream.write(f"{label},{start},{end},{own:.4f},{own - filled_slack:.4f},{filled_slack:.4f}\n")
            say(f"estimate {args.mode} {label}: slack {own:.4f} ns, with fill {filled_slack:.4f} ns, "
                f"{1000 * (own - filled_slack):+.1f} ps")
    worst_end = min(after["ends"])
    say(f"with fill the worst {args.mode} path is {worst_end[1]} to {worst_end[2]}, {worst_end[0]:.4f} ns")
    for check in ("max_slew", "max_capacitance"):
        say(f"{check} violations: {base.get(check, 'none counted')} on the sign-off parasitics, "
            f"{after.get(check, 'none counted')} with fill")
    say(f"wrote {summary}")
    if after["worst"] < 0:
        say(f"with fill the worst {args.mode} setup slack is negative: {after['worst']:.4f} ns")
    say("PASS")


if __name__ == "__main__":
    main()
