#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : idle and SF 16 power against full load
# ============================================================================

# Activity comes from a gate-level Verilator run of the bench on the final
# netlist. The bench writes no files, so a wrapper top (power_dump) holds the
# bench as "bench" and dumps bench.dut. Verilator leaves nets that start with
# an underscore out of its traces unless --trace-underscore is given, and
# those are most nets of a synthesized netlist. The dump is SAIF, except for a
# flat netlist whose names hold a slash: read_saif cannot parse those names,
# and read_vcd can. OpenROAD reads the dump with the extracted typical SPEF
# and reports power with report_power.
#
# Each run is measured twice: over the whole run, and over the window that
# the bench gives in its FIGURE lines <run>_window_start_ns and
# <run>_window_end_ns. The limits apply to the window figures.

import argparse
import collections
import concurrent.futures
import fnmatch
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import threading

try:
    import odb
except ImportError:
    odb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.environ.get("BBRX_RESULTS", os.path.join(ROOT, "build/results/ihp-sg13g2/bbrx/base"))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
CORNER = "typ_1p20V_25C"

# Yosys builds no model for the clock gates, whose Liberty has a statetable.
# The latch is open while CLK is low, as in the kit's own model.
GATE_MODELS = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  reg    enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE, CLK;
  reg    enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

# Chip-rate logic (the specification, section 10), as instance name patterns
CHIP_RATE = ["u_fe/*", "u_rake/u_delay_line/*", "u_rake/g_finger*/u_finger/y_[iq]*"]


# Simulations and power sessions share this many processes
PROCESSES = 4


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Processes still running are killed on the first failure
running = set()
running_lock = threading.Lock()
stopping = threading.Event()


def run(command, timeout, **options):
    with running_lock:
        if stopping.is_set():
            fail("stopped after an earlier failure")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, **options)
        running.add(process)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.communicate()
        fail(f"timed out after {timeout} s: {' '.join(command[:3])} ...")
    finally:
        with running_lock:
            running.discard(process)
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


def stop_all():
    with running_lock:
        stopping.set()
        for process in running:
            process.kill()


# ----------------------------------------------------------------------------
# Clock classes of the instances (runs inside openroad -python)
# ----------------------------------------------------------------------------

def read_roles(path):
    """gate, flop, buffer, inverter or other for each Liberty cell, with its clock or data pin."""
    text = open(path, errors="replace").read()
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    roles = {}
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        body = body.split("test_cell", 1)[0]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():].split("pin (", 1)[0]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", rest, re.M)
            pins[pin[1]] = (direction[1] if direction else "", re.sub(r"[()\s]", "", function[1]) if function else "")
        inputs = [name for name, (way, _) in pins.items() if way == "input"]
        outputs = [function for name, (way, function) in pins.items() if way == "output"]
        clock = re.search(r"clocked_on\s*:\s*\"(\w+)\"", body)
        if "clock_gating_integrated_cell" in body:
            roles[match[1]] = ("gate", "CLK")
        elif re.search(r"\bff\s*\(", body):
            roles[match[1]] = ("flop", clock[1])
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in (inputs[0], f"!{inputs[0]}"):
            roles[match[1]] = ("buffer", inputs[0])
        else:
            roles[match[1]] = ("other", None)
    return roles


def hierarchical(name):
    return re.search(r"(?<!\\)[./]", name) is not None


