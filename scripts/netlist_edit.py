#!/usr/bin/env python3
"""Netlist pin ties"""

import argparse
import re
import sys


def escaped(name):
    """Spell an instance name as a flat netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or words[0] != "tie":
                sys.exit(f"{path}:{number}: expected 'tie INSTANCE PIN VALUE', got: {line.strip()}")
            edits.append(tuple(words[1:]))
    return edits


def tie(text, instance, pin, value):
    # Find the instance statement, which runs to the next semicolon
    head = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+" + re.escape(escaped(instance)) + r"\s*\(", re.M)
    found = list(head.finditer(text))
    if len(found) != 1:
        sys.exit(f"netlist edit: instance {instance} found {len(found)} times, expected once")
    start = found[0].end()
    end = text.index(";", start)
    statement = text[start:end]

    # Replace the net on the pin with the value
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    pins = list(connection.finditer(statement))
    if len(pins) != 1:
        sys.exit(f"netlist edit: pin {pin} of {instance} found {len(pins)} times, expected once")
    old = pins[0].group(1).strip()
    statement = statement[:pins[0].start()] + f".{pin}({value})" + statement[pins[0].end():]
    print(f"netlist edit: {instance}.{pin} tied to {value}, was {old or 'open'}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Tie pins of named instances in a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tie", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "VALUE"))
    parser.add_argument("--edits", action="append", default=[], help="file of 'tie INSTANCE PIN VALUE' lines")
    args = parser.parse_args()

    edits = [tuple(edit) for edit in args.tie]
    for path in args.edits:
        edits += read_edits(path)
    if not edits:
        sys.exit("netlist edit: no edits given")

    with open(args.netlist) as handle:
        text = handle.read()
    print(f"netlist edit: read {args.netlist}, {len(text)} characters")
    for instance, pin, value in edits:
        text = tie(text, instance, pin, value)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"netlist edit: wrote {args.output} with {len(edits)} edits")


if __name__ == "__main__":
    main()
