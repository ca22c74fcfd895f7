#!/usr/bin/env python3
# Core floorplan and scan check

import argparse
import glob
import gzip
import os
import re
import sys

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 4.0
MIN_CHANNEL_UM = 40.0
MIN_PIN_CHANNEL_UM = 140.0
CHAINS = 8
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

SOUTH_ROW = ["u_edge_ram0", "u_edge_ram1", "pins", "u_host_fifo", "u_level_ram0", "u_cache_ram"]
NORTH_ROW = ["u_image_ram0", "u_image_ram1", "pins", "u_out_fifo", "u_level_ram1"]
ORIENTATION = {"south": "FS", "north": "N"}
SIDES = [("south", r"host_(clk|valid|ready|data\[\d+\])$"),
         ("north", r"eng_(clk|stall|valid|sol|data\[\d+\])$"),
         ("west", r"(clk|rst_n|test_mode|scan_en)$"),
         ("east", r"ring_(clk|en|in|out)$")]

failures = []


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read the flow's settings
def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found and not line.lstrip().startswith("#"):
            settings[found[1]] = found[2]
    return settings


# Read sizes and pin directions from LEF
def read_lef(paths, masters):
    for path in paths:
        name = None
        pin = None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set()}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


# Read the DEF sections that the checks need
def read_def(path):
    text = open_text(path).read()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if found:
        design["units"] = float(found[1])
    scale = design["units"]
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if found:
        design["die"] = tuple(int(value) / scale for value in found.groups())
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale,
                               max(int(count_y), 1) * int(step_y) / scale))

    def section(name):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        return [statement.strip() for statement in found[1].split(";")] if found else []

    for statement in section("COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(place[1]) / scale, int(place[2]) / scale) if place else None,
            "orient": place[3] if place else None,
        }
    for statement in section("PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][words[1]] = {
            "use": use[1] if use else "SIGNAL",
            "layer": layer[1] if layer else None,
            "at": (int(place[1]) / scale, int(place[2]) / scale) if place else None,
        }
    for statement in section("NETS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        body = statement.split("+")[0]
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def plain(name):
    return name.replace("\\", "")


def wrapper_macro(design, masters, wrapper):
    pattern = re.compile(rf"(^|.*[./]){re.escape(wrapper)}[./]u_macro$")
    found = [name for name, component in design["components"].items()
             if masters.get(component["master"], {}).get("class") == "BLOCK" and pattern.match(plain(name))]
    return found[0] if len(found) == 1 else None


def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def core_area(design, settings):
    if settings.get("CORE_AREA"):
        values = [float(value) for value in settings["CORE_AREA"].split()]
        return tuple(values)
    if design["rows"]:
        return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                max(row[0] + row[2] for row in design["rows"]), max(row[1] + row[3] for row in design["rows"]))
    return design["die"]


# Check utilization over cells and macros
def check_utilization(design, masters, settings):
    llx, lly, urx, ury = core_area(design, settings)
    area = (urx - llx) * (ury - lly)
    cells = macros = 0.0
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macros += width * height
        elif master["class"] == "CORE":
            cells += width * height
    if unknown:
        report("utilization", False, f"no LEF for {len(unknown)} masters, such as {sorted(unknown)[0]}")
        return
    percent = 100.0 * (cells + macros) / area
    report("utilization", abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"{percent:.1f}% of {area / 1e6:.3f} mm2 (cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2; "
           f"target {UTILIZATION_TARGET:g} +- {UTILIZATION_TOLERANCE:g})")


# Check macro rows, orientations and channels
def check_macros(design, masters, settings):
    llx, lly, urx, ury = core_area(design, settings)
    channels = {}
    for side, row in (("south", SOUTH_ROW), ("north", NORTH_ROW)):
        boxes = []
        for item in row:
            if item == "pins":
                boxes.append("pins")
                continue
            name = wrapper_macro(design, masters, item)
            if name is None or design["components"][name]["at"] is None:
                report(f"macros/{item}", False, "no single placed macro under this wrapper")
                return channels
            orient = design["components"][name]["orient"]
            report(f"orientation/{item}", orient == ORIENTATION[side],
                   f"{orient} in the {side} row (wanted {ORIENTATION[side]})")
            bounds = box(design, masters, name)
            flush = abs(bounds[1] - lly) < 0.01 if side == "south" else abs(bounds[3] - ury) < 0.01
            report(f"edge/{item}", flush, f"{'flush with' if flush else 'off'} the {side} core edge (y {bounds[1]:.2f} to {bounds[3]:.2f})")
            boxes.append((item, bounds))
        for index in range(1, len(boxes)):
            left, right = boxes[index - 1], boxes[index]
            if "pins" in (left, right):
                continue
            gap = right[1][0] - left[1][2]
            report(f"channel/{left[0]}-{right[0]}", gap >= MIN_CHANNEL_UM, f"{gap:.2f} um (at least {MIN_CHANNEL_UM:g})")
        where = boxes.index("pins")
        left, right = boxes[where - 1], boxes[where + 1]
        gap = right[1][0] - left[1][2]
        channels[side] = (left[1][2], right[1][0])
        report(f"channel/{side}_pins", gap >= MIN_PIN_CHANNEL_UM, f"{gap:.2f} um between {left[0]} and {right[0]} (at least {MIN_PIN_CHANNEL_UM:g})")
    return channels


