#!/usr/bin/env python3
# ============================================================================
# views_sdc.py : block constraints for hand-off
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the block's constraints for hand-off.")
parser.add_argument("sdc", help="constraints of the flow")
parser.add_argument("--out", required=True)
parser.add_argument("--pins", help="reference registers, one 'clock pin' a line")
parser.add_argument("--no-driving-cell", action="store_true", help="leave out set_driving_cell")
args = parser.parse_args()

text = open(args.sdc).read()

if args.no_driving_cell:
    text = re.sub(r"^set_driving_cell .*\n", "", text, flags=re.M)

# Budgets against a named register
if args.pins:
    chosen = {}
    for line in open(args.pins):
        if line.strip():
            clock, pin = line.split(None, 1)
            chosen[clock] = pin.strip()

    note = ("# Port budgets count from the clock arrival at the register named, the\n"
            "# one nearest the mean arrival over the block's registers.")
    text, count = re.subn(r"^source \S*sdc\.tcl\n", note + "\n", text, flags=re.M)
    if count != 1:
        sys.exit("views_sdc: no helper line in %s" % args.sdc)

    def reference(match):
        clock = match.group(1)
        if clock not in chosen:
            sys.exit("views_sdc: no reference register for %s" % clock)
        return "[list -clock %s -reference_pin [get_pins {%s}]]" % (clock, chosen[clock])

    text = re.sub(r"\[at_mean_arrival (\w+)\]", reference, text)

text = re.sub(r"^# \S+\.sdc : ", "# %s : " % args.out.split("/")[-1], text, count=1, flags=re.M)
open(args.out, "w").write(text)
