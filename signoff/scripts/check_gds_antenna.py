"""Antenna ratios measured on the GDS, with the layouts of the cells and SRAMs inside it.

signoff's antenna check runs check_antennas on the database, which sees a cell or macro only
through its LEF view. This check reads the streamed GDS instead: gates are poly over
diffusion, a driver or diode is source or drain diffusion, and metal counts with the layouts'
own. For each routing layer of the technology LEF that has an ANTENNADIFFSIDEAREARATIO, each
piece of that layer, joined to gates through it and the layers below, must keep its side area
(perimeter times the LEF's THICKNESS) over the gate area within the rule's limit. Diffusion
counts only where it joins through the same layers, so a driver that only a higher metal joins
does not protect a gate below it. The limit follows the rule's PWL: its first value with no
diffusion, and its last segment's line of the diffusion area above that (KLayout's
antenna_check adds a slope times the diode area to a base ratio, which the line gives; above the
PWL's last point the line runs on, which the rule does not say). A PWL of another shape, a
layer that the map lacks or a GDS that KLayout can't read fails the check.

    check_gds_antenna.py GDS TECH_LEF [--report FILE]
"""
import argparse
import re
import sys
import time

from checklib import fail, finish, guarded, need_file

NAME = "gds-antenna"

# sky130 GDS layers (layer, datatype)
GDS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
# each routing layer with the cut that joins it to the one below
STACK = [("li1", "licon"), ("met1", "mcon"), ("met2", "via"), ("met3", "via2"), ("met4", "via3"), ("met5", "via4")]


def lef_rules(path):
    """THICKNESS and the side-area PWL of each routing layer in a technology LEF."""
    need_file(NAME, path, "technology LEF")
    text = open(path).read()
    rules = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        pwl = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if not pwl:
            continue
        thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", body, re.M)
        if not thickness:
            fail(NAME, f"layer {name} has an antenna rule and no THICKNESS in {path}")
        points = [tuple(map(float, point)) for point in re.findall(r"\(\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s*\)", pwl.group(1))]
        rules[name] = (float(thickness.group(1)), points)
    if not rules:
        fail(NAME, f"no ANTENNADIFFSIDEAREARATIO rule in {path}")
    return rules


def pwl_line(name, points):
    """(ratio with no diffusion, base, slope): the limit is base + slope * diffusion area on the
    PWL's last segment; the PWL must be flat up to its second point and one line after its third."""
    if len(points) != 4 or points[0][0] != 0 or points[0][1] != points[1][1]:
        fail(NAME, f"layer {name}: PWL {points} is not of the shape this check reads")
    (x2, y2), (x3, y3) = points[2], points[3]
    slope = (y3 - y2) / (x3 - x2)
    base = y2 - slope * x2
    if base < points[0][1] - 1e-6:
        fail(NAME, f"layer {name}: PWL {points} gives a line under its own first value")
    return points[0][1], base, slope


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("tech_lef")
    parser.add_argument("--report")
    args = parser.parse_args()
    need_file(NAME, args.gds, "GDS")
    rules = lef_rules(args.tech_lef)
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(NAME, f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    indices = {name: layout.find_layer(*spec) for name, spec in GDS.items()}
    missing = [name for name, index in indices.items() if index is None and name not in ("met5", "via4")]
    if missing:
        fail(NAME, f"{args.gds} has no shapes on {', '.join(missing)}")
    dbu = layout.dbu

    lines = []
    total = 0
    checked = 0
    for depth, (layer, _) in enumerate(STACK):
        if layer not in rules:
            continue
        if indices[layer] is None:
            continue
        thickness, points = rules[layer]
        no_diffusion, base, slope = pwl_line(layer, points)
        start = time.time()
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        regions = {name: l2n.make_layer(indices[name], name) for name in GDS if indices[name] is not None}
        gate = regions["diff"] & regions["poly"]
        source_drain = regions["diff"] - regions["poly"]
        poly = regions["poly"]
        l2n.register(gate, "gate")
        l2n.register(source_drain, "source_drain")
        joined = [gate, poly, source_drain]
        l2n.connect(gate, poly)
        l2n.connect(poly, regions["licon"])
        l2n.connect(source_drain, regions["licon"])
        below = None
        for name, cut in STACK[:depth + 1]:
            if below is not None:
                l2n.connect(regions[below], regions[cut])
            l2n.connect(regions[cut], regions[name])
            l2n.connect(regions[name])
            l2n.connect(regions[cut])
            below = name
        for region in joined:
            l2n.connect(region)
        l2n.extract_netlist()
        metal = regions[layer]
        # the line of the PWL, for pieces joined to any diffusion
        with_diffusion = l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, thickness, base, [[source_drain, slope]])
        # the first value, for pieces joined to none
        without = l2n.antenna_check(gate, 1.0, 0.0, metal, 0.0, thickness, no_diffusion, [source_drain]) \
            if no_diffusion < base else db.Region()
        bad = with_diffusion + without
        checked += 1
        count = 0
        seen = set()
        for polygon in bad.each():
            # a point inside the piece: the middle of a convex part of it
            box = polygon.decompose_convex()[0].bbox()
            net = l2n.probe_net(metal, box.center())
            if net is None:
                fail(NAME, f"no net found on {layer} at {box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}")
            key = (net.circuit().name, net.cluster_id)
            if key in seen:
                continue
            seen.add(key)
            side = l2n.shapes_of_net(net, metal, True).perimeter() * dbu * thickness
            gates = l2n.shapes_of_net(net, gate, True).area() * dbu * dbu
            diffusion = l2n.shapes_of_net(net, source_drain, True).area() * dbu * dbu
            limit = base + slope * diffusion if diffusion > 0 else no_diffusion
            ratio = side / gates if gates else float("inf")
            lines.append(f"{layer} at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}): side area {side:.1f} um2, "
                         f"gates {gates:.4f} um2, diffusion {diffusion:.4f} um2, ratio {ratio:.0f} against {limit:.0f}")
            count += 1
        total += count
        print(f"{layer}: {count} nets over the limit ({time.time() - start:.0f} s)", flush=True)
    if not checked:
        fail(NAME, "no layer of the GDS has an antenna rule in the technology LEF")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
    for line in lines[:40]:
        print(line)
    finish(NAME, total == 0, f"{total} nets over their antenna limit on {checked} layers of {args.gds}")


if __name__ == "__main__":
    guarded(NAME, main)