# Check each pin's side, channel and layer
def check_pins(design, settings, channels):
    llx, lly, urx, ury = design["die"]
    wrong, outside, layers, unplaced, signals = [], [], [], [], 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        if pin["at"] is None:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        distances = {"south": y - lly, "north": ury - y, "west": x - llx, "east": urx - x}
        side = min(distances, key=distances.get)
        wanted = next((side for side, pattern in SIDES if re.match(pattern, plain(name))), None)
        if wanted != side:
            wrong.append(f"{name} on {side} (wanted {wanted})")
        elif side in channels and not channels[side][0] <= x <= channels[side][1]:
            outside.append(f"{name} at x {x:.2f}")
        if pin["layer"] not in LAYERS:
            layers.append(f"{name} on {pin['layer']}")
    report("pins/placed", not unplaced and signals > 0, f"{signals - len(unplaced)} of {signals} signal pins placed"
           + (f"; unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    report("pins/sides", not wrong, "every pin on its interface's side" if not wrong else "; ".join(wrong[:8]))
    report("pins/channels", not outside, "host and engine pins inside their pin channels" if not outside else "; ".join(outside[:8]))
    report("pins/layers", not layers, "pins on Metal1 to Metal5" if not layers else "; ".join(layers[:8]))


# Check the routing layers that the flow allows
def check_layers(settings):
    lowest = settings.get("MIN_ROUTING_LAYER", "Metal2")
    highest = settings.get("MAX_ROUTING_LAYER")
    report("layers", lowest in LAYERS and highest == "Metal5",
           f"signal routing from {lowest} to {highest} (wanted within Metal1 to Metal5, up to Metal5)")


# Check scan chains from the tail placeholders back to their heads
def check_chains(design, masters):
    drivers, sinks = {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                sinks.setdefault(net, []).append(("PIN", pin))
                continue
            component = design["components"].get(instance)
            master = masters.get(component["master"]) if component else None
            if master and pin in master["outputs"]:
                drivers[net] = (instance, pin)
            else:
                sinks.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[instance, pin] = net

    def is_scan(instance):
        component = design["components"].get(instance)
        return component is not None and "SCD" in masters.get(component["master"], {}).get("inputs", ())

    flops = {name for name, component in design["components"].items()
             if re.match(r"sg13g2_s?df", component["master"])}
    plain_flops = sorted(name for name in flops if not is_scan(name))
    report("scan/flops", not plain_flops and bool(flops),
           f"{len(flops)} flip-flops, all scan flops" if not plain_flops else f"{len(plain_flops)} are not scan flops, such as {plain_flops[0]}")

    tails = sorted(name for name in design["components"] if re.match(r"(^|.*[./])u_scan_out[./]u_tail_\d+$", plain(name)))
    if len(tails) != CHAINS:
        report("scan/chains", False, f"{len(tails)} chain tail buffers (wanted {CHAINS})")
        return
    lengths, heads, seen, problems = [], [], set(), []
    for tail in tails:
        net = net_of.get((tail, "A"))
        count, head = 0, None
        while net is not None:
            ports = [pin for instance, pin in sinks.get(net, []) if instance == "PIN"]
            if ports:
                head = plain(ports[0])
                break
            driver = drivers.get(net)
            if driver is None or driver[0] in seen:
                problems.append(f"{tail}: the chain stops at net {net}")
                break
            instance = driver[0]
            seen.add(instance)
            master = masters[design["components"][instance]["master"]]
            if is_scan(instance):
                count += 1
                net = net_of.get((instance, "SCD"))
            elif "D" in master["inputs"]:
                net = net_of.get((instance, "D"))
            elif "A" in master["inputs"]:
                net = net_of.get((instance, "A"))
            else:
                problems.append(f"{tail}: the chain passes {instance} ({design['components'][instance]['master']})")
                break
        lengths.append(count)
        heads.append(head)
        print(f"      chain to {plain(tail)}: {count} flops from {head}", flush=True)
    wanted_heads = sorted(f"host_data[{index}]" for index in range(CHAINS))
    report("scan/heads", sorted(str(head) for head in heads) == wanted_heads and not problems,
           "each chain starts at its own host_data[7:0] bit" if not problems else "; ".join(problems[:4]))
    chained = sum(lengths)
    scan_flops = len([name for name in flops if is_scan(name)])
    report("scan/coverage", chained == scan_flops, f"{chained} of {scan_flops} scan flops on the chains")
    spread = max(lengths) - min(lengths)
    allowed = max(2, round(0.01 * chained / CHAINS))
    report("scan/balance", spread <= allowed, f"lengths {min(lengths)} to {max(lengths)} (spread at most {allowed})")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed core to its floorplan and scan targets.")
    parser.add_argument("def_file", help="placed core DEF, plain or gzipped")
    parser.add_argument("--config", default="flow/core/config.mk", help="the core flow's settings")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*.lef")))
    for path in lefs + arguments.lef + [arguments.def_file, arguments.config]:
        if not os.path.isfile(path):
            print(f"FAIL  inputs: there is no file {path}")
            return 1

    print(f"Reading {arguments.config} and {arguments.def_file}", flush=True)
    settings = read_settings(arguments.config)
    masters = {}
    read_lef(lefs + arguments.lef, masters)
    design = read_def(arguments.def_file)
    if design["die"] is None or not design["components"]:
        print("FAIL  inputs: the DEF has no die area or no components")
        return 1
    print(f"Read {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets", flush=True)

    print("Checking utilization", flush=True)
    check_utilization(design, masters, settings)
    print("Checking macros and channels", flush=True)
    channels = check_macros(design, masters, settings)
    print("Checking pins and layers", flush=True)
    check_pins(design, settings, channels)
    check_layers(settings)
    print("Checking scan chains", flush=True)
    check_chains(design, masters)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} items: {', '.join(failures)}")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
