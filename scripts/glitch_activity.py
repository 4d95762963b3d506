#!/usr/bin/env python3
# ============================================================================
# glitch_activity.py : timed against zero-delay toggles of unit logic
# ============================================================================

# The ports of the design are recorded from an RTL run of the bench
# (Verilator) and replayed into the gate-level netlist in Icarus twice over
# the same cycles: once with the kit's cell models and an SDF of the layout
# (cell and wire delays, inertial), once with Liberty models and no delays.
# Both runs start at time 0, so no state has to be loaded. Toggles of the
# output nets of each unit's combinational cells are counted in both runs;
# cells belong to units through their register's input cone, as in the power
# figures.

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys
import concurrent.futures

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import glitch_partition as partition

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell")
LIBERTY = os.path.join(CELLS, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM = os.path.join(KIT, "sg13g2_sram")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
POWER_RATIO = os.path.join(ROOT, "scripts/power_ratio.py")
UNITS = "interp=u_fe/u_interp/*,derot=u_fe/u_derot/*,fingers=u_rake/g_finger*/u_finger/*"
VOLTAGE = 1.2


def log(message):
    print(message, flush=True)


def run(command, cwd, output, timeout):
    with open(output, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode:
        sys.exit(f"failed ({result.returncode}): {' '.join(command[:4])} ...; see {output}")


def gate_models():
    text = open(POWER_RATIO).read()
    return re.search(r'GATE_MODELS = """(.*?)"""', text, re.S)[1]


# ----------------------------------------------------------------------------
# Port stimulus from the RTL bench
# ----------------------------------------------------------------------------

PORT_DUMP = """`timescale 1ns/1ps
module port_dump;
  {top} bench ();
  string file;
  real   stop_ns;
  initial begin
    if ($value$plusargs("dump=%s", file) && $value$plusargs("stop_ns=%f", stop_ns)) begin
      $dumpfile(file);
      $dumpvars(1, bench.dut);
      #(stop_ns);
      $display("PORT_DUMP stopped at %0.3f", $realtime);
      $finish;
    end
  end
endmodule
"""


def build_recorder(args, macros, work):
    binary = os.path.join(work, "rtl", "obj", "Vport_dump")
    if os.path.isfile(binary):
        return binary
    os.makedirs(os.path.join(work, "rtl"), exist_ok=True)
    design = json.load(open(os.path.join(args.tree, "design.json")))
    bench = design["bench"]
    open(os.path.join(work, "rtl", "port_dump.sv"), "w").write(PORT_DUMP.format(top=bench["top"]))
    open(os.path.join(work, "rtl", "gate_models.v"), "w").write(gate_models())
    memories = [os.path.join(SRAM, "verilog", f"{macro}.v") for macro in macros]
    memories += sorted(os.path.join(SRAM, "verilog", name) for name in os.listdir(os.path.join(SRAM, "verilog"))
                       if "core_behavioral" in name and "_bm_bist" in name)
    files = [os.path.join(args.tree, name) for name in design["files"] + bench["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--trace", "--timescale", "1ns/1ps",
               "--top-module", "port_dump", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--Mdir", "obj", *[f"-I{os.path.join(args.tree, name)}" for name in bench.get("inc", [])],
               "gate_models.v", *memories, *files, "port_dump.sv"]
    log("building the RTL port recorder")
    run(command, os.path.join(work, "rtl"), os.path.join(work, "rtl", "build.log"), args.timeout)
    return binary


def record(args, binary, work, test, stop_ns):
    dump = os.path.join(work, f"{test}.ports.vcd")
    done = dump + ".done"
    if not os.path.isfile(done):
        output = os.path.join(work, f"{test}.rtl.log")
        run([binary, f"+test={test}", f"+period_ns={args.period_ns}", f"+dump={dump}", f"+stop_ns={stop_ns}"],
            args.tree, output, args.timeout)
        open(done, "w").close()
    return dump


def bench_window(args, binary, work, test):
    """The bench's own power window of the test, from a whole RTL run."""
    output = os.path.join(work, f"{test}.rtl_whole.log")
    if not os.path.isfile(output):
        run([binary, f"+test={test}", f"+period_ns={args.period_ns}"], args.tree, output, args.timeout)
    text = open(output).read()
    edges = [float(re.search(rf"^FIGURE {test}_window_{edge}_ns\s+(\S+)", text, re.M)[1]) for edge in ("start", "end")]
    return edges


def read_vcd(path, wanted=None):
    """Signals of a VCD as {name: (scope, width, [(time_ps, value)])}; values are strings."""
    signals, codes = {}, collections.defaultdict(list)
    scope, unit = [], 1
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$enddefinitions"):
                break
            if line.startswith("$timescale"):
                text = line
                while "$end" not in text:
                    text += next(handle)
                number, base = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text).groups()
                unit = int(number) * {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 1000, "ps": 1, "fs": 0.001}[base]
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                name = fields[4]
                key = (".".join(scope), name)
                if wanted is not None and not wanted(key):
                    continue
                signals[key] = (int(fields[2]), [])
                codes[fields[3]].append(key)
        time = 0
        for line in handle:
            first = line[:1]
            if first == "#":
                time = int(line[1:]) * unit
            elif first in "01xzXZ":
                for key in codes.get(line[1:].strip(), ()):
                    signals[key][1].append((time, line[0].lower()))
            elif first in "bB":
                value, code = line[1:].split()
                for key in codes.get(code, ()):
                    signals[key][1].append((time, value.lower()))
    return signals


# ----------------------------------------------------------------------------
# Netlist with plain names
# ----------------------------------------------------------------------------

# Icarus reads escaped SDF names as hierarchy, so every escaped name of the
# netlist and the SDF is replaced by a plain one.

class Names:
    def __init__(self):
        self.plain, self.used = {}, set()

    def __call__(self, name):
        if name not in self.plain:
            base = "n_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
            candidate, count = base, 0
            while candidate in self.used:
                count += 1
                candidate = f"{base}_{count}"
            self.used.add(candidate)
            self.plain[name] = candidate
        return self.plain[name]


def plain_netlist(netlist, target, names):
    """Writes the netlist with plain names; gives its top module's ports and cells."""
    text = open(netlist).read()
    text = re.sub(r"\\(\S+)", lambda match: names(match[1]), text)
    open(target, "w").write(text)
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for kind, width, body in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            size = abs(high - low) + 1
        for name in body.split(","):
            ports[name.strip()] = (kind, size, width.replace(" ", "") if width else "")
    cells = {}
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*(?:\[\d+\])?)\s*\)", body))
        cells[instance] = (master, pins)
    return header[1], ports, cells


