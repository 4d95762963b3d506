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

import argparse
import collections
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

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


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def run(command, timeout, **options):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"timed out after {timeout} s: {' '.join(command[:3])} ...")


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

WRAPPER = """`timescale 1ns/1ps
module power_dump;
  {top} bench ();
  string file;
  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
"""


def simulate(args, design, macros, workdir):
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
        handle.write(WRAPPER.format(top=bench["top"]))

    # The memory arrays would fill the dump
    config = os.path.join(workdir, "trace.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for path in memories:
            handle.write(f"tracing_off -file \"{path}\"\n")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--trace-saif" if args.dump == "saif" else "--trace",
               "--trace-underscore",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", "power_dump",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", os.path.join(workdir, "obj"),
               *[f"-I{os.path.join(ROOT, name)}" for name in bench.get("inc", [])],
               config, models, *memories, args.netlist, *files, os.path.join(workdir, "power_dump.sv")]
    build = run(command, args.timeout, cwd=workdir)
    if build.returncode:
        fail(f"verilator build failed:\n{build.stderr[-3000:]}")
    dumps = {}
    for test in args.tests:
        dump = os.path.join(workdir, f"{test}.{args.dump}")
        result = run([os.path.join(workdir, "obj", "Vpower_dump"), f"+test={test}", f"+period_ns={args.period_ns}",
                      f"+dump={dump}"], args.timeout, cwd=ROOT)
        log = os.path.join(workdir, f"{test}.log")
        open(log, "w").write(result.stdout + result.stderr)
        # Verilator's own report lines after $finish start with "- "
        lines = [line for line in result.stdout.strip().splitlines() if not line.startswith("- ")]
        if result.returncode or not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in result.stdout:
            fail(f"gate-level run {test} did not pass; see {log}")
        if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
            fail(f"run {test} wrote no {args.dump.upper()}")
        if args.dump == "vcd":
            drop_reals(dump)
        dumps[test] = dump
    return dumps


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
    dumps = simulate(args, design, macros, workdir)
    figures, shares, tables = {}, {}, {}
    for test in args.tests:
        groups, shares[test], tables[test] = power(args, test, dumps[test], libs, workdir, args.split)
        # Standard cells only: the macro and pad rows are left out
        figures[test] = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]

    print(f"netlist             {args.netlist}")
    print(f"parasitics          {args.spef}")
    print(f"activity            {args.dump.upper()} of the bench runs")
    print(f"{'run':12s} {'cells mW':>10s} {'annotated':>10s}")
    for test in args.tests:
        print(f"{test:12s} {1e3 * figures[test]:10.4f} {100 * shares[test]:9.1f}%")
    misses = [f"{test} activity covers {100 * shares[test]:.1f}% of pins" for test in args.tests
              if shares[test] < args.min_annotated]
    full = figures.get("workload")
    if not full:
        fail("no full-load (workload) figure")
    for test, limit in (("idle", args.max_idle), ("sf16", args.max_sf16)):
        if test in figures:
            ratio = figures[test] / full
            print(f"{test + ' / workload':22s} {100 * ratio:6.2f} %   limit {100 * limit:.0f} %")
            if ratio > limit:
                misses.append(f"{test} is {100 * ratio:.2f}% of full load, over {100 * limit:.0f}%")

    if args.split:
        classified = os.path.join(workdir, "classes.json")
        result = run(["openroad", "-python", "-exit", os.path.abspath(__file__), "--classify-to", classified,
                      "--odb", args.odb, "--liberty", args.liberty], args.timeout, cwd=workdir)
        if result.returncode or not os.path.isfile(classified):
            fail(f"clock classes failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        parts = split(tables[args.tests[0]], json.load(open(classified)), args.chip_rate.split(","))
        whole = parts["C"] + parts["K"] + parts["S"]
        if abs(whole - figures[args.tests[0]]) > 0.01 * figures[args.tests[0]]:
            fail(f"instance rows add up to {1e3 * whole:.4f} mW against {1e3 * figures[args.tests[0]]:.4f} mW")
        print(f"\nSplit of {args.tests[0]} standard-cell power (the specification, section 10)")
        for part, meaning in (("C", "chip-rate logic"), ("K", "clock tree, gate pins, ungated flops, leakage"),
                              ("S", "the rest")):
            print(f"  {part}  {1e3 * parts[part]:10.4f} mW  {100 * parts[part] / whole:6.2f} %   {meaning}")
        print(f"  C + K               {100 * (parts['C'] + parts['K']) / whole:6.2f} %   limit 40 %")
        print(f"  C + K + S/4         {100 * (parts['C'] + parts['K'] + parts['S'] / 4) / whole:6.2f} %   "
              "estimate of SF 16")
        print(f"  macros  {1e3 * parts['macro']:10.4f} mW   not in the split")
        print(f"  S holds {1e3 * parts['unowned']:.4f} mW of cells that no register or macro owns")
        found = json.load(open(classified))
        table = {test: units(tables[test], found) for test in args.tests}
        labels = sorted(table[args.tests[0]], key=lambda label: -table[args.tests[0]][label])
        print("\nStandard-cell power by unit, mW (cells owned through their register's input cone)")
        print(f"  {'unit':38s}" + "".join(f"{test:>10s}" for test in args.tests))
        for label in labels:
            print(f"  {label:38s}" + "".join(f"{1e3 * table[test][label]:10.3f}" for test in args.tests))
        if parts["C"] + parts["K"] > 0.40 * whole:
            misses.append(f"C + K is {100 * (parts['C'] + parts['K']) / whole:.2f}% of full load, over 40%")

    if misses:
        fail(", ".join(misses))
    print("POWER PASS: " + ", ".join(f"{test} {100 * figures[test] / full:.2f}%" for test in args.tests if test != "workload"))


main()
