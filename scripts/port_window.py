#!/usr/bin/env python3
# ============================================================================
# port_window.py : sample-bus window and MAC output times from the views
# ============================================================================

import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SAMPLE_PORTS = [("smp_data", 96), ("smp_valid", 0), ("smp_cs", 0)]
MAC_PORTS = [("dout_tdata", 32), ("dout_tvalid", 0), ("dout_tlast", 0), ("dout_tuser", 0)]
READY_PORTS = [("cfg_tready", 0)]


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{$')
GROUP_CLOSE = re.compile(r'^\}\s*;?$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*("[^"]*"|[^";{}]+?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
COMMENT = re.compile(r'^/\*.*\*/$')


def read_liberty(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ViewError("cannot read %s: %s" % (path, error.strerror))

    root = Group("file", path, 0)
    stack = [root]
    pending = ""
    start = 0
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        if pending:
            text = pending + " " + text
        else:
            start = number
        if text.endswith("\\"):
            pending = text[:-1].strip()
            continue
        pending = ""
        if not text or COMMENT.match(text):
            continue

        match = GROUP_OPEN.match(text)
        if match:
            group = Group(match.group(1), match.group(2), start)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        if GROUP_CLOSE.match(text):
            if len(stack) == 1:
                raise ViewError("%s:%d: unmatched '}'" % (path, start))
            stack.pop()
            continue
        match = COMPLEX.match(text)
        if match:
            stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2))
            continue
        match = SIMPLE.match(text)
        if match:
            stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2).strip('"'))
            continue
        raise ViewError("%s:%d: unparsed line: %s" % (path, start, raw.strip()))

    if pending or len(stack) != 1:
        raise ViewError("%s: file ends inside group %s" % (path, stack[-1].kind))
    return root


def numbers(text, where):
    values = []
    for item in re.findall(r'"([^"]*)"', text):
        for field in item.split(","):
            try:
                values.append(float(field))
            except ValueError:
                raise ViewError("%s: not a number: %r" % (where, field.strip()))
    if not values:
        raise ViewError("%s: empty table" % where)
    return values


# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

def cell_pins(library, path):
    cells = [cell for lib in library.find("library") for cell in lib.find("cell")]
    if len(cells) != 1:
        raise ViewError("%s: %d cells, expected one" % (path, len(cells)))
    pins = {}
    for group in cells[0].children:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.name] = pin
    return pins


def port_bits(ports):
    for name, width in ports:
        if width:
            for bit in range(width):
                yield "%s[%d]" % (name, bit)
        else:
            yield name


def arcs(pins, port, clock, kind, path):
    if port not in pins:
        raise ViewError("%s: no pin %s" % (path, port))
    found = [timing for timing in pins[port].find("timing")
             if timing.attributes.get("related_pin") == [clock]
             and timing.attributes.get("timing_type") == [kind]]
    if not found:
        raise ViewError("%s: no %s arc from %s at %s" % (path, kind, clock, port))
    return found


def table(arc, kind, port, path):
    tables = arc.find(kind)
    if len(tables) != 1:
        raise ViewError("%s: %s at %s has %d %s tables" % (path, arc.kind, port, len(tables), kind))
    return tables[0]


def constraint(pins, port, clock, kind, path):
    """Worst entry of the rise and fall constraint tables."""
    worst = None
    for arc in arcs(pins, port, clock, kind, path):
        for side in ("rise_constraint", "fall_constraint"):
            entry = table(arc, side, port, path)
            values = numbers(" ".join(entry.attributes.get("values", [])), "%s %s %s" % (path, port, side))
            worst = max(values) if worst is None else max(worst, max(values))
    return worst


