#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : shift patterns through every scan chain
# ============================================================================

import argparse
import collections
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
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell")
LIBERTY = os.path.join(KIT, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
PERIOD_NS = 40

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


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell roles from Liberty
# ----------------------------------------------------------------------------

def read_cells(path):
    """Role and pins of each cell: scan flop, latch, buffer, inverter, gate or other."""
    text = open(path, errors="replace").read()
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    cells = {}
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        main, _, test = body.partition("test_cell")
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", main):
            rest = main[pin.end():].split("pin (", 1)[0]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", rest, re.M)
            pins[pin[1]] = (direction[1] if direction else "", re.sub(r"[()\s]", "", function[1]) if function else "")
        inputs = [name for name, (way, _) in pins.items() if way == "input"]
        outputs = [name for name, (way, _) in pins.items() if way == "output"]
        signals = dict((name, kind) for name, kind in
                       re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?signal_type\s*:\s*\"?(\w+)", test))
        cell = {"role": "other", "inputs": inputs, "outputs": outputs}
        if "clock_gating_integrated_cell" in main:
            clock = [name for name in inputs if re.search(
                rf"pin\s*\(\s*\"?{name}\"?\s*\)\s*\{{[^}}]*?clock_gate_clock_pin\s*:\s*true", main)]
            cell.update(role="gate", clock=clock[0] if clock else "CLK")
        elif test and re.search(r"\bff\s*\(", main):
            cell.update(role="scan",
                        scan_in=[name for name, kind in signals.items() if kind == "test_scan_in"],
                        scan_out={name: kind.endswith("inverted") for name, kind in signals.items()
                                  if kind.startswith("test_scan_out")},
                        clock=re.search(r"clocked_on\s*:\s*\"(\w+)\"", main)[1])
        elif re.search(r"\bff\s*\(", main):
            cell.update(role="flop", clock=re.search(r"clocked_on\s*:\s*\"(\w+)\"", main)[1])
        elif re.search(r"\blatch\s*\(", main):
            data = re.search(r"data_in\s*:\s*\"(\w+)\"", main)
            cell.update(role="latch", data=data[1] if data else "D",
                        through={name: pins[name][1] == "IQN" for name in outputs})
        elif len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]][1] in (inputs[0], f"!{inputs[0]}"):
            cell.update(role="inverter" if pins[outputs[0]][1].startswith("!") else "buffer")
        elif len(inputs) == 2 and len(outputs) == 1 and pins[outputs[0]][1] in (
                f"{inputs[0]}*{inputs[1]}", f"{inputs[1]}*{inputs[0]}",
                f"{inputs[0]}&{inputs[1]}", f"{inputs[1]}&{inputs[0]}"):
            cell.update(role="and")
        cells[match[1]] = cell
    return cells


# ----------------------------------------------------------------------------
# Chain trace on the database (runs inside openroad -python)
# ----------------------------------------------------------------------------

