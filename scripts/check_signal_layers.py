"""Signal routing layers of a DEF against the specification's Metal1 to Metal5."""

import argparse
import gzip
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    # Read the regular nets' wiring, leaving out the supply nets and the ports
    print(f"Reading {arguments.def_file}", flush=True)
    in_nets = False
    net = None
    nets = 0
    layers_seen = set()
    faults = []
    with open_text(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                nets += 1
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                layers_seen.add(layer)
                if layer not in ALLOWED:
                    faults.append(f"{net} has wiring on {layer}")

    # Judge
    if nets == 0:
        print("SIGNAL LAYER CHECK FAILED: no NETS section read")
        return 1
    print(f"Read {nets} signal nets with wiring on {', '.join(sorted(layers_seen)) or 'no layer'}")
    for fault in faults[:20]:
        print(f"signal_layers: FAIL {fault}")
    if faults:
        print(f"SIGNAL LAYER CHECK FAILED: {len(faults)} wires above Metal5")
        return 1
    print("SIGNAL LAYER CHECK PASSED: every signal wire is on Metal1 to Metal5")
    return 0


if __name__ == "__main__":
    sys.exit(main())
