#!/usr/bin/env python3
# ============================================================================
# views_gds.py : layout read back in KLayout
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb

TOPMETAL1 = 126
TOPMETAL2 = 134

parser = argparse.ArgumentParser(description="Check the block's GDS against its DEF.")
parser.add_argument("gds")
parser.add_argument("def_path")
args = parser.parse_args()

with open(args.def_path) as handle:
    header = ""
    for line in handle:
        header += line
        if line.startswith("DIEAREA"):
            break
design = re.search(r"^DESIGN (\S+) ;", header, re.M).group(1)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]

layout = kdb.Layout()
layout.read(args.gds)
failures = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    failures.append("top cells %s, expected %s" % (tops, design))
top = layout.cell(design)

if top is not None:
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    print("views_gds: top %s, bbox %.3f %.3f %.3f %.3f um, die %.3f %.3f %.3f %.3f um" % (design, *outline, *die))
    if any(abs(a - b) > 0.5 for a, b in zip(outline, die)):
        failures.append("bounding box %s differs from the die %s" % (outline, die))

    # Every purpose of the layer: drawing, pin, text, fill
    def shapes(number):
        count = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    count += 1
                    iterator.next()
        return count

    upper = shapes(TOPMETAL1)
    highest = shapes(TOPMETAL2)
    print("views_gds: %d TopMetal1 shapes, %d TopMetal2 shapes" % (upper, highest))
    if upper == 0:
        failures.append("no TopMetal1 shape, so no supply straps")
    if highest:
        failures.append("%d TopMetal2 shapes; TopMetal2 over the block belongs to the chip" % highest)

for failure in failures:
    print("views_gds: FAIL %s" % failure)
sys.exit(1 if failures else 0)