def trace(args):
    cells = read_cells(args.liberty)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    result = {"ports": [], "macros": {}, "chains": [], "errors": [], "flops": []}
    holds = dict(item.split("=") for item in args.hold.split(",") if item)

    for port in block.getBTerms():
        if port.getSigType() not in ("POWER", "GROUND"):
            result["ports"].append((port.getName(), port.getIoType()))
    for instance in block.getInsts():
        master = instance.getMaster()
        if cells.get(master.getName(), {}).get("role") in ("scan", "flop"):
            result["flops"].append(instance.getName())
        if master.isBlock() and master.getName() not in result["macros"]:
            result["macros"][master.getName()] = [(term.getName(), term.getIoType()) for term in master.getMTerms()
                                                  if term.getSigType() not in ("POWER", "GROUND")]

    def clock_root(net):
        """Port at the root of a clock net, through buffers, inverters and gates."""
        for _ in range(200):
            if net is None:
                return "?"
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if not drivers:
                ports = [port.getName() for port in net.getBTerms()]
                return ports[0] if ports else "?"
            instance = drivers[0].getInst()
            cell = cells.get(instance.getMaster().getName(), {})
            if cell.get("role") in ("buffer", "inverter"):
                net = instance.findITerm(cell["inputs"][0]).getNet()
            elif cell.get("role") == "gate":
                net = instance.findITerm(cell["clock"]).getNet()
            else:
                return f"{instance.getName()} ({instance.getMaster().getName()})"
        return "?"

    def next_stage(net):
        """Scan-in pins and output ports reached from a net through buffers, inverters and lockup latches."""
        found, queue, seen = [], [(net, False)], set()
        while queue:
            net, inverted = queue.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for port in net.getBTerms():
                if port.getIoType() == "OUTPUT":
                    found.append(("port", port.getName(), inverted))
            for term in net.getITerms():
                if term.isOutputSignal():
                    continue
                instance, pin = term.getInst(), term.getMTerm().getName()
                cell = cells.get(instance.getMaster().getName(), {})
                role = cell.get("role")
                if role == "scan" and pin in cell["scan_in"]:
                    found.append(("flop", instance, inverted))
                elif role in ("buffer", "inverter"):
                    output = instance.findITerm(cell["outputs"][0]).getNet()
                    queue.append((output, inverted ^ (role == "inverter")))
                elif role == "and":
                    # An AND gate passes the chain when its other input is a
                    # port held high in shift, as the scan-out gates are
                    other = [name for name in cell["inputs"] if name != pin][0]
                    if holds.get(clock_root(instance.findITerm(other).getNet())) == "1":
                        queue.append((instance.findITerm(cell["outputs"][0]).getNet(), inverted))
                elif role == "latch" and pin == cell["data"]:
                    for name, negated in cell["through"].items():
                        queue.append((instance.findITerm(name).getNet(), inverted ^ negated))
        return found

    for index in range(args.chains):
        scan_in, scan_out = args.scan_in.format(index), args.scan_out.format(index)
        port = block.findBTerm(scan_in)
        if port is None or block.findBTerm(scan_out) is None:
            result["errors"].append(f"chain {index}: no port {scan_in if port is None else scan_out}")
            continue
        chain = {"index": index, "flops": [], "inverted": False, "clocks": []}
        net, inverted, visited = port.getNet(), False, set()
        while True:
            found = next_stage(net)
            flops = [entry for entry in found if entry[0] == "flop"]
            ends = [entry for entry in found if entry[0] == "port" and entry[1] == scan_out]
            if len(flops) + len(ends) != 1:
                what = ", ".join(entry[1] if entry[0] == "port" else entry[1].getName() for entry in found) or "nothing"
                after = chain["flops"][-1] if chain["flops"] else scan_in
                result["errors"].append(f"chain {index}: after {after} the chain reaches {what}")
                break
            kind, target, negated = (flops or ends)[0]
            inverted ^= negated
            if kind == "port":
                chain["inverted"] = inverted
                result["chains"].append(chain)
                break
            if target.getName() in visited:
                result["errors"].append(f"chain {index}: loop at {target.getName()}")
                break
            visited.add(target.getName())
            chain["flops"].append(target.getName())
            cell = cells[target.getMaster().getName()]
            clock = clock_root(target.findITerm(cell["clock"]).getNet())
            if clock not in chain["clocks"]:
                chain["clocks"].append(clock)
            outputs = [(name, negated) for name, negated in cell["scan_out"].items()
                       if target.findITerm(name).getNet() is not None]
            if len(outputs) != 1:
                result["errors"].append(f"chain {index}: {target.getName()} drives {len(outputs)} scan outputs")
                break
            net = target.findITerm(outputs[0][0]).getNet()
            inverted ^= outputs[0][1]

    with open(args.trace_to, "w") as handle:
        json.dump(result, handle)


# ----------------------------------------------------------------------------
# Shift bench
# ----------------------------------------------------------------------------

def buses(ports):
    """Ports grouped into vectors: name -> (direction, width or None)."""
    grouped = collections.OrderedDict()
    for name, direction in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        old = grouped.get(base, (direction, None))
        grouped[base] = (direction, None if bit is None else max(bit, old[1] or 0))
    return grouped


