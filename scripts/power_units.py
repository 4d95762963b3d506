#!/usr/bin/env python3
# ============================================================================
# power_units.py : power of each unit at SF 4 and SF 16
# ============================================================================

# power_units.py NETLIST WORKDIR [--whole] [--idle]
#
# WORKDIR is the folder of a 'power_ratio.py --split' run. Its per-instance
# tables of the workload and sf16 runs, and of the idle run with --idle, are
# summed by unit, over the power windows unless --whole is given, and
# printed as the table of the specification, section 10.1.

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description="Power of each unit from power_ratio.py's instance tables.")
parser.add_argument("netlist", help="final netlist (6_final.v)")
parser.add_argument("workdir", help="work folder of power_ratio.py --split")
parser.add_argument("--whole", action="store_true", help="whole runs instead of the power windows")
parser.add_argument("--idle", action="store_true", help="add the sum of each unit in the idle run")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Units, in the order of the specification's table
# ----------------------------------------------------------------------------

FINGER_SYMBOL_RATE = r"(op_[iq]|digits_[iq]|est_|mrc_valid|fresh|gclk_operand|gclk_est|u_gate_operand|u_gate_est)"
UNITS = [
    ("Interpolator",                    r"u_fe[./]u_interp"),
    ("Derotator",                       r"u_fe[./]u_derot"),
    ("NCO",                             r"u_fe[./]u_nco"),
    ("Delay line",                      r"u_rake[./]u_delay_line"),
    ("Fingers, operands and estimates", r"u_rake[./]g_finger.*" + FINGER_SYMBOL_RATE),
    ("Fingers, window and despread",    r"u_rake[./]g_finger"),
    ("Early-late pair",                 r"u_rake[./]u_early_late"),
    ("Combiner and phase detector",     r"u_rake[./](u_combiner|u_phase_det)"),
    ("Searcher",                        r"u_rake[./]u_searcher"),
    ("Loop filters",                    r"u_fe[./](u_timing_loop|u_carrier_loop)"),
    ("Viterbi decoder",                 r"u_vit"),
    ("Output stage",                    r"u_out"),
    ("Control and configuration",       r"(u_ctrl|u_cfg|u_rst|u_mac_rst|u_core_rst)"),
]
ORDER = ["Interpolator", "Derotator", "NCO", "Delay line", "Fingers, window and despread", "Early-late pair",
         "Fingers, operands and estimates", "Combiner and phase detector", "Searcher", "Loop filters",
         "Viterbi decoder", "Output stage", "Control and configuration"]
TRUNK = "Clock trunk"


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def fail(message):
    print("power_units: FAIL " + message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

masters = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", open(args.netlist, errors="replace").read(), re.M):
    masters[match[2].replace("\\", "")] = match[1]
if not masters:
    fail("no cells in " + args.netlist)

found = json.load(open(f"{args.workdir}/classes.json"))
classes = {name.replace("\\", ""): kind for name, kind in found["classes"].items()}
owners = {name.replace("\\", ""): owner.replace("\\", "") for name, owner in found["owners"].items()}

flops = collections.Counter()
for name, kind in classes.items():
    if kind.endswith("flop"):
        flops[unit_of(name)] += 1

# ----------------------------------------------------------------------------
# Power by unit: clock (tree branch and gates), registers, logic
# ----------------------------------------------------------------------------


def by_unit(test):
    path = f"{args.workdir}/{test}.instances" if args.whole else f"{args.workdir}/{test}.window.instances"
    rows = collections.defaultdict(collections.Counter)
    read = 0
    for line in open(path):
        match = re.fullmatch(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*", line)
        if not match or not re.fullmatch(r"[-+.\deE]+", match[1]):
            continue
        read += 1
        total = 1e3 * float(match[4])
        name = match[5].replace("\\", "")
        kind = classes.get(name)
        if kind == "macro":
            continue
        if kind == "tree" or re.match(r"(clkbuf|clkload|delaybuf)", name):
            rows[unit_of(name) or TRUNK]["clock"] += total
            continue
        unit = unit_of(owners.get(name, name)) or TRUNK
        if kind == "gate":
            rows[unit]["clock"] += total
        elif re.match(r"sg13g2_s?df", masters.get(name, "")):
            rows[unit]["regs"] += total
        else:
            rows[unit]["logic"] += total
    if read == 0:
        fail("no instance rows in " + path)
    return rows


full = by_unit("workload")
sf16 = by_unit("sf16")
idle = by_unit("idle") if args.idle else None

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

widths = (31, 5, 5, 5, 5, 5, 5, 5, 5, 5) + ((5,) if args.idle else ())
rule = " ".join("=" * width for width in widths)
dash = " ".join("-" * width for width in widths)


def line(cells):
    return " ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                    for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()


print(rule)
print(line(["", "", "", "", "SF 4", "", "", "", "SF 16", "", "Idle"]))
print(dash)
print(line(["Unit", "Flops", "Clock", "Regs", "Logic", "Sum", "Clock", "Regs", "Logic", "Sum", "Sum"]))
print(rule)
for unit in ORDER + [TRUNK]:
    cells = [unit, flops[unit] if unit != TRUNK else ""]
    for rows in (full, sf16):
        row = rows[unit]
        if unit == TRUNK:
            cells += ["%.2f" % row["clock"], "", "", "%.2f" % sum(row.values())]
        else:
            cells += ["%.2f" % row[part] for part in ("clock", "regs", "logic")] + ["%.2f" % sum(row.values())]
    if idle is not None:
        cells.append("%.2f" % sum(idle[unit].values()))
    print(line(cells))
print(dash)
total_full = sum(sum(row.values()) for row in full.values())
total_sf16 = sum(sum(row.values()) for row in sf16.values())
totals = ["Total", sum(flops.values()), "", "", "", "%.2f" % total_full, "", "", "", "%.2f" % total_sf16]
if idle is not None:
    totals.append("%.2f" % sum(sum(row.values()) for row in idle.values()))
print(line(totals))
print(rule)
print("power_units: SF 16 / full load %.2f%% (%s)" % (100 * total_sf16 / total_full, "whole runs" if args.whole else "windows"))
