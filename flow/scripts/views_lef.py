#!/usr/bin/env python3
# ============================================================================
# views_lef.py : abstract as read back, checked against the DEF
# ============================================================================

import argparse
import re
import sys

BLOCKED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY  = {"VDD": "POWER", "VSS": "GROUND"}

parser = argparse.ArgumentParser(description="Check the abstract read back by OpenROAD against the DEF.")
parser.add_argument("dump", help="macro as written by views_lef.tcl")
parser.add_argument("def_path")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF outline and pins
# ----------------------------------------------------------------------------

text = open(args.def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
start = text.find("\nPINS ")
pins_text = re.match(r"\nPINS (\d+) ;(.*?)^END PINS", text[start:text.find("\nEND PINS", start) + 10], re.S | re.M)


def place(x, y, origin, orient):
    turn = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]
    return turn[0] + origin[0], turn[1] + origin[1]


def_pins = {}
for entry in re.split(r"^\s*- ", pins_text.group(2), flags=re.M)[1:]:
    name = entry.split()[0]
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    origin = (int(placed.group(1)), int(placed.group(2)))
    for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        a = place(int(x0), int(y0), origin, placed.group(3))
        b = place(int(x1), int(y1), origin, placed.group(3))
        box = (min(a[0], b[0]) / units, min(a[1], b[1]) / units, max(a[0], b[0]) / units, max(a[1], b[1]) / units)
        def_pins.setdefault(name, set()).add((layer,) + tuple(round(v, 3) for v in box))

# ----------------------------------------------------------------------------
# Abstract as read back
# ----------------------------------------------------------------------------

size = None
lef_pins = {}
kinds = {}
obstructions = set()
for line in open(args.dump):
    fields = line.split()
    if fields[0] == "size":
        size = [float(v) for v in fields[1:]]
    elif fields[0] == "pin":
        name, kind, layer = fields[1:4]
        kinds[name] = kind
        lef_pins.setdefault(name, set()).add((layer,) + tuple(round(float(v), 3) for v in fields[4:8]))
    elif fields[0] == "obs":
        obstructions.add(fields[1])

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

failures = []
if size is None or abs(size[0] - (die[2] - die[0])) > 0.001 or abs(size[1] - (die[3] - die[1])) > 0.001:
    failures.append("size %s, die %s" % (size, die))
if int(pins_text.group(1)) != len(lef_pins):
    failures.append("%d pins in the abstract, %s in the DEF" % (len(lef_pins), pins_text.group(1)))
for name in sorted(set(def_pins) ^ set(lef_pins)):
    failures.append("pin %s in only one of abstract and DEF" % name)
for name in sorted(set(def_pins) & set(lef_pins)):
    if def_pins[name] != lef_pins[name]:
        failures.append("pin %s: abstract %s, DEF %s" % (name, sorted(lef_pins[name])[:2], sorted(def_pins[name])[:2]))
for name, use in SUPPLY.items():
    layers = {shape[0] for shape in lef_pins.get(name, ())}
    if kinds.get(name) != use or layers != {"TopMetal1"}:
        failures.append("supply pin %s: %s on %s" % (name, kinds.get(name), sorted(layers)))
if obstructions != BLOCKED:
    failures.append("obstructions on %s, expected %s" % (sorted(obstructions), sorted(BLOCKED)))
if any(shape[0] == "TopMetal2" for shapes in lef_pins.values() for shape in shapes) or "TopMetal2" in obstructions:
    failures.append("TopMetal2 in the abstract")

signal_layers = sorted({shape[0] for name, shapes in lef_pins.items() if name not in SUPPLY for shape in shapes})
print("views_lef: %.2f x %.2f um, %d pins (%d signal on %s), %d VDD and %d VSS shapes, obstructions on %s"
      % (size[0], size[1], len(lef_pins), len(lef_pins) - len(SUPPLY), " ".join(signal_layers),
         len(lef_pins.get("VDD", ())), len(lef_pins.get("VSS", ())), " ".join(sorted(obstructions))))
for failure in failures[:20]:
    print("views_lef: FAIL %s" % failure)
sys.exit(1 if failures else 0)