def classify(args):
    """Clock tree, clock gates, ungated flops and macros by name, and an owner for each unnamed cell."""
    roles = read_roles(args.liberty)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    classes, roots = {}, []
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            classes[instance.getName()] = "macro"
            roots.append(instance)
            continue
        role, pin = roles.get(instance.getMaster().getName(), ("other", None))
        if role == "gate":
            classes[instance.getName()] = "gate"
        if role not in ("gate", "flop"):
            continue
        roots.append(instance)
        net, gated, tree = instance.findITerm(pin).getNet(), role == "gate", []
        while net is not None:
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if len(drivers) != 1:
                break
            driver = drivers[0].getInst()
            kind, data = roles.get(driver.getMaster().getName(), ("other", None))
            if kind == "gate":
                gated = True
                break
            if kind != "buffer":
                break
            tree.append(driver.getName())
            net = driver.findITerm(data).getNet()
        for name in tree:
            classes[name] = "tree"
        if role == "flop":
            classes[instance.getName()] = "gated flop" if gated else "ungated flop"

    # A flat netlist names only its registers by hierarchy. Each unnamed
    # cell is given to the first register or macro whose input cone holds it.
    owners = {}
    for root in sorted(roots, key=lambda instance: instance.getName()):
        if not hierarchical(root.getName()):
            continue
        stack = [root]
        while stack:
            for term in stack.pop().getITerms():
                if term.isOutputSignal() or term.getNet() is None or term.getSigType() in ("POWER", "GROUND"):
                    continue
                for driver in term.getNet().getITerms():
                    instance = driver.getInst()
                    name = instance.getName()
                    if not driver.isOutputSignal() or hierarchical(name) or name in owners or name in classes:
                        continue
                    if roles.get(instance.getMaster().getName(), ("other", None))[0] in ("flop", "gate"):
                        continue
                    owners[name] = root.getName()
                    stack.append(instance)
    with open(args.classify_to, "w") as handle:
        json.dump({"classes": classes, "owners": owners}, handle)


# ----------------------------------------------------------------------------
# Gate-level runs
# ----------------------------------------------------------------------------

# With window plusargs the dump opens at the window's start and the run ends
# at its end. Verilator ignores $dumpoff and $dumpon.
WRAPPER = """`timescale 1ns/1ps
module power_dump;
  {top} bench ();
  string file;
  real   start_ns;
  real   end_ns;
  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)) begin
        #(start_ns);
        $dumpvars(0, bench.dut);
        #(end_ns - start_ns);
        $display("{marker} %0.3f", $realtime);
        $finish;
      end else begin
        $dumpvars(0, bench.dut);
      end
    end
  end
endmodule
"""

WINDOW_END = "POWER_DUMP window closed at"