def at_load(entry, templates, load, where):
    index = entry.attributes.get("index_1")
    if index is None:
        if entry.name not in templates:
            raise ViewError("%s: no template %s" % (where, entry.name))
        template = templates[entry.name]
        if template.attributes.get("variable_1") != ["total_output_net_capacitance"]:
            raise ViewError("%s: template %s is not indexed by load" % (where, entry.name))
        index = template.attributes.get("index_1")
    if "index_2" in entry.attributes:
        raise ViewError("%s: two-dimensional table not supported" % where)
    values = numbers(" ".join(entry.attributes.get("values", [])), where)
    if entry.name == "scalar":
        return values[0]
    loads = numbers(" ".join(index), where)
    if len(loads) != len(values):
        raise ViewError("%s: %d loads for %d values" % (where, len(loads), len(values)))
    if not loads[0] <= load <= loads[-1]:
        raise ViewError("%s: load %.4f pF outside %.4f to %.4f" % (where, load, loads[0], loads[-1]))
    for i in range(len(loads) - 1):
        if loads[i] <= load <= loads[i + 1]:
            share = (load - loads[i]) / (loads[i + 1] - loads[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[-1]


def output_times(library, pins, ports, clock, load, path):
    templates = {template.name: template
                 for lib in library.find("library") for template in lib.find("lu_table_template")}
    times = []
    for port in port_bits(ports):
        for arc in arcs(pins, port, clock, "rising_edge", path):
            for side in ("cell_rise", "cell_fall"):
                times.append((at_load(table(arc, side, port, path), templates, load,
                                      "%s %s %s" % (path, port, side)), port))
    return min(times), max(times)


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def sdc_figures(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError("cannot read %s: %s" % (path, error.strerror))
    period = re.search(r"^create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)", text, re.M)
    load = re.search(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", text, re.M)
    if period is None or load is None:
        raise ViewError("%s: no %s" % (path, "clk_core period" if period is None else "output load"))
    return float(period.group(1)), float(load.group(1))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sample-bus window and MAC output times from the hand-off views.")
    parser.add_argument("views", help="folder with bbrx.sdc and bbrx_CORNER.lib")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    period, load = sdc_figures(os.path.join(args.views, "bbrx.sdc"))
    falling = period / 2

    results = {}
    for corner in args.corners:
        path = os.path.join(args.views, "bbrx_%s.lib" % corner)
        library = read_liberty(path)
        pins = cell_pins(library, path)

        setup = max((constraint(pins, port, "clk_core", "setup_rising", path), port)
                    for port in port_bits(SAMPLE_PORTS))
        hold = max((constraint(pins, port, "clk_core", "hold_rising", path), port)
                   for port in port_bits(SAMPLE_PORTS))
        outputs = output_times(library, pins, MAC_PORTS, "clk_mac", load, path)
        ready = output_times(library, pins, READY_PORTS, "clk_mac", load, path)
        results[corner] = (setup, hold, outputs, ready)

    print("port_window: %s, clk_core %.2f ns, outputs at %.3f pF" % (args.views, period, load))
    print()
    print("Sample bus, stable at the pins around the rising edge of clk_core (worst bit)")
    print("  %-16s %-30s %-30s %s" % ("corner", "stable from", "stable until", "may change"))
    for corner, (setup, hold, outputs, ready) in results.items():
        print("  %-16s %-30s %-30s %.2f to %.2f ns" % (
            corner, "%.2f ns before (%s)" % setup, "%.2f ns after (%s)" % hold, hold[0], period - setup[0]))

    print()
    print("Launch on the falling edge of clk_core at the pin (%.2f ns)" % falling)
    print("  %-16s %-16s %-20s %s" % ("corner", "edge in interval", "delay to the pin", ""))
    late = []
    for corner, (setup, hold, outputs, ready) in results.items():
        first = max(0.0, hold[0] - falling)
        last = period - setup[0] - falling
        inside = hold[0] <= falling <= period - setup[0]
        late.append((last, corner))
        print("  %-16s %-16s %.2f to %.2f ns      %s" % (corner, "yes" if inside else "no", first, last,
                                                       "meets" if first <= last else "FAILS"))
    limit = min(late)
    print("  at every corner: up to %.2f ns from the falling edge (%s)" % limit)
    print("  rising-edge launch: no earlier than %s after the edge" %
          ", ".join("%.2f ns (%s)" % (results[corner][1][0], corner) for corner in results))

    print()
    print("Outputs after the clk_mac edge at the pin")
    print("  %-16s %-24s %s" % ("corner", "dout_*", "cfg_tready"))
    for corner, (setup, hold, outputs, ready) in results.items():
        print("  %-16s %.2f to %.2f ns          %.2f to %.2f ns" % (
            corner, outputs[0][0], outputs[1][0], ready[0][0], ready[1][0]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print("port_window: FAIL %s" % error, file=sys.stderr)
        sys.exit(1)
