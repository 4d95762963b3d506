#!/usr/bin/env python3
# ============================================================================
# views_pins.py : pin map by edge from the abstract
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser(description="Print the block's pin map by edge as a reStructuredText table.")
parser.add_argument("lef")
args = parser.parse_args()

text = open(args.lef).read()
width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())

# Signal pins, one rectangle each, at the middle of the rectangle
groups = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
    if "USE SIGNAL" not in body:
        continue
    layer = re.search(r"LAYER (\S+) ;", body).group(1)
    x0, y0, x1, y1 = (float(v) for v in re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body).groups())
    if x0 <= 0.0:
        edge, position = "west", (y0 + y1) / 2
    elif x1 >= width:
        edge, position = "east", (y0 + y1) / 2
    elif y0 <= 0.0:
        edge, position = "south", (x0 + x1) / 2
    else:
        edge, position = "north", (x0 + x1) / 2
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    groups.setdefault((edge, bus, layer), []).append((position, bit))

rows = []
order = {"west": 0, "south": 1, "east": 2, "north": 3}
for (edge, bus, layer), pins in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1])[0])):
    pins.sort()
    axis = "y" if edge in ("west", "east") else "x"
    if pins[0][1] is None:
        label, place = "``%s``" % bus, "%s = %.2f" % (axis, pins[0][0])
    else:
        # Bits named in the order of the coordinate
        bits = [bit for _, bit in pins]
        if len(bits) == 1:
            label = "``%s[%d]``" % (bus, bits[0])
        elif bits in (sorted(bits), sorted(bits, reverse=True)):
            label = "``%s[%d:%d]``" % (bus, bits[0], bits[-1])
        else:
            label = "``%s[%d:%d]``, mixed" % (bus, max(bits), min(bits))
        place = "%s = %.2f to %.2f" % (axis, pins[0][0], pins[-1][0]) if len(pins) > 1 else "%s = %.2f" % (axis, pins[0][0])
    rows.append((edge, label, layer, str(len(pins)), place))

headers = ("Edge", "Pins", "Layer", "Count", "Position (µm)")
widths = [max(len(row[i]) for row in rows + [headers]) for i in range(len(headers))]
rule = " ".join("=" * w for w in widths)
print("Outline %.2f x %.2f µm, origin at the south-west corner." % (width, height))
print()
print(rule)
print(" ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
print(rule)