def build(args, design, macros, workdir):
    bench = design["bench"]
    files = [os.path.join(ROOT, name) for name in bench["files"]]
    memories = []
    for macro in macros:
        memories.append(os.path.join(KIT, "sg13g2_sram/verilog", f"{macro}.v"))
    if memories:
        memories += sorted(os.path.join(KIT, "sg13g2_sram/verilog", name)
                           for name in os.listdir(os.path.join(KIT, "sg13g2_sram/verilog")) if "core_behavioral" in name)
    for path in files + memories + [args.netlist]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Cells from Liberty, without delays: the kit's models clock through
    # delayed signals that only a timing simulator drives.
    models = os.path.join(workdir, "cell_models.v")
    result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {models}"],
                 args.timeout)
    if result.returncode or not os.path.isfile(models):
        fail(f"cell models failed:\n{result.stderr[-2000:]}")
    with open(models, "a") as handle:
        handle.write(GATE_MODELS)
    with open(os.path.join(workdir, "power_dump.sv"), "w") as handle:
        handle.write(WRAPPER.format(top=bench["top"], marker=WINDOW_END))

    # The memory arrays would fill the dump
    config = os.path.join(workdir, "trace.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for path in memories:
            handle.write(f"tracing_off -file \"{path}\"\n")
    command = ["verilator", "--binary", "--timing", "-j", str(PROCESSES),
               "--trace-saif" if args.dump == "saif" else "--trace", "--trace-underscore",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", "power_dump",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", os.path.join(workdir, "obj"),
               *[f"-I{os.path.join(ROOT, name)}" for name in bench.get("inc", [])],
               config, models, *memories, args.netlist, *files, os.path.join(workdir, "power_dump.sv")]
    result = run(command, args.timeout, cwd=workdir)
    if result.returncode:
        fail(f"verilator build failed:\n{result.stderr[-3000:]}")
    return os.path.join(workdir, "obj", "Vpower_dump")


def bench_run(args, binary, workdir, test, name, dump, window=None):
    """One gate-level run; gives its output lines without Verilator's own and the log."""
    command = [binary, f"+test={test}", f"+period_ns={args.period_ns}", f"+dump={dump}"]
    if window:
        command += [f"+window_start_ns={window[0]}", f"+window_end_ns={window[1]}"]
    if os.path.exists(dump):
        os.remove(dump)
    result = run(command, args.timeout, cwd=ROOT)
    log = os.path.join(workdir, f"{name}.log")
    open(log, "w").write(result.stdout + result.stderr)
    # Verilator's own report lines after $finish start with "- "
    lines = [line.strip() for line in result.stdout.strip().splitlines() if not line.startswith("- ")]
    if result.returncode:
        fail(f"gate-level run {name} ended with code {result.returncode}; see {log}")
    if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
        fail(f"run {name} wrote no {args.dump.upper()}")
    return lines, log


def window_of(test, lines, log):
    """Start and end of the run's window in ns, as the bench printed them."""
    window = []
    for edge in ("start", "end"):
        figure = f"{test}_window_{edge}_ns"
        values = [line.split()[2] for line in lines if re.fullmatch(rf"FIGURE {figure}\s+\S+", line)]
        if len(values) != 1:
            fail(f"run {test} printed {len(values)} FIGURE {figure} lines, not one; see {log}")
        try:
            float(values[0])
        except ValueError:
            fail(f"run {test}: FIGURE {figure} {values[0]} is no number")
        window.append(values[0])
    if not 0 <= float(window[0]) < float(window[1]):
        fail(f"run {test}: window {window[0]} to {window[1]} ns is empty")
    return window


def window_run(args, binary, workdir, test, name, dump, window, reference):
    """A run that dumps only the window; it must repeat the whole run up to there."""
    lines, log = bench_run(args, binary, workdir, test, name, dump, window)
    closed = [line for line in lines if line.startswith(WINDOW_END)]
    if len(closed) != 1:
        fail(f"run {name} ended before its window closed; see {log}")
    lines.remove(closed[0])
    if lines != reference[:len(lines)]:
        fail(f"run {name} differs from the whole run {test}; see {log}")


def measure(args, binary, libs, workdir, test, jobs):
    """Power of one bench run, over the whole run and over its window."""
    dump = os.path.join(workdir, f"{test}.{args.dump}")
    lines, log = jobs.submit(bench_run, args, binary, workdir, test, test, dump).result()
    if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"gate-level run {test} did not pass; see {log}")
    window = window_of(test, lines, log)
    if args.dump == "vcd":
        drop_reals(dump)
    whole = jobs.submit(power, args, test, dump, libs, workdir, args.split)

    # The dump opens and closes 1 ps ahead of the window's edges, so that the
    # transitions at its start are counted and those at its end are not.
    edges = [f"{max(float(time) - 0.001, 0.0):.6f}" for time in window]

    # read_vcd counts from the first time in the file and takes the first
    # values as no transition. Verilator's SAIF counts from time 0 with every
    # net low until the dump opens, so a dump opened and closed at the
    # window's start is taken away from one that closes at its end.
    windowed = os.path.join(workdir, f"{test}.window.{args.dump}")
    if args.dump == "vcd":
        jobs.submit(window_run, args, binary, workdir, test, f"{test}.window", windowed, edges, lines).result()
        drop_reals(windowed)
    else:
        closing = os.path.join(workdir, f"{test}.end.saif")
        opening = os.path.join(workdir, f"{test}.start.saif")
        runs = [jobs.submit(window_run, args, binary, workdir, test, f"{test}.end", closing, edges, lines),
                jobs.submit(window_run, args, binary, workdir, test, f"{test}.start", opening, [edges[0]] * 2, lines)]
        for job in runs:
            job.result()
        subtract_saif(closing, opening, windowed, float(window[1]) - float(window[0]))
    in_window = jobs.submit(power, args, f"{test}.window", windowed, libs, workdir, args.split)
    return window, whole.result(), in_window.result()


