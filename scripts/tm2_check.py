#!/usr/bin/env python3
# ============================================================================
# tm2_check.py : TopMetal2 shapes and TM2.bR spacing in the GDS
# ============================================================================

import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.environ.get("BBRX_RESULTS", os.path.join(ROOT, "build/results/ihp-sg13g2/bbrx/base"))
LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# TM2.bR of the kit's rule deck
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TM2 FAIL: {message}")
    sys.exit(1)


def kit_layers(path):
    """GDS layer and datatype of every purpose named in the kit's layer properties."""
    layers = collections.defaultdict(dict)
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "." in name and "/" in source:
            layer, purpose = name.split(".", 1)
            number, datatype = source.split("@")[0].split("/")
            layers[layer][purpose] = (int(number), int(datatype))
    return layers


def spacing_errors(layout, top, drawing, excluded):
    """Edge pairs closer than SPACE_UM where one line is wider than WIDE_UM and the run exceeds RUN_UM."""
    metal = db.Region(top.begin_shapes_rec(drawing)).merged()
    if excluded is not None:
        metal -= db.Region(top.begin_shapes_rec(excluded))
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    # A run of exactly RUN_UM passes, as in the rule deck. Shielding is off,
    # because each wide line would otherwise shield its own edges.
    return metal.separation_check(wide, int(round(SPACE_UM / layout.dbu)), False, db.Region.Euclidian, None,
                                  int(round(RUN_UM / layout.dbu)) + 1, None, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default=os.path.join(RESULTS, "6_final.gds"))
    parser.add_argument("--layers", default=LAYER_PROPERTIES)
    parser.add_argument("--max-shapes", type=int, default=0)
    args = parser.parse_args()

    for path in (args.gds, args.layers):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    layers = kit_layers(args.layers)
    if "drawing" not in layers.get("TopMetal2", {}):
        fail(f"no TopMetal2.drawing in {args.layers}")
    number = layers["TopMetal2"]["drawing"][0]
    inductor = layers.get("IND", {}).get("drawing")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]

    # Shapes on every datatype of the TopMetal2 layer, through the hierarchy
    counts = {}
    drawing = excluded = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            shapes = top.begin_shapes_rec(index)
            counts[info.datatype] = sum(1 for _ in shapes)
            if info.datatype == layers["TopMetal2"]["drawing"][1]:
                drawing = index
        if inductor and (info.layer, info.datatype) == inductor:
            excluded = index
    total = sum(counts.values())
    purposes = {datatype: purpose for purpose, (_, datatype) in layers["TopMetal2"].items()}

    print(f"layout              {args.gds} ({top.name})")
    print(f"TopMetal2 layer     {number} (from {os.path.basename(args.layers)})")
    for datatype, count in sorted(counts.items()):
        print(f"  {number}/{datatype:<3d} {purposes.get(datatype, '?'):14s} {count:8d} shapes")
    print(f"TopMetal2 shapes    {total:8d}   limit {args.max_shapes}")

    errors = spacing_errors(layout, top, drawing, excluded) if drawing is not None else db.EdgePairs()
    closest = min((pair.distance() * layout.dbu for pair in errors.each()), default=None)
    print(f"TM2.bR markers      {errors.count():8d}   {SPACE_UM} um between lines wider than {WIDE_UM} um "
          f"that run side by side over {RUN_UM} um" + (f", closest {closest:.3f} um" if closest is not None else ""))
    for pair in list(errors.each())[:10]:
        box = pair.bbox()
        print(f"  at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) "
              f"spacing {pair.distance() * layout.dbu:.3f} um")

    misses = []
    if total > args.max_shapes:
        misses.append(f"{total} TopMetal2 shapes, {args.max_shapes} allowed")
    if errors.count():
        misses.append(f"{errors.count()} TM2.bR markers")
    if misses:
        fail(", ".join(misses))
    print("TM2 PASS: no TopMetal2 in the block")


main()
