# ============================================================================
# glitch_partition.py : flat netlist into groups, SDF with wire delays folded
# ============================================================================

# Icarus looks up each SDF instance by a linear search of its scope, which
# takes hours for 65,000 cells in one module. The standard cells are moved
# into submodules of a few hundred cells each. Wire delays are added to the
# IOPATH delays of the receiving pin, so no INTERCONNECT entry has to cross a
# module boundary.

import collections
import re

CELL = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", re.M | re.S)
NET = re.compile(r"(?<![.\w])([A-Za-z_]\w*)(\[\d+\])?")


def split(netlist, target, outputs_of, size=256):
    """Writes the grouped netlist; gives {net: scope} for every net and {instance: group}."""
    text = open(netlist).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    body = text[module.end():text.rindex("endmodule")]
    declarations, cells, others = [], [], []
    position = 0
    for match in CELL.finditer(body):
        master = match[1]
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        between = body[position:match.start()]
        others.append(between)
        if master.startswith("sg13g2_"):
            cells.append(match)
        else:
            others.append(match[0])
        position = match.end()
    others.append(body[position:])
    top_text = "".join(others)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", top_text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (kind, width.replace(" ", "") if width else "")
    top_nets = set()
    for line in top_text.splitlines():
        line = line.strip()
        if line.startswith(("wire", "input", "output", "inout")):
            continue
        for name, _ in NET.findall(re.sub(r"^\s*\w+\s+\w+\s*\(", "", line)):
            if name not in ("assign", "endmodule"):
                top_nets.add(name)
    top_nets |= set(ports)

    # Cells in order of the netlist, a group every size cells
    group_of, users, driver = {}, collections.defaultdict(set), {}
    pins_of = {}
    for index, match in enumerate(cells):
        group = index // size
        group_of[match[2]] = group
        pins = re.findall(r"\.(\w+)\s*\(\s*([A-Za-z_]\w*)(\[\d+\])?\s*\)", match[3])
        pins_of[match[2]] = pins
        for pin, net, bit in pins:
            users[net].add(group)
            if pin in outputs_of.get(match[1], ()):
                driver[net] = group
    scope = {}
    for net, groups in users.items():
        scope[net] = f"g{next(iter(groups))}" if len(groups) == 1 and net not in top_nets else ""
    for net in top_nets:
        scope.setdefault(net, "")

    # Group modules
    texts = collections.defaultdict(list)
    for match in cells:
        texts[group_of[match[2]]].append(match[0])
    out = ["`timescale 1ns/1ps"]
    instances = []
    for group in sorted(texts):
        nets = sorted({net for match in cells[group * size:(group + 1) * size] for _, net, _ in pins_of[match[2]]})
        external = [net for net in nets if not scope[net]]
        lines = [f"module bbrx_group{group} ({', '.join(external)});"]
        for net in external:
            kind = "output" if driver.get(net) == group else "input"
            width = ports.get(net, ("", ""))[1]
            lines.append(f"  {kind} {width} {net};")
        for net in nets:
            if scope[net]:
                lines.append(f"  wire {net};")
        lines += texts[group]
        lines.append("endmodule")
        out.append("\n".join(lines))
        instances.append(f"  bbrx_group{group} g{group} ({', '.join(f'.{net}({net})' for net in external)});")
    wires = sorted(net for net in set(users) | top_nets if not scope.get(net) and net not in ports)
    header = text[:module.end()]
    top = [header]
    top += [line for line in top_text.splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
    top += [f"  wire {net};" for net in wires]
    top += [line for line in top_text.splitlines() if line.strip() and not re.match(r"\s*(input|output|inout|wire)\b", line)]
    top += instances
    top.append("endmodule")
    out.append("\n".join(top))
    open(target, "w").write("\n".join(out) + "\n")
    return scope, {name: f"g{group}" for name, group in group_of.items()}


def triple(text, add):
    values = [float(value) if value else None for value in text.split(":")]
    return ":".join("" if value is None else f"{value + add:.4f}" for value in values)


def fold(source, target, group_of):
    """SDF with group paths, wire delays added to the receiving pin's IOPATHs, no COND or timing checks."""
    wire = {}
    text = open(source).read()
    for sink, rise, fall in re.findall(r"\(INTERCONNECT \S+ (\S+) \(([^)]*)\) \(([^)]*)\)\)", text):
        instance, _, pin = sink.rpartition(".")
        wire[instance, pin] = (max(float(value) for value in rise.split(":") if value),
                               max(float(value) for value in fall.split(":") if value))
    out = []
    for block in re.finditer(r"\(CELL\s*\(CELLTYPE \"(\w+)\"\)\s*\(INSTANCE ([^)]*)\)(.*?)\n \)", text, re.S):
        master, instance, rest = block[1], block[2].strip(), block[3]
        # Icarus cannot parse bus pins of the memories, and no unit of interest reads them
        if not instance or not master.startswith("sg13g2_"):
            continue
        paths = []
        for condition, pin, output, rise, fall in re.findall(
                r"(\(COND [^\n]*\n\s*)?\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)", rest):
            if condition:
                continue
            added = wire.get((instance, re.sub(r"[()]|posedge |negedge ", "", pin)), (0.0, 0.0))
            paths.append(f"    (IOPATH {pin} {output} ({triple(rise, added[0]) if rise else ''}) "
                         f"({triple(fall, added[1]) if fall else ''}))")
        if not paths:
            continue
        path = f"{group_of[instance]}.{instance}" if instance in group_of else instance
        out.append(f" (CELL (CELLTYPE \"{master}\") (INSTANCE {path})\n  (DELAY (ABSOLUTE\n" + "\n".join(paths) + "\n  )))")
    header = re.search(r"\(DELAYFILE.*?\(TIMESCALE [^)]*\)", text, re.S)[0]
    header = re.sub(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE)[^)]*\)", "", header)
    open(target, "w").write(header + "\n" + "\n".join(out) + "\n)\n")
