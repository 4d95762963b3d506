#!/usr/bin/env -S openroad -python -exit
# ============================================================================
# gating_share.py : share of flops clocked through a clock gate
# ============================================================================

import argparse
import collections
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.environ.get("BBRX_RESULTS", os.path.join(ROOT, "build/results/ihp-sg13g2/bbrx/base"))
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
MIN_SHARE = 0.85


def fail(message):
    print(f"GATING FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell classes from Liberty
# ----------------------------------------------------------------------------

def read_cells(path):
    """Class of each cell (flop, latch, gate, buffer, inverter, logic) and its clock pin."""
    text = open(path, errors="replace").read()
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    cells = {}
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        body = body.split("test_cell", 1)[0]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", rest.split("pin (", 1)[0], re.M)
            pins.setdefault(pin[1], (direction[1] if direction else "", re.sub(r"[()\s]", "", function[1]) if function else ""))
        inputs = [name for name, (way, _) in pins.items() if way == "input"]
        outputs = [(name, function) for name, (way, function) in pins.items() if way == "output"]
        clock = re.search(r"clocked_on\s*:\s*\"(\w+)\"", body)
        if "clock_gating_integrated_cell" in body:
            kind = "gate"
        elif re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] == inputs[0]:
            kind = "buffer"
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] in (f"!{inputs[0]}", f"{inputs[0]}'"):
            kind = "inverter"
        else:
            kind = "logic"
        cells[match[1]] = (kind, clock[1] if clock else None, inputs[0] if len(inputs) == 1 else None)
    return cells


# ----------------------------------------------------------------------------
# Clock source of each flop
# ----------------------------------------------------------------------------

def clock_source(net, cells, cache):
    """Walk back through buffers and inverters to the gate or port that drives the net."""
    seen = []
    found = None
    while net is not None and found is None:
        if net.getName() in cache:
            found = cache[net.getName()]
            break
        seen.append(net.getName())
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        ports = [term for term in net.getBTerms() if term.getIoType() in ("INPUT", "INOUT")]
        if ports and not drivers:
            found = ("port", ports[0].getName())
        elif len(drivers) != 1:
            found = ("undriven" if not drivers else "multiple", net.getName())
        else:
            instance = drivers[0].getInst()
            kind, _, data = cells.get(instance.getMaster().getName(), ("unknown", None, None))
            if kind in ("buffer", "inverter"):
                net = instance.findITerm(data).getNet()
                if net is None:
                    found = ("undriven", instance.getName())
            elif kind == "gate":
                found = ("gate", instance.getName())
            else:
                found = (kind, instance.getName())
    if found is None:
        found = ("undriven", seen[-1] if seen else "?")
    for name in seen:
        cache[name] = found
    return found


def prefix(name, depth):
    parts = [part for part in re.split(r"(?<!\\)[./]", name) if part]
    return "/".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--min-share", type=float, default=MIN_SHARE)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels in the ungated list")
    args = parser.parse_args(sys.argv[1:])

    for path in (args.odb, args.liberty):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    cells = read_cells(args.liberty)
    if not any(kind == "flop" for kind, _, _ in cells.values()):
        fail(f"no flop cell read from {args.liberty}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    if database.getChip() is None:
        fail(f"cannot read {args.odb}")
    block = database.getChip().getBlock()

    # Classify every instance
    counts = collections.Counter()
    gated, ungated, unknown = [], [], []
    cache = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName() not in cells:
            if master.isBlock():
                counts["macro"] += 1
            elif master.isCore():
                unknown.append(f"{instance.getName()} ({master.getName()})")
            continue
        kind, clock, _ = cells[master.getName()]
        counts[kind] += 1
        if kind != "flop":
            continue
        term = instance.findITerm(clock)
        source = clock_source(term.getNet() if term else None, cells, cache)
        (gated if source[0] == "gate" else ungated).append((instance.getName(), source))
    if unknown:
        fail(f"{len(unknown)} core instances have no Liberty cell, e.g. {unknown[0]}")

    total = len(gated) + len(ungated)
    if total == 0:
        fail(f"no flop found in {args.odb}")
    share = len(gated) / total

    # Report
    print(f"netlist             {args.odb}")
    print(f"flops               {total:8d}")
    print(f"gated flops         {len(gated):8d}   behind {len({source[1] for _, source in gated})} clock gates")
    print(f"ungated flops       {len(ungated):8d}")
    print(f"latches             {counts['latch']:8d}   not counted")
    print(f"macros              {counts['macro']:8d}   not counted")
    print(f"gated share         {100 * share:8.2f} %   limit {100 * args.min_share:.2f} % at least")
    if ungated:
        print("\nUngated flops by hierarchy")
        groups = collections.Counter()
        sources = collections.defaultdict(collections.Counter)
        for name, (kind, driver) in ungated:
            groups[prefix(name, args.depth)] += 1
            sources[prefix(name, args.depth)][f"{kind} {driver}"] += 1
        for group, count in groups.most_common():
            clocks = ", ".join(f"{source} ({number})" for source, number in sources[group].most_common(3))
            print(f"  {group:40s} {count:6d}   from {clocks}")
    strays = [(name, source) for name, source in ungated if source[0] != "port"]
    if strays:
        print(f"\n{len(strays)} ungated flops are clocked from neither a gate nor a port, e.g. {strays[0][0]} from {strays[0][1]}")

    if share < args.min_share:
        print(f"GATING FAIL: {100 * share:.2f} % of flops are gated, below {100 * args.min_share:.2f} %")
        sys.exit(1)
    print(f"GATING PASS: {100 * share:.2f} % of flops are gated")


main()