def stub(name, pins):
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {'input ' if direction == 'INPUT' else 'output'} logic "
                            f"{'' if width is None else f'[{width}:0] '}{base}"
                            for base, (direction, width) in buses(pins).items()))
    lines.append(");")
    lines += [f"  assign {base} = '0;" for base, (direction, _) in buses(pins).items() if direction == "OUTPUT"]
    lines.append("endmodule\n")
    return "\n".join(lines)


def bench(top, ports, chains, cycles, clocks, holds, args):
    declared = []
    for base, (direction, width) in buses(ports).items():
        vector = "" if width is None else f"[{width}:0] "
        declared.append(f"  {'logic' if direction == 'INPUT' else 'wire '} {vector}{base};")
    drive = "\n".join(f"      {args.scan_in.format(chain)} = pattern({chain}, n);" for chain in chains)
    sample = "\n".join(f"      seen[{chain}][n] = {args.scan_out.format(chain)};" for chain in chains)
    inputs = [base for base, (direction, _) in buses(ports).items() if direction == "INPUT"]
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declared)}

  localparam int CYCLES = {cycles};
  localparam int ALTERNATING = {args.alternating};
  bit seen [{max(chains) + 1}][CYCLES];

  {top} dut (.*);

  // Alternating bits first, then an eight-bit counter shifted out LSB first
  function automatic bit pattern(int chain, int n);
    int count;
    if (n < ALTERNATING) begin
      return bit'((n + chain) % 2);
    end
    count = (n - ALTERNATING) / 8 + 37 * chain;
    return bit'((count >> ((n - ALTERNATING) % 8)) & 1);
  endfunction

  initial begin
{chr(10).join(f"    {base} = '0;" for base in inputs)}
{chr(10).join(f"    {name} = 1'b{value};" for name, value in holds.items())}
    for (int n = 0; n < CYCLES; n++) begin
{sample}
{drive}
      #{PERIOD_NS / 2};
{chr(10).join(f"      {clock} = 1'b1;" for clock in clocks)}
      #{PERIOD_NS / 2};
{chr(10).join(f"      {clock} = 1'b0;" for clock in clocks)}
    end
    for (int chain = 0; chain < {max(chains) + 1}; chain++) begin
      $write("SEEN %0d ", chain);
      for (int n = 0; n < CYCLES; n++) $write("%0d", seen[chain][n]);
      $write("\\nDRIVEN %0d ", chain);
      for (int n = 0; n < CYCLES; n++) $write("%0d", pattern(chain, n));
      $write("\\n");
    end
    $finish;
  end
