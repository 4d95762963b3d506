#!/usr/bin/env python3
# ============================================================================
# power_sources.py : supply feed points for the drop analysis
# ============================================================================

# The chip feeds the block where its TopMetal2 straps cross the block's
# TopMetal1 straps. The chip's straps are given in the integration notes,
# section 3: east-west, a VDD strap every 150 um from 50 um above the south
# edge and a VSS strap 75 um above each VDD strap. The block's straps are
# read from the floorplan DEF. The points replace the block between the two
# marker lines of the sign-off settings.

import argparse
import re
import sys

PITCH     = 150.0
FIRST     = {"VDD": 50.0, "VSS": 125.0}
BEGIN     = "# Feed points, written by scripts/power_sources.py"
END       = "# End of feed points"

parser = argparse.ArgumentParser(description="Write the supply feed points into the sign-off settings.")
parser.add_argument("def_path", help="DEF with the power grid")
parser.add_argument("--toml", default="signoff/bbrx.toml")
args = parser.parse_args()

text = open(args.def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if special is None:
    sys.exit("power_sources: no SPECIALNETS section in %s" % args.def_path)

# Vertical TopMetal1 stripes of each net, by their x
straps = {}
for net_text in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
    net = net_text.split()[0]
    if net not in FIRST:
        continue
    for x0, y0, x1, y1 in re.findall(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\d+) \)", net_text):
        if x1 in ("*", x0):
            straps.setdefault(net, set()).add((float(x0) / units, float(y0) / units, float(y1) / units))
for net in FIRST:
    if not straps.get(net):
        sys.exit("power_sources: no vertical TopMetal1 strap on %s" % net)

lines = [BEGIN]
for net in sorted(FIRST):
    points = []
    for x, y0, y1 in sorted(straps[net]):
        y = die[1] + FIRST[net]
        while y <= die[3]:
            if min(y0, y1) <= y <= max(y0, y1):
                points.append('["TopMetal1", %.2f, %.2f]' % (x, y))
            y += PITCH
    lines.append("sources.%s = [" % net)
    lines += ["  %s," % point for point in points]
    lines.append("]")
    print("power_sources: %s, %d straps, %d points" % (net, len(straps[net]), len(points)))
lines.append(END)

toml = open(args.toml).read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
if not pattern.search(toml):
    sys.exit("power_sources: marker lines not found in %s" % args.toml)
open(args.toml, "w").write(pattern.sub(lambda match: "\n".join(lines), toml))
