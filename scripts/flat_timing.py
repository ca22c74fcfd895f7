#!/usr/bin/env python3
# Flat timing of chip and core by mode and corner

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Corners: standard cells, pads and SRAMs, each at its own voltage and temperature
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--core-run", default=os.path.join(ROOT, "build/signoff/fsc_core"))
parser.add_argument("--chip-run", default=os.path.join(ROOT, "build/signoff/fsc_chip"))
parser.add_argument("--core-netlist", help="default: the core run's layout/final.v")
parser.add_argument("--chip-netlist", help="default: the chip run's layout/final.v")
parser.add_argument("--mode", action="append", help="default: func and shift")
parser.add_argument("--corner", action="append", help=f"default: {' and '.join(CORNERS)}")
parser.add_argument("--out", default=os.path.join(ROOT, "build/own/flat_timing"))
parser.add_argument("--exe", default=os.environ.get("FLAT_TIMING_EXE", "sta"), help="the timer that runs the Tcl")
parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE in place of sdc/fsc_chip_MODE.sdc")
args = parser.parse_args()
constraints = dict(entry.split("=", 1) for entry in args.sdc)
modes = args.mode or ["func", "shift"]
corners = args.corner or list(CORNERS)
core_netlist = args.core_netlist or os.path.join(args.core_run, "layout", "final.v")
chip_netlist = args.chip_netlist or os.path.join(args.chip_run, "layout", "final.v")


def say(text):
    print(f"flat_timing: {text}", flush=True)


def session(mode, corner):
    cells, pads, srams = CORNERS[corner]
    libs = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cells}.lib",
            f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_{pads}.lib"] + \
           [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_{srams}.lib" for name in SRAMS]
    inputs = {
        "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_TOP": "fsc_chip", "FLAT_CORE_INSTANCE": "u_core",
        "FLAT_LIBS": " ".join(libs), "FLAT_NETLISTS": f"{chip_netlist} {core_netlist}",
        "FLAT_CORE_SPEF": os.path.join(args.core_run, "parasitics", f"{corner}.spef"),
        "FLAT_CHIP_SPEF": os.path.join(args.chip_run, "parasitics", f"{corner}.spef"),
        "FLAT_SDC": os.path.abspath(constraints.get(mode, os.path.join(ROOT, f"sdc/fsc_chip_{mode}.sdc"))),
        "FLAT_CORE_SDC": os.path.join(ROOT, f"sdc/fsc_core_{mode}.sdc"),
    }
    files = libs + [chip_netlist, core_netlist] + [inputs[key] for key in ("FLAT_CORE_SPEF", "FLAT_CHIP_SPEF",
                                                                            "FLAT_SDC", "FLAT_CORE_SDC")]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        return mode, corner, None, f"missing {', '.join(missing)}"
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run([args.exe, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     os.path.join(ROOT, "scripts/flat_timing.tcl")],
                                    env=os.environ | inputs, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return mode, corner, None, f"timed out after {args.timeout} s, log {log}"
    except OSError as error:
        return mode, corner, None, f"{args.exe} cannot run: {error}"
    with open(log) as stream:
        text = stream.read()
    found = re.search(rf"^flat_timing: RESULT {mode} {corner} setup (-?[\d.]+) hold (-?[\d.]+) unannotated (\d+)$", text, re.M)
    if result.returncode != 0 or not found:
        return mode, corner, None, f"exit {result.returncode} and no result line after {time.time() - start:.0f} s, log {log}"
    if int(found.group(3)):
        return mode, corner, None, f"{found.group(3)} loaded drivers have no parasitics, log {log}"
    return mode, corner, (float(found.group(1)), float(found.group(2))), f"{time.time() - start:.0f} s, log {log}"


os.makedirs(args.out, exist_ok=True)
say(f"chip netlist {chip_netlist}")
say(f"core netlist {core_netlist}")
say(f"{len(modes) * len(corners)} sessions with {args.exe}, {args.jobs} at once")
results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    jobs = [pool.submit(session, mode, corner) for mode in modes for corner in corners]
    for job in concurrent.futures.as_completed(jobs):
        mode, corner, slack, detail = job.result()
        if slack is None:
            say(f"FAIL {mode} {corner}: {detail}")
        elif slack[0] < 0 or slack[1] < 0:
            say(f"FAIL {mode} {corner}: setup WNS {slack[0]:.3f} ns, hold WNS {slack[1]:.3f} ns ({detail})")
        else:
            say(f"ok   {mode} {corner}: setup WNS {slack[0]:.3f} ns, hold WNS {slack[1]:.3f} ns ({detail})")
        results.append((mode, corner, slack))

# Summarize by mode and corner
say(f"{'mode':6} {'corner':16} {'setup':>8} {'hold':>8}")
for mode, corner, slack in sorted(results):
    figures = f"{slack[0]:8.3f} {slack[1]:8.3f}" if slack else f"{'-':>8} {'-':>8}"
    say(f"{mode:6} {corner:16} {figures}")
failed = sum(1 for _, _, slack in results if slack is None or min(slack) < 0)
if failed:
    say(f"FAIL, {failed} of {len(results)} sessions have negative slack or no result")
    sys.exit(1)
say(f"PASS, no negative setup or hold slack in {len(results)} sessions")