def plain_sdf(sdf, target, names):
    """Writes the SDF with plain names, the typical value set to the maximum and no timing checks."""
    def instance(path):
        parts = re.split(r"(?<!\\)\.", path)
        return ".".join(names(part.replace("\\", "")) if "\\" in part else part for part in parts)

    def pin(path):
        parts = re.split(r"(?<!\\)\.", path)
        head, tail = ".".join(parts[:-1]), parts[-1]
        if not head:
            return tail
        return instance(head) + "." + tail

    depth = 0
    with open(sdf) as source, open(target, "w") as handle:
        for line in source:
            # Icarus performs no timing checks and warns on each block
            if depth or line.lstrip().startswith("(TIMINGCHECK"):
                depth += line.count("(") - line.count(")")
                continue
            line = re.sub(r"\(([-\d.]+)::([-\d.]+)\)", r"(\2:\2:\2)", line)
            line = re.sub(r"\(INSTANCE ([^)]+)\)", lambda match: f"(INSTANCE {instance(match[1])})", line)
            match = re.match(r"(\s*\(INTERCONNECT )(\S+) (\S+)(.*)", line, re.S)
            if match:
                line = f"{match[1]}{pin(match[2])} {pin(match[3])}{match[4]}"
            handle.write(line)


def write_sdf(args, work):
    target = os.path.join(work, "typ.sdf")
    if os.path.isfile(target):
        return target
    libraries = [args.liberty] + sorted(os.path.join(SRAM, "lib", name) for name in os.listdir(os.path.join(SRAM, "lib"))
                                        if name.endswith("_typ_1p20V_25C.lib"))
    script = os.path.join(work, "sdf.tcl")
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [f"read_db {args.odb}", f"read_spef {args.spef}", "set ::clock_tree_built 1"]
    if args.sdc:
        lines += [f"cd {args.tree}", f"source {args.sdc}", f"cd {work}", "set_propagated_clock [all_clocks]"]
    lines += [f"write_sdf -divider . -digits 4 -no_timestamp {target}.part", f"file rename -force {target}.part {target}"]
    open(script, "w").write("\n".join(lines) + "\n")
    log("writing the SDF")
    run(["openroad", "-exit", "-no_init", script], work, os.path.join(work, "sdf.log"), args.timeout)
    return target


