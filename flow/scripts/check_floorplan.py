#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : hold the placed design to the floorplan plan
# ============================================================================

import argparse
import glob
import os
import re
import sys

SURV_RAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
OUT_RAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ASPECT = 1.4
SYNC_PATTERN = re.compile(r"stage\\?\[0\\?\]")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }

    nets = {}
    for entry in re.split(r";\s*\n", section("NETS")):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])

    special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", section("SPECIALNETS")))
    wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section("NETS")))
    regions = re.findall(r"-\s+(\S+)\s+\(\s*(-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("REGIONS"))
    regions = {name: [float(v) / units for v in box] for name, *box in regions}
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "wire_layers": wire_layers,
            "regions": regions}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, message):
        print(("ok    " if condition else "MISS  ") + message)
        if not condition:
            self.misses += 1


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def net_index(nets):
    by_pin = {}
    for name, connections in nets.items():
        for owner, pin in connections:
            by_pin[(owner, pin)] = name
    return by_pin


def driver(net, nets, components):
    for owner, pin in nets.get(net, []):
        if owner == "PIN":
            return ("port", pin)
        if pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
            return ("cell", owner)
    return ("none", None)


def clock_root(inst, nets, by_pin, components):
    net = by_pin.get((inst, "CLK"))
    for _ in range(32):
        kind, source = driver(net, nets, components)
        if kind != "cell":
            return source
        pin = "CLK" if (source, "CLK") in by_pin else "A"
        net = by_pin.get((source, pin))
    return None


def first_stage(inst, nets, by_pin, components, domains):
    if SYNC_PATTERN.search(inst):
        return True
    net = by_pin.get((inst, "D"))
    for _ in range(8):
        kind, source = driver(net, nets, components)
        if kind == "port":
            return True
        if kind == "none":
            return False
        master = components[source]["master"]
        if "tie" in master:
            return True
        if source in domains:
            return domains[source] != domains[inst]
        if not re.match(r"sg13g2_(buf|inv)_", master):
            return False
        net = by_pin.get((source, "A"))
    return False


def next_link(net, index, nets, by_pin, components, depth=0):
    # The next scan flop or the chain's scan_out port, through buffers and
    # the output gate
    branches = []
    for owner, pin in nets.get(net, []):
        if owner == "PIN":
            if pin.replace("\\", "") == "scan_out[%d]" % index:
                return ("port", None)
            continue
        if pin == "SCD":
            return ("flop", owner)
        if pin == "A" and re.match(r"sg13g2_(buf|and2)_", components[owner]["master"]):
            branches.append(owner)
    if depth < 6:
        for owner in branches:
            found = next_link(by_pin.get((owner, "X")), index, nets, by_pin, components, depth + 1)
            if found[0] != "none":
                return found
    return ("none", None)


