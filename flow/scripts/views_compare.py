#!/usr/bin/env python3
# ============================================================================
# views_compare.py : timing model against the flat extracted block
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Compare the port timing of the model with the flat block.")
parser.add_argument("check", help="folder with ports_DESIGN_CORNER.tsv of flat, derated and model")
parser.add_argument("views")
parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
parser.add_argument("--input-tolerance", type=float, default=0.025, help="ns, setup and hold at inputs")
parser.add_argument("--output-tolerance", type=float, default=0.025, help="ns, clock-to-output")
parser.add_argument("--rows", type=int, default=3)
args = parser.parse_args()

# The model has one clock-to-output arc for early and late paths. The
# earliest path to cfg_tready starts at another register than the latest
# (ready and the synchronized core reset meet in one gate), so its model
# arc is later than the flat block's earliest path: 0.12 ns in release 1.0
# and 0.18 ns in release 1.1 at the slow corner, 0.252 ns with the trunk of
# release 1.2 until the ECO stage sized the late path's register (0.136 ns,
# trial-10). The integration notes give the chip this figure for its hold
# check at cfg_tready.
WIDER = {("cfg_tready", "min"): 0.25}

KINDS = {("in", "max"): "setup at inputs", ("in", "min"): "hold at inputs",
         ("out", "max"): "clock-to-output, max", ("out", "min"): "clock-to-output, min"}


def slacks(path):
    found = {}
    for line in open(path):
        port, side, clock, slack = line.rstrip("\n").split("\t")
        found[(port, side)] = (clock, float(slack))
    return found


def outputs(lib_text):
    return set(re.findall(r'pin\("([^"]+)"\) \{\s*direction : output;', lib_text))


failures = []
for corner in args.corners:
    try:
        flat = slacks("%s/ports_flat_%s.tsv" % (args.check, corner))
        derated = slacks("%s/ports_derated_%s.tsv" % (args.check, corner))
        model = slacks("%s/ports_model_%s.tsv" % (args.check, corner))
        lib_text = open("%s/bbrx_%s.lib" % (args.views, corner)).read()
    except OSError as error:
        failures.append("%s: %s" % (corner, error))
        continue
    driven = outputs(lib_text)

    # Reset ports are bounded by set_max_delay from the pin, which the model
    # turns into a check against the clock: listed, not judged.
    rows = {kind: [] for kind in KINDS}
    resets = []
    for key, (clock, slack) in sorted(flat.items()):
        port, side = key
        if key not in model:
            failures.append("%s: no arc for %s (%s) in the model" % (corner, port, side))
            continue
        if model[key][0] != clock:
            failures.append("%s: %s checked against %s in the model, %s flat" % (corner, port, model[key][0], clock))
        difference = model[key][1] - slack
        if port.startswith("rst_"):
            resets.append((port, side, slack, model[key][1]))
            continue
        direction = "out" if port in driven or re.sub(r"\[\d+\]$", "", port) in ("scan_out",) else "in"
        rows[(direction, side)].append((abs(difference), difference, port, slack, model[key][1]))
    for key in sorted(set(model) - set(flat)):
        failures.append("%s: arc for %s (%s) in the model only" % (corner, *key))

    print("views_compare: %s, slack with every port delay at zero (ns)" % corner)
    print("  %-22s %-5s %-16s %9s %9s %9s %9s" % ("check", "ports", "worst port", "flat", "model", "diff", "derated"))
    for kind, label in KINDS.items():
        tolerance = args.output_tolerance if kind[0] == "out" else args.input_tolerance
        ranked = sorted(rows[kind], reverse=True)
        bad = [row for row in ranked if row[0] > WIDER.get((row[2], kind[1]), tolerance)]
        for size, difference, port, flat_slack, model_slack in ranked[:args.rows]:
            print("  %-22s %5d %-16s %9.3f %9.3f %+9.3f %9.3f" % (label, len(ranked), port, flat_slack, model_slack,
                                                                difference, derated[(port, kind[1])][1]))
        for size, difference, port, flat_slack, model_slack in bad[:5]:
            failures.append("%s: %s %s differs by %+.3f ns" % (corner, label, port, difference))

    # Margin for on-chip variation that the model leaves out
    for side, label in (("max", "setup"), ("min", "hold")):
        margins = [(model[key][1] - derated[key][1], key[0]) for key in derated
                   if key[1] == side and key in model and not key[0].startswith("rst_")]
        if margins:
            print("  derates not in the model, %-5s largest %.3f ns at %s" % (label, *max(margins)))
    for port, side, flat_slack, model_slack in resets:
        print("  %-22s %5s %-16s %9.3f %9.3f %+9.3f" % ("reset, " + side, "", port, flat_slack, model_slack,
                                                         model_slack - flat_slack))

    # Insertion delay, rise at the clock pin
    for clock in re.findall(r'pin\("(clk_\w+)"\)', lib_text):
        block = lib_text[lib_text.index('pin("%s")' % clock):]
        values = {}
        for side in ("min", "max"):
            match = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)" % side,
                              block)
            if match is None:
                failures.append("%s: no %s insertion delay for %s" % (corner, side, clock))
            else:
                values[side] = float(match.group(1))
        if len(values) == 2:
            print("  insertion delay %-8s min %.3f max %.3f ns" % (clock, values["min"], values["max"]))

for failure in failures:
    print("views_compare: FAIL %s" % failure)
sys.exit(1 if failures else 0)