def clock_arrival(args, work):
    """Mean arrival of each clock at its registers in ns, as the constraints measure it."""
    target = os.path.join(work, "latency.log")
    if not os.path.isfile(target):
        libraries = [args.liberty] + sorted(os.path.join(SRAM, "lib", name) for name in os.listdir(os.path.join(SRAM, "lib"))
                                            if name.endswith("_typ_1p20V_25C.lib"))
        lines = [f"read_liberty {path}" for path in libraries]
        lines += [f"read_db {args.odb}", f"read_spef {args.spef}", "set ::clock_tree_built 1",
                  f"cd {args.tree}", f"source {args.sdc}", f"cd {work}", "set_propagated_clock [all_clocks]"]
        lines += [f"puts \"MEASURE {clock} [lindex [::clock_arrival::measure {clock}] 2]\"" for clock in DOMAINS]
        script = os.path.join(work, "latency.tcl")
        open(script, "w").write("\n".join(lines) + "\n")
        log("measuring clock arrival")
        run(["openroad", "-exit", "-no_init", script], work, target + ".part", args.timeout)
        os.rename(target + ".part", target)
    shifts = {}
    for clock, values in re.findall(r"^MEASURE (\w+) (.*)$", open(target).read(), re.M):
        numbers = [float(value) for value in re.findall(r"[-\d.]+(?:e[-+]?\d+)?", values.split(None, 1)[1] if " " in values else values)]
        if numbers:
            mean = sum(numbers) / len(numbers)
            shifts[clock] = mean * 1e9 if mean < 1e-6 else mean
    return shifts


# ----------------------------------------------------------------------------
# Cell roles and owners
# ----------------------------------------------------------------------------

def liberty_pins(path):
    """Input pin capacitance and output pins of each cell, in farads."""
    text = open(path, errors="replace").read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)", text)
    scale = float(unit[1]) * {"ff": 1e-15, "pf": 1e-12}[unit[2].lower()] if unit else 1e-12
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    cells = {}
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        body = body.split("test_cell", 1)[0]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():].split("pin (", 1)[0]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", rest, re.M)
            pins[pin[1]] = (direction[1] if direction else "", float(capacitance[1]) * scale if capacitance else 0.0)
        cells[match[1]] = pins
    return cells


def classes(args, work):
    if args.classes:
        return json.load(open(args.classes))
    target = os.path.join(work, "classes.json")
    if not os.path.isfile(target):
        log("classifying cells")
        run(["openroad", "-python", "-exit", POWER_RATIO, "--classify-to", target, "--odb", args.odb,
             "--liberty", args.liberty], work, os.path.join(work, "classes.log"), args.timeout)
    return json.load(open(target))