def trace_chain(index, nets, by_pin, components):
    start = by_pin.get(("PIN", "scan_in[%d]" % index)) or by_pin.get(("PIN", "scan_in\\[%d\\]" % index))
    kind, flop = next_link(start, index, nets, by_pin, components)
    flops = []
    while kind == "flop" and flop not in flops:
        flops.append(flop)
        kind, flop = next_link(by_pin.get((flop, "Q")), index, nets, by_pin, components)
    return flops, kind == "port"


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan plan.")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--floorplan-def", required=True, help="DEF written after the power grid")
    parser.add_argument("--def", dest="placed_def", required=True, help="DEF written after placement")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    config = read_config(args.config)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = args.lef or (glob.glob(flow_home + "/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
                        + [pdk_root + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%s.lef" % m for m in (SURV_RAM, OUT_RAM)])
    sizes = read_lef_sizes(lefs)
    check = Checker()

    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed_def)
    components = placed["components"]
    halo = float(config.get("BBRX_MACRO_HALO", "10"))
    core = [float(v) for v in config["CORE_AREA"].split()]
    die = placed["die"]

    # Die and core
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    check.expect(abs(ratio - ASPECT) <= 0.01 * ASPECT, "die %.2f x %.2f um, ratio %.4f (1.4 within 1%%)" % (width, height, ratio))
    check.expect(width > height, "long side east-west")
    config_die = [float(v) for v in config["DIE_AREA"].split()]
    check.expect(all(abs(a - b) < 0.01 for a, b in zip(config_die, die)), "die equals DIE_AREA of the settings")

    # Utilization at the start: cells after scan replacement plus SRAMs
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for c in floorplan["components"].values()
                     if c["master"] in sizes and "fill" not in c["master"])
    target = float(config.get("BBRX_START_UTIL", "0.54"))
    utilization = start_area / core_area
    check.expect(abs(utilization - target) <= 0.02, "start utilization %.1f%% (target %.0f%% within 2 points)" % (100 * utilization, 100 * target))

    # SRAM column
    rams = {}
    for name, component in components.items():
        if component["master"] in (SURV_RAM, OUT_RAM):
            index = int(re.search(r"\[(\d+)\\?\]", name).group(1))
            rams[("surv" if component["master"] == SURV_RAM else "out", index)] = (name, component)
    check.expect(len(rams) == 6, "six SRAMs found (%d)" % len(rams))
    plan = [("surv", 0, "FS"), ("surv", 1, "N"), ("surv", 2, "FS"), ("surv", 3, "N"), ("out", 0, "FS"), ("out", 1, "N")]
    boxes = []
    for kind, index, orient in plan:
        if (kind, index) not in rams:
            continue
        name, component = rams[(kind, index)]
        box = box_of(component, sizes)
        boxes.append(box)
        check.expect(component["orient"] == orient, "%s orientation %s (plan %s)" % (name, component["orient"], orient))
        check.expect(abs(box[2] - core[2]) < 0.01, "%s flush with the east core edge" % name)
        check.expect(component["status"] == "FIXED", "%s fixed" % name)
    if len(boxes) == 6:
        check.expect(abs(boxes[0][1] - core[1]) < 0.01, "survivor pair 0 flush with the south core edge")
        check.expect(abs(boxes[5][3] - core[3]) < 0.01, "output pair flush with the north core edge")
        for lower, upper in ((1, 2), (3, 4)):
            gap = boxes[upper][1] - boxes[lower][3]
            check.expect(abs(gap - halo) < 0.02, "backs of neighbouring pairs %.2f um apart (halo %.1f)" % (gap, halo))
        bands = [boxes[1][1] - boxes[0][3], boxes[3][1] - boxes[2][3], boxes[5][1] - boxes[4][3]]
        check.expect(min(bands) >= 90.0, "bands V0, V1, O of %s um" % ", ".join("%.1f" % b for b in bands))

    # Keep-outs: no cell inside an SRAM's halo
    intruders = 0
    for name, component in components.items():
        if component["master"] in (SURV_RAM, OUT_RAM) or component["x"] is None or component["master"] not in sizes:
            continue
        cell = box_of(component, sizes)
        for box in boxes:
            if cell[0] < box[2] + halo - 0.01 and cell[2] > box[0] - halo + 0.01 \
               and cell[1] < box[3] + halo - 0.01 and cell[3] > box[1] - halo + 0.01:
                intruders += 1
    check.expect(intruders == 0, "no cell within the %.0f um halos (%d found)" % (halo, intruders))

    # Fences, as set for global placement (released after it)
    fence = floorplan["regions"].get("acs_fence")
    check.expect(fence is not None, "ACS fence region present")
    check.expect(all(name in floorplan["regions"] for name in ("surv_band_0", "surv_band_1")),
                 "survivor band fences present")
    if fence and len(boxes) == 6:
        middle = (boxes[0][3] + boxes[1][1] + boxes[2][3] + boxes[3][1]) / 4.0
        check.expect(fence[2] < boxes[0][0] and abs((fence[1] + fence[3]) / 2 - middle) < 4.0,
                     "fence west of the survivor pairs, centred between V0 and V1")

    # Pins by edge
    pins = {name.replace("\\", ""): pin for name, pin in placed["pins"].items()}
    edge = lambda pin: ("west" if pin["x"] <= die[0] + 1 else "east" if pin["x"] >= die[2] - 1 else
                        "south" if pin["y"] <= die[1] + 1 else "north" if pin["y"] >= die[3] - 1 else "inside")
    corner = all(edge(pins[p]) in ("south", "west") and pins[p]["x"] < 100 and pins[p]["y"] < 100
                 for p in ("clk_core", "rst_core_n"))
    check.expect(corner, "clk_core and rst_core_n at the south-west corner")
    smp = [pins["smp_data[%d]" % i] for i in range(96)] + [pins["smp_valid"], pins["smp_cs"]]
    check.expect(all(edge(p) == "west" for p in smp), "smp_* on the west edge")
    check.expect(all(a["y"] < b["y"] for a, b in zip(smp, smp[1:])) and smp[0]["y"] < 100,
                 "smp_* from the south end northwards")
    east = [p for n, p in pins.items() if re.match(r"(dout_|cfg_|clk_mac|rst_mac_n)", n)]
    check.expect(len(east) == 73 and all(edge(p) == "east" for p in east), "MAC stream pins on the east edge (%d)" % len(east))
    if len(boxes) == 6:
        check.expect(all(boxes[4][3] <= p["y"] <= boxes[5][1] for p in east), "MAC stream pins at band O")
    test = [p for n, p in pins.items() if re.match(r"(scan_|test_mode)", n)]
    check.expect(len(test) == 18 and all(edge(p) == "north" for p in test), "test pins on the north edge (%d)" % len(test))

    # Layers
    routing = re.search(r"-signal\s+(\S+)", open(os.path.join(os.path.dirname(args.config), "scripts/fastroute.tcl")).read())
    check.expect(config.get("MAX_ROUTING_LAYER") == "Metal5" and routing and routing.group(1).endswith("Metal5"),
                 "signals routed up to Metal5 (MAX_ROUTING_LAYER, set_routing_layers)")
    used = placed["special_layers"] | placed["wire_layers"] | {p["layer"] for p in placed["pins"].values()}
    check.expect("TopMetal2" not in used, "no TopMetal2 (layers used: %s)" % " ".join(sorted(l for l in used if l)))
    check.expect(all(p["layer"] in ("Metal2", "Metal3") for p in pins.values()
                     if p["layer"] and not p["layer"].startswith("TopMetal")), "signal pins on Metal2 and Metal3")

    # Clock gates as instantiated
    gates = [sum(1 for c in d["components"].values() if c["master"] == "sg13g2_slgcp_1") for d in (floorplan, placed)]
    check.expect(gates[0] > 0 and gates[0] == gates[1], "clock gates kept: %d sg13g2_slgcp_1 at the floorplan, %d placed" % tuple(gates))

    # Scan
    masters = [c["master"] for c in components.values()]
    plain = sum(1 for m in masters if re.match(r"sg13g2_dfrbp", m))
    scan = [n for n, c in components.items() if re.match(r"sg13g2_sdf", c["master"])]
    check.expect(plain == 0 and scan, "scan flops only (%d scan, %d plain)" % (len(scan), plain))
    by_pin = net_index(placed["nets"])
    domains = {n: clock_root(n, placed["nets"], by_pin, components) for n in scan}
    chained = 0
    lengths = []
    for index in range(8):
        flops, closed = trace_chain(index, placed["nets"], by_pin, components)
        chained += len(flops)
        clocks = {domains.get(f) for f in flops}
        wanted = "clk_mac" if index == 7 else "clk_core"
        check.expect(closed and clocks == {wanted},
                     "chain %d: %d flops from scan_in to scan_out, clocks %s" % (index, len(flops), " ".join(sorted(map(str, clocks)))))
        if flops:
            check.expect(not first_stage(flops[-1], placed["nets"], by_pin, components, domains),
                         "chain %d ends on %s, not a synchronizer's first stage" % (index, flops[-1]))
        if index < 7:
            lengths.append(len(flops))
    check.expect(chained == len(scan), "every scan flop on a chain (%d of %d)" % (chained, len(scan)))
    check.expect(lengths and max(lengths) - min(lengths) <= 1, "clk_core chains balanced within one flop (%s)" % " ".join(map(str, lengths)))

    print("%d misses" % check.misses)
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
