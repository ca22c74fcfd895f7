#!/usr/bin/env python3
# DEF section comparison

import argparse
import gzip
import hashlib
import re
import sys

parser = argparse.ArgumentParser(description="Compare two DEF files section by section")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--same", action="append", default=[], metavar="SECTION",
                    help="section that must be equal, such as NETS; fails otherwise")
args = parser.parse_args()

BLOCKS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
          "GROUPS", "PROPERTYDEFINITIONS", "FILLS")


def sections(path):
    """Digest of each section; one-line statements are grouped by keyword."""
    opener = gzip.open if path.endswith(".gz") else open
    digests = {}
    counts = {}
    block = None
    with opener(path, "rt") as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if block is None:
                if words[0] in BLOCKS and len(words) > 1:
                    block = words[0]
                    digests.setdefault(block, hashlib.sha256())
                    counts[block] = words[1]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    continue
                key = words[0]
            else:
                if words[0] == "END" and len(words) > 1 and words[1] == block:
                    block = None
                    continue
                key = block
            digests.setdefault(key, hashlib.sha256()).update(re.sub(r"\s+", " ", line.strip()).encode() + b"\n")
    if block is not None:
        sys.exit(f"def_sections: FAIL {path} ends inside {block}")
    return {key: value.hexdigest() for key, value in digests.items()}, counts


before, before_counts = sections(args.before)
after, after_counts = sections(args.after)
print(f"def_sections: {args.before} against {args.after}")
misses = []
for key in sorted(set(before) | set(after)):
    if key not in before or key not in after:
        state = "only in " + ("the first" if key in before else "the second")
    elif before[key] == after[key]:
        state = "equal"
    else:
        state = "differs"
    count = after_counts.get(key) or before_counts.get(key)
    print(f"def_sections: {key:22s} {state}" + (f" ({count} items)" if count else ""))
    if key in args.same and state != "equal":
        misses.append(f"{key} {state}")
for key in args.same:
    if key not in before and key not in after:
        misses.append(f"{key} is in neither file")
for miss in misses:
    print(f"def_sections: FAIL {miss}")
if misses:
    sys.exit(1)
print("def_sections: PASS" if args.same else "def_sections: compared")
