#!/usr/bin/env python3
# Cases of the unchanged-layout check

# Writes check_unchanged_frozen.def.gz (the die, cells and pins of a chip
# DEF) and check_unchanged_cell_moved.def.gz (the same with one antenna cell
# moved by one site) next to this script.
# Usage: make_check_unchanged_cases.py build/chip/fsc_chip_final.def

import gzip
import os
import re
import sys

text = open(sys.argv[1]).read()
head = text[:text.index("COMPONENTS")]
head = re.sub(r"VIAS \d+ ;.*?END VIAS\n", "", head, flags=re.S)
head = re.sub(r"^(TRACKS|GCELLGRID|ROW).*\n", "", head, flags=re.M)
cells = text[text.index("COMPONENTS"):text.index("END COMPONENTS") + len("END COMPONENTS")]
pins = text[text.index("\nPINS") + 1:text.index("END PINS") + len("END PINS")]
frozen = head + cells + "\n" + pins + "\nEND DESIGN\n"

# Move one cell by a site
match = re.search(r"(- ANTENNA_u_core_1 sg13g2_antennanp \+ PLACED \( )(\d+) ", frozen)
moved = frozen[:match.start(2)] + str(int(match.group(2)) + 480) + frozen[match.end(2):]

folder = os.path.dirname(os.path.abspath(__file__))
for name, content in (("check_unchanged_frozen.def.gz", frozen), ("check_unchanged_cell_moved.def.gz", moved)):
    with gzip.open(os.path.join(folder, name), "wt") as stream:
        stream.write(content)
    print(f"wrote {name}")
