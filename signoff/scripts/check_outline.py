"""Utilisation and outline of the floorplan against the specification's targets."""
import argparse
import os
import re
from collections import Counter

from checklib import fail, finish, guarded, need_file, physical_kind, read_block

NAME = "outline"
KEYWORDS = {"wires", "ports", "cells", "memories", "processes"}


def liberty_areas(path):
    need_file(NAME, path, "Liberty")
    text = open(path).read()
    headers = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M))
    areas = {}
    for header, following in zip(headers, headers[1:] + [None]):
        body = text[header.end():following.start() if following else len(text)]
        area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;", body, re.M)
        if area:
            areas[header.group(1)] = float(area.group(1))
    if not areas:
        fail(NAME, f"no cell areas in {path}")
    return areas


def report_counts(path):
    """Cell counts of a Yosys stat report, old or new layout, one flat module."""
    need_file(NAME, path, "synthesis area report")
    modules, total, counts = [], None, Counter()
    for line in open(path):
        fields = line.split()
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            modules.append(header.group(1))
        elif re.match(r"^\s*Number of cells:\s+\d+\s*$", line):
            total = int(fields[-1])
        elif len(fields) == 3 and fields[0].isdigit() and fields[2] == "cells":
            total = int(fields[0])
        elif len(fields) == 3 and fields[0].isdigit() and fields[2] not in KEYWORDS:
            counts[fields[2]] += int(fields[0])
        elif len(fields) == 2 and fields[1].isdigit() and re.match(r"^[\w$\\]", fields[0]) and line[0].isspace():
            counts[fields[0]] += int(fields[1])
    if len(modules) != 1:
        fail(NAME, f"{path} covers {len(modules)} modules, expected one flat module")
    if total is None or total != sum(counts.values()) or total == 0:
        fail(NAME, f"{path}: cell lines add up to {sum(counts.values())}, report total {total}")

    # scope markers that flatten leaves have no area
    counts.pop("$scopeinfo", None)
    return counts


def netlist_counts(path):
    need_file(NAME, path, "synthesised netlist")
    text = open(path).read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(NAME, f"{path} is not one flat module")
    return Counter(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="floorplan or later database")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--area-report", help="Yosys stat report of the synthesised netlist")
    source.add_argument("--netlist", help="synthesised netlist, areas taken from Liberty")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                        "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--utilisation-pct", type=float, default=46.0)
    parser.add_argument("--tolerance-points", type=float, default=1.0)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--aspect-tolerance-pct", type=float, default=1.0)
    parser.add_argument("--frozen-die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die outline fixed at RTL freeze, in um; utilisation is then only reported")
    parser.add_argument("--frozen-core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="core fixed at RTL freeze, in um")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = report_counts(args.area_report) if args.area_report else netlist_counts(args.netlist)
    db, block = read_block(NAME, args.database)
    dbu = db.getTech().getDbUnitsPerMicron()

    # macros from the database, standard cells from the synthesised netlist
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and not physical_kind(inst.getMaster().getName())]
    macro_masters = Counter(inst.getMaster().getName() for inst in macros)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu ** 2
    cell_area, cell_count = 0.0, 0
    for cell, number in counts.items():
        if cell in macro_masters:
            if number != macro_masters[cell]:
                fail(NAME, f"{number} {cell} in the netlist, {macro_masters[cell]} in the database")
        elif cell in areas:
            cell_area += number * areas[cell]
            cell_count += number
        elif args.area_report:
            fail(NAME, f"cell {cell} of the report is neither in Liberty nor a macro of the database")
    if cell_count == 0:
        fail(NAME, "no standard cells found in the synthesised netlist")

    die, core = block.getDieArea(), block.getCoreArea()
    die_w, die_h = die.dx() / dbu, die.dy() / dbu
    core_w, core_h = core.dx() / dbu, core.dy() / dbu
    utilisation = 100.0 * (cell_area + macro_area) / (core_w * core_h)
    aspect = die_w / die_h
    print(f"{NAME}: die {die_w:.2f} x {die_h:.2f} um, aspect {aspect:.4f}")
    print(f"{NAME}: core {core_w:.2f} x {core_h:.2f} um, aspect {core_w / core_h:.4f}, area {core_w * core_h:.0f} um2")
    print(f"{NAME}: synthesised standard cells {cell_count}, {cell_area:.1f} um2; "
          f"macros {len(macros)}, {macro_area:.1f} um2")

    problems = []
    if not args.frozen_die and abs(utilisation - args.utilisation_pct) > args.tolerance_points:
        problems.append(f"utilisation off {args.utilisation_pct}% by more than {args.tolerance_points} point")
    if die_w < die_h:
        problems.append("long edge is not north")
    if abs(aspect / args.aspect - 1.0) > args.aspect_tolerance_pct / 100.0:
        problems.append(f"aspect off {args.aspect:g} by more than {args.aspect_tolerance_pct}%")

    # frozen sizes in database units, so that one grid step differs
    for name, box, frozen in (("die", die, args.frozen_die), ("core", core, args.frozen_core)):
        if frozen and (box.dx(), box.dy()) != tuple(int(round(value * dbu)) for value in frozen):
            problems.append(f"{name} {box.dx() / dbu:.3f} x {box.dy() / dbu:.3f} um is not the frozen "
                            f"{frozen[0]:.3f} x {frozen[1]:.3f} um")
    figure = f"utilisation {utilisation:.2f}%, die {die_w:.2f} x {die_h:.2f} um, aspect {aspect:.4f}"
    finish(NAME, not problems, "; ".join([figure] + problems))


guarded(NAME, main)
