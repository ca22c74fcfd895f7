#!/usr/bin/env python3
"""Scale an extraction rules file to a maximum or minimum RC corner."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rules", help="extraction rules of the platform, one model")
parser.add_argument("output")
parser.add_argument("--scale", type=float, required=True,
                    help="factor on every capacitance, such as 1.12 for maximum RC")
parser.add_argument("--resistance-scale", type=float, default=1.0, help="factor on every resistance")
args = parser.parse_args()

with open(args.rules) as handle:
    lines = handle.read().splitlines()

# Scale the value columns of each distance table
# A RESOVER table holds width, spacing, a zero and the resistance; the
# other tables hold spacing, coupling and fringe capacitance, and resistance.
out = []
table = None
inside = False
rows = 0
tables = 0
for line in lines:
    words = line.split()
    heading = re.match(r"^Metal \d+ (\w+)", line)
    if heading:
        table = heading.group(1)
    if words[:1] == ["DIST"]:
        inside = True
        tables += 1
    elif words[:2] == ["END", "DIST"]:
        inside = False
    elif inside and len(words) == 4:
        values = [float(word) for word in words]
        if table != "RESOVER":
            values[1] *= args.scale
            values[2] *= args.scale
        values[3] *= args.resistance_scale
        line = " ".join(f"{value:.6g}" for value in values)
        rows += 1
    out.append(line)

if tables == 0 or rows == 0:
    sys.exit(f"rc_rules: FAIL {args.rules} holds no distance tables")

with open(args.output, "w") as handle:
    handle.write("\n".join(out) + "\n")
print(f"rc_rules: {rows} rows in {tables} tables, capacitance times {args.scale}, "
      f"resistance times {args.resistance_scale}, into {args.output}")