def spef_caps(path):
    """Total capacitance of each net in farads, by its name in the SPEF."""
    caps, names = {}, {}
    scale = 1e-12
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1e-15, "PF": 1e-12}[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                caps[names.get(net, net).replace("\\", "")] = float(total) * scale
    return caps


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

HARNESS = """`timescale 1ns/1ps
module glitch_top;
{declarations}

  {top} dut (
{connections}
  );

  initial begin
`ifdef TIMED
    $sdf_annotate("{sdf}", dut);
`endif
    #({start_ns});
    $dumpfile(`DUMP);
{dumps}
    #({length_ns});
    $display("GLITCH_TOP window closed at %0.3f", $realtime);
    $finish;
  end

  initial begin
{stimulus}
  end
endmodule
"""


# The sample and MAC inputs are constrained against the mean clock arrival at
# the registers, while the bench drives them against the clock at the port.
# Each input is replayed later by its clock's insertion delay, as it would
# arrive from a source clocked with the block.
DOMAINS = {"clk_core": ("smp_data", "smp_valid", "smp_cs", "rst_core_n"),
           "clk_mac": ("cfg_tdata", "cfg_tvalid", "cfg_tlast", "dout_tready", "rst_mac_n")}


def harness(target, top, ports, signals, sdf, start_ns, length_ns, nets, shifts=None):
    declarations, connections, events = [], [], []
    delay = {name: round(1000 * (shifts or {}).get(clock, 0.0)) for clock, names in DOMAINS.items() for name in names}
    by_name = {name: trace for (scope, name), trace in signals.items()}
    for name, (kind, size, width) in ports.items():
        if kind == "input":
            declarations.append(f"  reg  {width:8s} {name};")
            trace = by_name.get(name)
            if trace is None:
                sys.exit(f"input {name} is not in the recorded ports")
            for time, value in trace[1]:
                events.append((time + delay.get(name, 0) if time else 0, name, size, value))
        else:
            declarations.append(f"  wire {width:8s} {name};")
        connections.append(f"    .{name}({name})")
    events.sort(key=lambda event: event[0])
    lines, now = [], 0
    for time, name, size, value in events:
        if time > now:
            lines.append(f"    #{(time - now) / 1000:.3f};")
            now = time
        lines.append(f"    {name} = {size}'b{value};")
    dumps = [f"    $dumpvars(0, dut.{net});" for net in nets]
    dumps += [f"    $dumpvars(0, {name});" for name, (kind, _, _) in ports.items() if kind == "output"]
    dumps = "\n".join(dumps)
    open(target, "w").write(HARNESS.format(declarations="\n".join(declarations), top=top,
                                           connections=",\n".join(connections), sdf=sdf, start_ns=start_ns,
                                           length_ns=length_ns, dumps=dumps, stimulus="\n".join(lines)))


def timed_models(work):
    """The kit's cell models at 1 ps resolution, which SDF values need."""
    targets = []
    for name in ("sg13g2_udp.v", "sg13g2_stdcell.v"):
        target = os.path.join(work, name)
        text = open(os.path.join(CELLS, "verilog", name)).read()
        open(target, "w").write(re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns/1ps", text))
        targets.append(target)
    return targets


def zero_models(args, work):
    target = os.path.join(work, "liberty_models.v")
    if not os.path.isfile(target):
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {target}.part"],
            work, os.path.join(work, "models.log"), args.timeout)
        text = "`timescale 1ns/1ps\n" + open(target + ".part").read() + gate_models()
        open(target, "w").write(text)
    return [target]


def simulate(args, work, test, mode, sources, netlist, memories, bench):
    dump = os.path.join(work, f"{test}.{mode}.vcd")
    binary = os.path.join(work, f"{test}.{mode}.vvp")
    output = os.path.join(work, f"{test}.{mode}.log")
    if os.path.isfile(output) and "GLITCH_TOP window closed" in open(output, errors="replace").read():
        return dump
    command = ["iverilog", "-g2012", "-o", binary, "-s", "glitch_top", f"-DDUMP=\"{dump}\""]
    if mode == "timed":
        command += ["-gspecify", "-DTIMED"]
    command += [bench, netlist, *sources, *memories]
    run(command, work, os.path.join(work, f"{test}.{mode}.build.log"), args.timeout)
    run(["vvp", "-n", binary], work, output, args.timeout)
    os.remove(binary)
    return dump


# ----------------------------------------------------------------------------
# Toggle counting
# ----------------------------------------------------------------------------

def toggles(path):
    """Transitions between 0 and 1 of each net, taking each net's last value in a time step."""
    counts = {}
    for (scope, name), (width, trace) in read_vcd(path, lambda key: ".dut" in key[0] + ".").items():
        last, previous_time, settled, count = None, None, None, 0
        for time, value in trace:
            if time != previous_time and last is not None:
                if settled in "01" and last in "01" and last != settled:
                    count += 1
                settled = last
            if previous_time is None:
                settled = value
            last, previous_time = value, time
        if last is not None and settled is not None and settled in "01" and last in "01" and last != settled:
            count += 1
        counts[name] = counts.get(name, 0) + count
    return counts


def changes(trace, times):
    """Value of a trace at each of the given times."""
    values, index, value = [], 0, None
    for time in times:
        while index < len(trace) and trace[index][0] <= time:
            value = trace[index][1]
            index += 1
        values.append(value)
    return values


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", default=ROOT, help="repository whose RTL and bench drive the ports")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", help="layout, for the SDF and the cell owners")
    parser.add_argument("--spef", help="typical SPEF, for the SDF and net capacitance")
    parser.add_argument("--sdf", help="typical SDF; written from --odb and --spef when absent")
    parser.add_argument("--sdc", help="constraints for the SDF (input slews, loads)")
    parser.add_argument("--classes", help="classes JSON of power_ratio.py; made from --odb when absent")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--units", default=UNITS, help="name=pattern[|pattern],... over instance paths")
    parser.add_argument("--tests", default="sf16,workload")
    parser.add_argument("--start-ns", default="", help="test=ns,... ; default: --offset into the bench's window")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--offset", type=float, default=0.02, help="start as a share of the bench's window")
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--input-shift", default="", help="clock=ns,... ; default: mean clock arrival from --odb, --spef, --sdc")
    parser.add_argument("--period-ns", type=float, default=7.52)
    parser.add_argument("--power", default="", help="test=instance power table,... (report_power -instances)")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--timeout", type=int, default=6 * 3600)
    args = parser.parse_args()
    work = os.path.abspath(args.workdir)
    os.makedirs(work, exist_ok=True)
    tests = [test for test in args.tests.split(",") if test]
    starts = dict(item.split("=") for item in args.start_ns.split(",") if item)
    tables = dict(item.split("=") for item in args.power.split(",") if item)
    units = {}
    for item in args.units.split(","):
        name, patterns = item.split("=")
        units[name] = patterns.split("|")

    names = Names()
    netlist = os.path.join(work, "netlist.v")
    top, ports, cells = plain_netlist(args.netlist, netlist, names)
    top = re.search(r"module\s+(\w+)", open(netlist).read())[1]
    original = {plain: name for name, plain in names.plain.items()}
    macros = sorted({master for master, _ in cells.values() if master.startswith("RM_IHPSG13")})
    pins = liberty_pins(args.liberty)

    # Owners of the cells, as in the power figures
    found = classes(args, work)
    kinds = {name.replace("\\", ""): kind for name, kind in found["classes"].items()}
    owners = {name.replace("\\", ""): owner.replace("\\", "") for name, owner in found["owners"].items()}
    members = collections.defaultdict(lambda: {"logic": [], "flops": []})
    for instance, (master, connections) in cells.items():
        name = original.get(instance, instance)
        kind = kinds.get(name)
        if kind in ("tree", "gate", "macro"):
            continue
        path = owners.get(name, name).replace(".", "/")
        for unit, patterns in units.items():
            if any(fnmatch.fnmatchcase(path, pattern) for pattern in patterns):
                outputs = [net for pin, net in connections.items()
                           if pins.get(master, {}).get(pin, ("", 0))[0] == "output" and net]
                members[unit]["flops" if kind and "flop" in kind else "logic"] += [(instance, net) for net in outputs]
                break
    nets = sorted({re.sub(r"\[\d+\]$", "", net) for unit in members.values() for group in unit.values()
                   for _, net in group})

    # Load of each net: wire from the SPEF, pins from Liberty
    load = collections.Counter()
    if args.spef:
        wire = spef_caps(args.spef)
        for net in {net for unit in members.values() for group in unit.values() for _, net in group}:
            load[net] += wire.get(original.get(net, net), 0.0)
        wanted = set(load)
        for instance, (master, connections) in cells.items():
            for pin, net in connections.items():
                if net in wanted:
                    direction, capacitance = pins.get(master, {}).get(pin, ("", 0.0))
                    if direction == "input":
                        load[net] += capacitance

    # Stimulus and both runs of each test
    if args.sdf:
        sdf = args.sdf
    else:
        if not (args.odb and args.spef):
            sys.exit("--sdf or both --odb and --spef are needed")
        sdf = write_sdf(args, work)
    plain = os.path.join(work, "plain.sdf")
    if not os.path.isfile(plain):
        plain_sdf(sdf, plain, names)
    outputs_of = {master: {pin for pin, (way, _) in table.items() if way == "output"} for master, table in pins.items()}
    grouped = os.path.join(work, "grouped.v")
    scope_of, group_of = partition.split(netlist, grouped, outputs_of)
    timed_sdf = os.path.join(work, "grouped.sdf")
    partition.fold(plain, timed_sdf, group_of)
    netlist = grouped
    nets = [f"{scope_of[net]}.{net}" if scope_of.get(net) else net for net in nets]
    memories = [os.path.join(SRAM, "verilog", f"{macro}.v") for macro in macros]
    memories += sorted(os.path.join(SRAM, "verilog", name) for name in os.listdir(os.path.join(SRAM, "verilog"))
                       if "core_behavioral" in name and ("_bm_bist" in name))
    recorder = build_recorder(args, macros, work)
    if args.input_shift:
        shifts = {clock: float(value) for clock, value in (item.split("=") for item in args.input_shift.split(","))}
    elif args.odb and args.spef and args.sdc:
        shifts = clock_arrival(args, work)
    else:
        sys.exit("--input-shift or --odb, --spef and --sdc are needed")
    log(f"inputs replayed later by {shifts} ns")
    sources = {"timed": timed_models(work), "zero": zero_models(args, work)}

    # Stimulus of every test, then all simulations in one pool
    plans = {}
    for test in tests:
        if test in starts:
            start = float(starts[test])
        else:
            window = bench_window(args, recorder, work, test)
            start = window[0] + args.offset * (window[1] - window[0])
        start = round(start / args.period_ns) * args.period_ns
        length = args.cycles * args.period_ns
        ports_vcd = record(args, recorder, work, test, start + length + 10 * args.period_ns)
        recorded = read_vcd(ports_vcd, lambda key: key[0].endswith("bench.dut") and key[1] in ports)
        bench = os.path.join(work, f"{test}.glitch_top.v")
        harness(bench, top, ports, recorded, timed_sdf, f"{start:.3f}", f"{length:.3f}", nets, shifts)
        plans[test] = (start, length, recorded, bench)
    with concurrent.futures.ThreadPoolExecutor(args.processes) as pool:
        jobs = {(test, mode): pool.submit(simulate, args, work, test, mode, sources[mode], netlist, memories,
                                          plans[test][3])
                for mode in ("timed", "zero") for test in tests}
        dumps = {key: job.result() for key, job in jobs.items()}
    results = {}
    for test in tests:
        start, length, recorded, _ = plans[test]
        counts = {mode: toggles(dumps[test, mode]) for mode in ("zero", "timed")}
        results[test] = (start, length, recorded, counts)

        # Outputs against the RTL run, sampled 0.5 ns ahead of each rising edge of clk_mac
        clock = next(trace for (scope, name), trace in recorded.items() if name == "clk_mac")[1]
        samples = [time - 500 for time, value in clock if value == "1" and start * 1000 < time - 500 < (start + length) * 1000]
        for mode in ("zero", "timed"):
            gate = read_vcd(dumps[test, mode], lambda key: key[0] == "glitch_top")
            compared = differing = 0
            for (scope, name), (width, trace) in gate.items():
                reference = next((value[1] for key, value in recorded.items() if key[1] == name), None)
                if reference is None:
                    continue
                for ours, theirs in zip(changes(trace, samples), changes(reference, samples)):
                    compared += 1
                    if ours is None or theirs is None or (ours.lstrip("0") or "0") != (theirs.lstrip("0") or "0"):
                        differing += 1
            log(f"{test} {mode}: outputs differ from RTL in {differing} of {compared} samples")

    # Report
    report = {}
    print(f"\nnetlist   {args.netlist}\nsdf       {sdf}\nunits     {args.units}")
    for test in tests:
        start, length, recorded, counts = results[test]
        seconds = length * 1e-9
        print(f"\n{test}: {args.cycles} cycles from {start:.3f} ns")
        print(f"{'unit':10s} {'group':6s} {'nets':>6s} {'zero':>9s} {'timed':>9s} {'ratio':>7s} "
              f"{'C*zero pJ':>10s} {'C*timed pJ':>11s} {'cap ratio':>9s} {'extra uW':>9s}")
        for unit in units:
            for group in ("logic", "flops"):
                entries = members[unit][group]
                zero = timed = 0
                energy = {"zero": 0.0, "timed": 0.0}
                for _, net in entries:
                    key = net
                    for mode, table in (("zero", counts["zero"]), ("timed", counts["timed"])):
                        value = table.get(key, 0)
                        energy[mode] += 0.5 * VOLTAGE ** 2 * load[net] * value
                    zero += counts["zero"].get(key, 0)
                    timed += counts["timed"].get(key, 0)
                ratio = timed / zero if zero else float("nan")
                cap_ratio = energy["timed"] / energy["zero"] if energy["zero"] else float("nan")
                extra = (energy["timed"] - energy["zero"]) / seconds
                report[test, unit, group] = dict(nets=len(entries), zero=zero, timed=timed, ratio=ratio,
                                                 energy_zero=energy["zero"], energy_timed=energy["timed"],
                                                 cap_ratio=cap_ratio, extra_switching_w=extra)
                print(f"{unit:10s} {group:6s} {len(entries):6d} {zero:9d} {timed:9d} {ratio:7.3f} "
                      f"{1e12 * energy['zero']:10.3f} {1e12 * energy['timed']:11.3f} {cap_ratio:9.3f} {1e6 * extra:9.2f}")

        # Unit logic power of the zero-delay power figures, scaled by the toggle ratio
        if test in tables:
            logic = collections.Counter()
            cell_of = {original.get(instance, instance): unit for unit in units
                       for instance, _ in members[unit]["logic"]}
            for line in open(tables[test]):
                match = re.fullmatch(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*", line)
                if not match or not re.fullmatch(r"[-+.\deE]+", match[1]):
                    continue
                unit = cell_of.get(match[5].replace("\\", ""))
                if unit:
                    logic[unit] += float(match[1]) + float(match[2])
            print(f"logic power of the units in {tables[test]} (zero delay, whole window), scaled by the ratios")
            for unit in units:
                entry = report[test, unit, "logic"]
                print(f"  {unit:10s} {1e6 * logic[unit]:9.2f} uW  x ratio {entry['ratio']:.3f} -> "
                      f"+{1e6 * logic[unit] * (entry['ratio'] - 1):.2f} uW, x cap ratio {entry['cap_ratio']:.3f} -> "
                      f"+{1e6 * logic[unit] * (entry['cap_ratio'] - 1):.2f} uW")
                entry["logic_power_w"] = logic[unit]

    json.dump({f"{test}/{unit}/{group}": value for (test, unit, group), value in report.items()},
              open(os.path.join(work, "glitch_report.json"), "w"), indent=1)


if __name__ == "__main__":
    main()
