#!/usr/bin/env python3
"""Scan chain lengths for the shift testbench"""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) length (\d+) in host_data\[(\d+)\] out eng_data\[(\d+)\]$")
FLOP = re.compile(r"^  (\S+) (\S+)$")
LOCKUP = re.compile(r"^  lockup (\S+) (\S+) -> (\S+)$")
CHAIN_COUNT = 8


def fail(message):
    print(f"SCAN LENGTHS FAIL: {message}")
    sys.exit(1)


def read_report(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = CHAIN.match(line)
            lockup = LOCKUP.match(line)
            flop = FLOP.match(line)
            if header:
                index, length, source, sink = (int(word) for word in header.groups())
                chains.append({"index": index, "length": length, "in": source, "out": sink,
                               "flops": 0, "lockups": []})
            elif lockup and chains:
                chains[-1]["lockups"].append(lockup.group(1))
            elif flop and chains:
                chains[-1]["flops"] += 1
            elif line.strip():
                fail(f"{path}:{number}: line not understood: {line}")
    return chains


def count_cells(path):
    flops = 0
    lockups = 0
    cell = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", re.M)
    with open(path) as handle:
        for match in cell.finditer(handle.read()):
            if match.group(1).startswith("sg13g2_sdf"):
                flops += 1
            elif match.group(1).startswith("sg13g2_dl") and match.group(2).startswith("scan_lockup_"):
                lockups += 1
    return flops, lockups


def main():
    parser = argparse.ArgumentParser(description="Read the scan chain report and write the testbench's plusargs")
    parser.add_argument("report")
    parser.add_argument("plusargs")
    parser.add_argument("--netlist", help="flat netlist whose scan flops must all lie on a chain")
    args = parser.parse_args()

    chains = read_report(args.report)
    print(f"scan lengths: {len(chains)} chains in {args.report}")
    if len(chains) != CHAIN_COUNT:
        fail(f"{len(chains)} chains in the report, {CHAIN_COUNT} expected")

    # Check each header against its member lines
    # A lockup latch passes data while its clock is low, so it adds no
    # shift cycle and the expected delay is the flop count alone.
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"chain {chain['index']} stands at position {position}")
        if chain["length"] != chain["flops"]:
            fail(f"chain {position} claims length {chain['length']} but lists {chain['flops']} flops")
        print(f"scan lengths: chain {position} host_data[{chain['in']}] to eng_data[{chain['out']}], "
              f"{chain['flops']} flops, {len(chain['lockups'])} lockup latches")
    for key in ("in", "out"):
        if sorted(chain[key] for chain in chains) != list(range(CHAIN_COUNT)):
            fail(f"chain {key} ports are not bits 0 to {CHAIN_COUNT - 1} once each")

    # Check that every scan flop and lockup latch of the netlist is on a chain
    if args.netlist:
        flops, lockups = count_cells(args.netlist)
        listed_flops = sum(chain["flops"] for chain in chains)
        listed_lockups = sum(len(chain["lockups"]) for chain in chains)
        print(f"scan lengths: netlist holds {flops} scan flops and {lockups} lockup latches, "
              f"the report lists {listed_flops} and {listed_lockups}")
        if flops != listed_flops or lockups != listed_lockups:
            fail("the netlist and the chain report disagree")

    with open(args.plusargs, "w") as handle:
        for chain in chains:
            handle.write(f"+chain{chain['index']}_in={chain['in']} +chain{chain['index']}_out={chain['out']} "
                         f"+chain{chain['index']}_length={chain['length']}\n")
    print(f"scan lengths: wrote {args.plusargs}")


if __name__ == "__main__":
    main()