SAIF_COUNT = re.compile(r"\((DURATION|T0|T1|TZ|TX|TB|TC) (\d+)\)")
UNITS_S = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def subtract_saif(later, earlier, target, span_ns):
    """Activity between two SAIF dumps of one run, net by net."""
    scale = None
    with open(later, errors="replace") as first, open(earlier, errors="replace") as second, open(target, "w") as out:
        for upper, lower in itertools.zip_longest(first, second):
            if upper is None or lower is None or SAIF_COUNT.sub("", upper) != SAIF_COUNT.sub("", lower):
                fail(f"{later} and {earlier} do not list the same nets")
            timescale = re.search(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", upper)
            if timescale:
                scale = int(timescale[1]) * UNITS_S[timescale[2]]
            counts = iter(SAIF_COUNT.findall(lower))

            def difference(match):
                value = int(match[2]) - int(next(counts)[1])
                if value < 0:
                    fail(f"{later} holds less than {earlier}: {upper.strip()}")
                if match[1] == "DURATION" and (scale is None or abs(value * scale - span_ns * 1e-9) > 1.5 * scale):
                    fail(f"{target} lasts {value} units against a window of {span_ns} ns")
                return f"({match[1]} {value})"

            out.write(SAIF_COUNT.sub(difference, upper))


def drop_reals(path):
    """Remove real variables, which read_vcd cannot parse, from a VCD."""
    codes = set()
    with open(path, errors="replace") as source, open(path + ".tmp", "w") as target:
        for line in source:
            if line.startswith("r"):
                if line.split()[-1] in codes:
                    continue
            elif "$var real" in line:
                codes.add(line.split()[3])
                continue
            target.write(line)
    os.replace(path + ".tmp", path)


# ----------------------------------------------------------------------------
# Power of one run
# ----------------------------------------------------------------------------

SESSION = """
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
{spef}
set ::clock_tree_built 1
cd {root}
source {sdc}
cd {workdir}
set_propagated_clock [all_clocks]
read_{kind} -scope {scope} {dump}
report_activity_annotation
report_power -digits 6
{instances}
"""

READ_SPEF = """
sta::set_path_divider [lindex [exec grep -m1 {{^\\*DIVIDER}} {spef}] 1]
read_spef {spef}
sta::set_path_divider /
"""


def power(args, test, dump, libs, workdir, instances):
    table = os.path.join(workdir, f"{test}.instances")
    script = SESSION.format(
        libs=" ".join(libs), odb=args.odb, kind=args.dump, root=ROOT, sdc=args.sdc, workdir=workdir, dump=dump,
        scope=args.scope,
        spef=READ_SPEF.format(spef=args.spef) if args.spef != "none" else "",
        instances=f"report_power -digits 6 -instances [get_cells -hierarchical -filter \"is_hierarchical==0\" *] > {table}"
        if instances else "")
    path = os.path.join(workdir, f"{test}.tcl")
    open(path, "w").write(script)
    result = run(["openroad", "-exit", "-no_init", path], args.timeout, cwd=workdir)
    log = result.stdout + result.stderr
    open(os.path.join(workdir, f"{test}.power.log"), "w").write(log)
    if result.returncode or re.search(r"^Error", log, re.M):
        fail(f"power session for {test} failed; see {os.path.join(workdir, test + '.power.log')}")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", log, re.M)
        if not row:
            fail(f"no {group} row in the power report of {test}")
        groups[group] = [float(value) for value in row.groups()]
    annotated = re.search(rf"^{args.dump}\s+(\d+)", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", log, re.M)
    counted = int(annotated[1]) if annotated else 0
    missing = int(unannotated[1]) if unannotated else 0
    share = counted / (counted + missing) if counted + missing else 0
    return groups, share, table


def split(table, found, patterns):
    """C, K and S of the standard-cell power in watts (the specification, section 10), and the macros'."""
    classes = {name.replace("\\", ""): kind for name, kind in found["classes"].items()}
    owners = {name.replace("\\", ""): owner.replace("\\", "") for name, owner in found["owners"].items()}
    parts = collections.Counter()
    rows = 0
    for line in open(table):
        match = re.fullmatch(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*", line)
        if not match or not re.fullmatch(r"[-+.\deE]+", match[1]):
            continue
        internal, switching, leakage, total = (float(value) for value in match.groups()[:4])
        name = match[5].replace("\\", "")
        rows += 1
        kind = classes.get(name)
        if kind == "macro":
            parts["macro"] += total
            continue
        parts["K"] += leakage
        if kind in ("tree", "gate", "ungated flop"):
            parts["K"] += internal + switching
            continue
        path = re.sub(r"\.", "/", owners.get(name, name))
        if not hierarchical(path):
            parts["unowned"] += internal + switching
        if any(fnmatch.fnmatchcase(path, pattern) for pattern in patterns):
            parts["C"] += internal + switching
        else:
            parts["S"] += internal + switching
    if rows == 0:
        fail(f"no instance rows in {table}")
    return parts


def units(table, found):
    """Power of one run in watts by unit, with the clock tree, gates and ungated flops apart."""
    classes = {name.replace("\\", ""): kind for name, kind in found["classes"].items()}
    owners = {name.replace("\\", ""): owner.replace("\\", "") for name, owner in found["owners"].items()}
    rows = collections.Counter()
    for line in open(table):
        match = re.fullmatch(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*", line)
        if not match or not re.fullmatch(r"[-+.\deE]+", match[1]):
            continue
        name = match[5].replace("\\", "")
        kind = classes.get(name)
        if kind == "macro":
            continue
        if kind == "tree" or re.match(r"(clkbuf|clkload|delaybuf)", name):
            rows["clock tree"] += float(match[4])
            continue
        path = re.sub(r"\.", "/", owners.get(name, name))
        unit = re.match(r"(u_\w+)(/(u_\w+|g_\w+))?", path)
        label = re.sub(r"\[\d+\]", "", unit[0]) if unit else "other"
        if kind == "gate":
            label += " (gates)"
        elif kind == "ungated flop":
            label += " (ungated flops)"
        rows[label] += float(match[4])
    return rows


SCOPES = ("whole", "window")


def classes(args, target, workdir):
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--classify-to", target,
               "--odb", args.odb, "--liberty", args.liberty]
    result = run(command, args.timeout, cwd=workdir)
    if result.returncode or not os.path.isfile(target):
        fail(f"clock classes failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--spef", default=os.path.join(ROOT, f"build/signoff/bbrx/parasitics/{CORNER}.spef"),
                        help="typical SPEF, or none for a netlist without layout")
    parser.add_argument("--sdc", default=os.environ.get("SDC_FUNC", os.path.join(ROOT, "flow/constraints/bbrx_func.sdc")))
    parser.add_argument("--design", default=os.environ.get("BBRX_DESIGN", os.path.join(ROOT, "design.json")))
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--tests", default="workload,sf16,idle")
    parser.add_argument("--period-ns", help="default: the first clock of the design file")
    parser.add_argument("--scope", default="power_dump/bench/dut")
    parser.add_argument("--dump", choices=("auto", "saif", "vcd"), default="auto")
    parser.add_argument("--max-idle", type=float, default=0.15)
    parser.add_argument("--max-sf16", type=float, default=0.55)
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--split", action="store_true", help="also split full load into C, K and S")
    parser.add_argument("--chip-rate", default=",".join(CHIP_RATE), help="instance patterns of C")
    parser.add_argument("--workdir")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--classify-to", help=argparse.SUPPRESS)
    args = parser.parse_args(sys.argv[1:])
    args.tests = [test for test in args.tests.split(",") if test]

    if args.classify_to:
        classify(args)
        return
    for path in (args.odb, args.netlist, args.sdc, args.design, args.liberty):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("openroad", "verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    workdir = args.workdir or tempfile.mkdtemp(prefix="power_ratio.")
    os.makedirs(workdir, exist_ok=True)
    design = json.load(open(args.design))
    if "bench" not in design:
        fail(f"no bench in {args.design}")
    args.period_ns = args.period_ns or str((design.get("clocks") or [{"period_ns": 7.52}])[0]["period_ns"])

    # Typical parasitics: sign-off's when newer than the layout, else extracted here
    if args.spef != "none" and (not os.path.isfile(args.spef) or os.path.getmtime(args.spef) < os.path.getmtime(args.odb)):
        args.spef = os.path.join(workdir, f"{CORNER}.spef")
        rules = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/IHP_rcx_patterns.rules")
        script = os.path.join(workdir, "extract.tcl")
        open(script, "w").write(f"read_db {args.odb}\ndefine_process_corner -ext_model_index 0 X\n"
                                f"extract_parasitics -ext_model_file {rules}\nwrite_spef {args.spef}\n")
        result = run(["openroad", "-exit", "-no_init", script], args.timeout, cwd=workdir)
        # The name map ahead of the first net can exceed a megabyte
        if result.returncode or not os.path.isfile(args.spef) or not any(
                line.startswith("*D_NET") for line in open(args.spef, errors="replace")):
            fail(f"extraction failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    # Macros and their typical views
    listing = os.path.join(workdir, "macros.tcl")
    open(listing, "w").write(f"read_db {args.odb}\nforeach instance [[ord::get_db_block] getInsts] {{\n"
                             "  if {[[$instance getMaster] isBlock]} { puts \"MACRO [[$instance getMaster] getName]\" }\n}\n")
    result = run(["openroad", "-exit", "-no_init", listing], args.timeout, cwd=workdir)
    if result.returncode:
        fail(f"cannot read {args.odb}")
    macros = sorted(set(re.findall(r"^MACRO (\S+)", result.stdout, re.M)))
    libs = [args.liberty] + [os.path.join(KIT, "sg13g2_sram/lib", f"{macro}_{CORNER}.lib") for macro in macros]
    for lib in libs:
        if not os.path.isfile(lib):
            fail(f"missing {lib}")

    if args.dump == "auto":
        with open(args.netlist, errors="replace") as handle:
            args.dump = "vcd" if any(re.search(r"\\[^\s/]*/", line) for line in handle) else "saif"
    binary = build(args, design, macros, workdir)

    # Each run's chain of simulations and power sessions is a thread. The
    # processes themselves come from one pool.
    jobs = concurrent.futures.ThreadPoolExecutor(PROCESSES)
    chains = concurrent.futures.ThreadPoolExecutor(len(args.tests))
    classified = os.path.join(workdir, "classes.json")
    pending = {chains.submit(measure, args, binary, libs, workdir, test, jobs): test for test in args.tests}
    if args.split:
        pending[jobs.submit(classes, args, classified, workdir)] = "classes"
    done, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_EXCEPTION)
    if any(job.exception() for job in done):
        stop_all()
    chains.shutdown(cancel_futures=True)
    jobs.shutdown(cancel_futures=True)
    for job in done:
        job.result()
    results = {test: job.result() for job, test in pending.items() if test != "classes"}

    # Standard cells only: the macro and pad rows are left out
    windows, figures, shares, tables = {}, {}, {}, {}
    for test in args.tests:
        windows[test] = results[test][0]
        for scope, (groups, share, table) in zip(SCOPES, results[test][1:]):
            figures[scope, test] = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
            shares[scope, test] = share
            tables[scope, test] = table

    print(f"netlist             {args.netlist}")
    print(f"parasitics          {args.spef}")
    print(f"activity            {args.dump.upper()} of the bench runs")
    print(f"\n{'':12s} {'whole run':>21s} {'window':>21s}")
    print(f"{'run':12s} {'cells mW':>10s} {'annotated':>10s} {'cells mW':>10s} {'annotated':>10s}   window ns")
    for test in args.tests:
        print(f"{test:12s} {1e3 * figures['whole', test]:10.4f} {100 * shares['whole', test]:9.1f}% "
              f"{1e3 * figures['window', test]:10.4f} {100 * shares['window', test]:9.1f}%   "
              f"{windows[test][0]} to {windows[test][1]}")
    misses = [f"{test} activity ({scope}) covers {100 * shares[scope, test]:.1f}% of pins"
              for (scope, test) in shares if shares[scope, test] < args.min_annotated]
    if not figures.get(("whole", "workload")) or not figures.get(("window", "workload")):
        fail("no full-load (workload) figure")
    print(f"\n{'':22s} {'whole':>8s} {'window':>8s} {'limit':>7s}")
    for test, limit in (("idle", args.max_idle), ("sf16", args.max_sf16)):
        if test in args.tests:
            whole, window = (figures[scope, test] / figures[scope, "workload"] for scope in SCOPES)
            print(f"{test + ' / workload':22s} {100 * whole:6.2f} % {100 * window:6.2f} % {100 * limit:5.0f} %")
            if window > limit:
                misses.append(f"{test} is {100 * window:.2f}% of full load in the window, over {100 * limit:.0f}%")
    print("The limits apply to the window figures.")

    if args.split:
        found = json.load(open(classified))
        parts = {}
        for scope in SCOPES:
            parts[scope] = split(tables[scope, args.tests[0]], found, args.chip_rate.split(","))
            total = parts[scope]["C"] + parts[scope]["K"] + parts[scope]["S"]
            if abs(total - figures[scope, args.tests[0]]) > 0.01 * figures[scope, args.tests[0]]:
                fail(f"instance rows ({scope}) add up to {1e3 * total:.4f} mW "
                     f"against {1e3 * figures[scope, args.tests[0]]:.4f} mW")
            parts[scope]["sum"] = total
        print(f"\nSplit of {args.tests[0]} standard-cell power (the specification, section 10)")
        print(f"  {'':6s}" + "".join(f"{label:>24s}" for label in ("whole run", "window")))
        for part, meaning in (("C", "chip-rate logic"), ("K", "clock tree, gate pins, ungated flops, leakage"),
                              ("S", "the rest")):
            cells = [(1e3 * parts[scope][part], 100 * parts[scope][part] / parts[scope]["sum"]) for scope in SCOPES]
            print(f"  {part:6s}" + "".join(f"  {value:10.4f} mW {share:6.2f} %" for value, share in cells) + f"   {meaning}")
        ck = {scope: (parts[scope]["C"] + parts[scope]["K"]) / parts[scope]["sum"] for scope in SCOPES}
        estimate = {scope: ck[scope] + parts[scope]["S"] / parts[scope]["sum"] / 4 for scope in SCOPES}
        print(f"  {'C + K':6s}" + "".join(f"{100 * ck[scope]:22.2f} %" for scope in SCOPES) + "   limit 40 %")
        print(f"  {'+ S/4':6s}" + "".join(f"{100 * estimate[scope]:22.2f} %" for scope in SCOPES)
              + "   C + K + S/4, estimate of SF 16")
        print("  macros" + "".join(f"  {1e3 * parts[scope]['macro']:10.4f} mW {'':8s}" for scope in SCOPES)
              + "   not in the split")
        print(f"  S holds {1e3 * parts['whole']['unowned']:.4f} mW (whole run) and "
              f"{1e3 * parts['window']['unowned']:.4f} mW (window) of cells that no register or macro owns")

        table = {(scope, test): units(tables[scope, test], found) for scope, test in tables}
        columns = [(scope, test) for scope in SCOPES for test in args.tests]
        labels = sorted(table[columns[0]], key=lambda label: -table[columns[0]][label])
        print("\nStandard-cell power by unit, mW (cells owned through their register's input cone)")
        print(f"  {'':38s}{'whole run':>{10 * len(args.tests)}s}{'window':>{10 * len(args.tests)}s}")
        print(f"  {'unit':38s}" + "".join(f"{test:>10s}" for _, test in columns))
        for label in labels:
            print(f"  {label:38s}" + "".join(f"{1e3 * table[column][label]:10.3f}" for column in columns))
        if ck["window"] > 0.40:
            misses.append(f"C + K is {100 * ck['window']:.2f}% of full load in the window, over 40%")

    if misses:
        fail(", ".join(misses))
    print("POWER PASS: " + ", ".join(f"{test} {100 * figures['window', test] / figures['window', 'workload']:.2f}%"
                                     for test in args.tests if test != "workload") + " of full load in the windows")


try:
    main()
except Failure as failure:
    stop_all()
    print(f"POWER FAIL: {failure}")
    sys.exit(1)