endmodule
"""


def latency(seen, driven, inverted, lag):
    return all(int(seen[n]) == int(driven[n - lag]) ^ inverted for n in range(lag, len(seen)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--top", default="bbrx")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in[{}]")
    parser.add_argument("--scan-out", default="scan_out[{}]")
    parser.add_argument("--clocks", default="clk_core,clk_mac")
    parser.add_argument("--hold", default="scan_en=1,test_mode=1,rst_core_n=1,rst_mac_n=1")
    parser.add_argument("--alternating", type=int, default=0, help="alternating bits ahead of the counter")
    parser.add_argument("--workdir")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--trace-to", help=argparse.SUPPRESS)
    args = parser.parse_args(sys.argv[1:])

    if args.trace_to:
        trace(args)
        return
    for path in (args.odb, args.netlist, args.liberty):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("openroad", "verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    workdir = args.workdir or tempfile.mkdtemp(prefix="scan_shift_sim.")
    os.makedirs(workdir, exist_ok=True)

    # Chains from the netlist
    traced = os.path.join(workdir, "chains.json")
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--trace-to", traced,
               "--odb", args.odb, "--liberty", args.liberty, "--chains", str(args.chains),
               "--scan-in", args.scan_in, "--scan-out", args.scan_out, "--hold", args.hold]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("chain trace timed out")
    if run.returncode or not os.path.isfile(traced):
        fail(f"chain trace failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    found = json.load(open(traced))
    for error in found["errors"]:
        print(f"trace: {error}")
    chains = {chain["index"]: chain for chain in found["chains"]}
    if found["errors"] or len(chains) != args.chains:
        fail(f"{len(chains)} of {args.chains} chains traced from scan_in to scan_out")
    lengths = {index: len(chain["flops"]) for index, chain in chains.items()}
    if min(lengths.values()) == 0:
        fail("a chain holds no flop")
    chained = {name for chain in chains.values() for name in chain["flops"]}
    outside = sorted(set(found["flops"]) - chained)

    # Bench, models and build
    longest = max(lengths.values())
    args.alternating = args.alternating or longest + 16
    cycles = args.alternating + longest + 256
    holds = dict(item.split("=") for item in args.hold.split(",") if item)
    clocks = [clock for clock in args.clocks.split(",") if clock]
    port_names = {re.sub(r"\[\d+\]$", "", name) for name, _ in found["ports"]}
    missing = [name for name in clocks + list(holds) if name not in port_names]
    if missing:
        fail(f"{args.top} has no port {', '.join(missing)}")
    with open(os.path.join(workdir, "scan_shift_tb.sv"), "w") as handle:
        handle.write(bench(args.top, found["ports"], sorted(chains), cycles, clocks, holds, args))
    # Cells from Liberty, without delays: the kit's models clock through
    # delayed signals that only a timing simulator drives.
    models = os.path.join(workdir, "cell_models.v")
    try:
        run = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; "
                              f"write_verilog -noattr {models}"], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("cell models timed out")
    if run.returncode or not os.path.isfile(models):
        fail(f"cell models failed:\n{run.stderr[-2000:]}")
    with open(models, "a") as handle:
        handle.write(GATE_MODELS)

    # Macros take no part in shift, so each is a stub that drives zeros
    with open(os.path.join(workdir, "macro_stubs.v"), "w") as handle:
        handle.write("\n".join(stub(name, pins) for name, pins in found["macros"].items()))
    build = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", os.path.join(workdir, "obj"),
             models, os.path.join(workdir, "macro_stubs.v"), args.netlist,
             os.path.join(workdir, "scan_shift_tb.sv")]
    try:
        run = subprocess.run(build, capture_output=True, text=True, timeout=args.timeout, cwd=workdir)
        if run.returncode:
            fail(f"verilator build failed:\n{run.stderr[-3000:]}")
        run = subprocess.run([os.path.join(workdir, "obj", "Vscan_shift_tb")], capture_output=True, text=True,
                             timeout=args.timeout, cwd=workdir)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    if run.returncode:
        fail(f"simulation failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    seen = dict(re.findall(r"^SEEN (\d+) ([01]+)$", run.stdout, re.M))
    driven = dict(re.findall(r"^DRIVEN (\d+) ([01]+)$", run.stdout, re.M))

    # Compare each output with its input, delayed by the chain length
    print(f"netlist             {args.netlist}")
    print(f"shift               {cycles} cycles of {PERIOD_NS} ns, {args.alternating} alternating bits, then a counter")
    print(f"flops in chains     {len(chained)} of {len(found['flops'])}")
    for name in outside[:10]:
        print(f"  outside a chain   {name}")
    print(f"{'chain':>5s} {'flops':>6s} {'latency':>8s}  {'clock':12s} result")
    misses = []
    for index in sorted(chains):
        key = str(index)
        if len(seen.get(key, "")) != cycles or len(driven.get(key, "")) != cycles:
            fail(f"no complete output for chain {index}")
        inverted = int(chains[index]["inverted"])
        measured = next((lag for lag in range(cycles - 64) if latency(seen[key], driven[key], inverted, lag)), None)
        good = measured == lengths[index]
        print(f"{index:5d} {lengths[index]:6d} {'none' if measured is None else measured:>8}  "
              f"{','.join(chains[index]['clocks']):12s} {'ok' if good else 'MISS'}")
        if not good:
            misses.append(index)
    if misses:
        fail(f"chains that do not shift their length: {', '.join(map(str, misses))}")
    if outside:
        fail(f"{len(outside)} flops are on no chain")
    print(f"SCAN PASS: {args.chains} chains shift exactly their lengths "
          f"({min(lengths.values())} to {longest} flops, {sum(lengths.values())} in all)")


main()
