#!/usr/bin/env python3
"""Revised kit from the installed one: banned cells, extraction rules and layer RC."""
import argparse
import fnmatch
import os
import re
import sys
import tkinter
from pathlib import Path

BANNED_CELLS = [
    "sky130_fd_sc_hd__a2111*",
    "sky130_fd_sc_hd__o2111*",
    "sky130_fd_sc_hd__dlymetal6s*",
    "sky130_fd_sc_hd__clkbuf_1",
    "sky130_fd_sc_hd__clkinv_1",
]
LIBERTY_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RULE_CORNERS = ["max", "nom", "min"]

# wire capacitance factor per routing layer
CAPACITANCE_SCALE = {"li1": 1.0, "met1": 1.10, "met2": 1.10, "met3": 1.06, "met4": 1.06, "met5": 1.06}

# met5 carries only the power straps, so the estimated wire RC has no value for it.
LAYER_RC_OPTIONAL = {"met5"}

TABLE_KINDS = {"RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}


class KitError(Exception):
    pass


report = []


def say(line=""):
    print(line)
    report.append(line)


def format_value(value, digits):
    return "0" if value == 0 else f"{value:.{digits}g}"


def read_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir", type=Path)
    parser.add_argument("--rules-dir", type=Path)
    parser.add_argument("--liberty-dir", type=Path)
    parser.add_argument("--tech-lef", type=Path)
    parser.add_argument("--layer-rc", type=Path, default=Path("flow/layer_rc.tcl"))
    arguments = parser.parse_args()

    # kit views default to the installed PDK
    defaults = {
        "rules_dir": "sky130A/libs.tech/openlane",
        "liberty_dir": "sky130A/libs.ref/sky130_fd_sc_hd/lib",
        "tech_lef": "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    }
    for name, path in defaults.items():
        if getattr(arguments, name) is None:
            if not os.environ.get("PDK_ROOT"):
                raise KitError(f"PDK_ROOT is not set, and no --{name.replace('_', '-')} was given")
            setattr(arguments, name, Path(os.environ["PDK_ROOT"], path))
    return arguments


def read_text(path):
    if not path.is_file():
        raise KitError(f"{path} not found")
    return path.read_text()


# banned cells
def banned_cells(liberty_dir):
    say("banned cells, per pattern: " + " ".join(LIBERTY_CORNERS))
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
    cells = {}
    for corner in LIBERTY_CORNERS:
        path = liberty_dir / f"sky130_fd_sc_hd__{corner}.lib"
        cells[corner] = cell_line.findall(read_text(path))
        if not cells[corner]:
            raise KitError(f"{path} has no cells")
    banned = set()
    for pattern in BANNED_CELLS:
        counts = []
        for corner in LIBERTY_CORNERS:
            found = fnmatch.filter(cells[corner], pattern)
            if not found:
                raise KitError(f"{pattern} matches no cell in sky130_fd_sc_hd__{corner}.lib")
            counts.append(str(len(found)))
            banned.update(found)
        say(f"  {pattern:32} {' '.join(f'{count:>3}' for count in counts)}")
    say(f"  {len(banned)} cells banned")
    return sorted(banned)


# routing layers of the technology LEF, bottom up, with their minimum width
def routing_layers(tech_lef):
    layers = []
    name = None
    routing = False
    width = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name, routing, width = words[1], False, None
        elif name is None:
            continue
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif words[0] == "WIDTH" and width is None:
            width = float(words[1])
        elif words[:2] == ["END", name]:
            if routing:
                layers.append((name, width))
            name = None
    if not layers:
        raise KitError(f"{tech_lef} has no routing layers")
    return layers


# Extraction rules
#
# Each wire layer has its own tables, for the wire over, under, between and diagonally
# under other layers. A capacitance row is (spacing, coupling, fringe, resistance), and we
# scale the coupling and fringe columns. RESOVER rows are (width, spacing, 0, resistance)
# and are left alone. A table belongs to the wire's own layer and follows its factor,
# whatever the layer above or below: met1 over li1 gets +10%, li1 under met1 keeps its
# value, met3 over met2 gets +6% and met2 under met3 +10%.
def scale_rules(path, layers):
    lines = read_text(path).splitlines()
    layer_count = None
    table = None
    rows_left = 0
    sums = {}
    isolated = {}
    widths = {}
    output = []
    for line_number, line in enumerate(lines, 1):
        where = f"{path.name} line {line_number}"
        words = line.split()
        if rows_left:
            if len(words) != 4:
                raise KitError(f"{where}: expected four numbers in a DIST row, found '{line}'")
            rows_left -= 1
            metal, kind, context = table
            if kind == "RESOVER":
                output.append(line)
                continue
            values = [float(word) for word in words]
            factor = CAPACITANCE_SCALE[layers[metal - 1][0]]
            before = values[1] + values[2]
            sums.setdefault(metal, [0.0, 0.0])
            sums[metal][0] += before
            sums[metal][1] += before * factor
            if kind == "OVER" and context == "0" and values[1] == 0:
                isolated[metal] = (values[2], values[2] * factor)
            if factor == 1.0:
                output.append(line)
            else:
                output.append(" ".join([words[0], format_value(values[1] * factor, 6),
                                        format_value(values[2] * factor, 6), words[3]]))
            continue
        output.append(line)
        if not words:
            continue
        if words[0] == "LayerCount":
            layer_count = int(words[1])
            if layer_count != len(layers):
                raise KitError(f"{where}: LayerCount {layer_count}, but the technology LEF has "
                               f"{len(layers)} routing layers")
        elif words[0] == "Metal":
            if layer_count is None:
                raise KitError(f"{where}: Metal table ahead of LayerCount")
            match = re.fullmatch(r"Metal (\d+) (\w+)((?: \d+)?(?: UNDER \d+)?)", line.strip())
            if not match or match.group(2) not in TABLE_KINDS:
                raise KitError(f"{where}: unknown table '{line}'")
            metal = int(match.group(1))
            if not 1 <= metal <= layer_count:
                raise KitError(f"{where}: Metal {metal} is not one of the {layer_count} layers")
            table = (metal, match.group(2), match.group(3).strip())
        elif words[:2] == ["DIST", "count"]:
            if table is None:
                raise KitError(f"{where}: DIST block outside a Metal table")
            rows_left = int(words[2])
            widths.setdefault(table[0], set()).add(float(words[4]))
    if rows_left:
        raise KitError(f"{path.name}: file ends inside a DIST block")

    # The rules number the layers from 1 upwards with no names, so each Metal N is checked
    # against the Nth routing layer of the LEF through its minimum width.
    for metal, (name, lef_width) in enumerate(layers, 1):
        if metal not in sums or sums[metal][0] == 0:
            raise KitError(f"{path.name}: no capacitance table for Metal {metal} ({name})")
        if widths[metal] != {lef_width}:
            found = " ".join(str(value) for value in sorted(widths[metal]))
            raise KitError(f"{path.name}: Metal {metal} tables are for width {found}, "
                           f"but {name} is {lef_width} wide in the LEF")
        if metal not in isolated:
            raise KitError(f"{path.name}: Metal {metal} ({name}) has no isolated row over the substrate")
    return output, sums, isolated


def report_rules(path, layers, sums, isolated):
    say(f"{path.name}: layer, isolated wire over substrate (fringe, file units), "
        "sum of capacitance entries, before -> after")
    for metal, (name, width) in enumerate(layers, 1):
        single_before, single_after = isolated[metal]
        sum_before, sum_after = sums[metal]
        say(f"  Metal {metal} {name:5} {single_before:.5e} -> {single_after:.5e}   "
            f"{sum_before:.5e} -> {sum_after:.5e}   x{sum_after / sum_before:.3f}")


# estimated wire RC, read by evaluating the flow's own file
def scale_layer_rc(path):
    interpreter = tkinter.Tcl()
    interpreter.eval("set calls {}; proc set_layer_rc {args} { lappend ::calls $args }")
    interpreter.eval(f"source {{{path.resolve()}}}")
    calls = [interpreter.splitlist(call) for call in interpreter.splitlist(interpreter.eval("set calls"))]
    if not calls:
        raise KitError(f"{path}: no set_layer_rc")
    output = [f"# Generated by flow/kit_update.py from {path}: wire RC per corner with the revised capacitance"]
    seen = {}
    say(f"{path}: corner, layer, capacitance before -> after (pF/um)")
    for call in calls:
        options = dict(zip(call[0::2], call[1::2]))
        corner = options.get("-corner", "")
        layer = options.get("-layer")
        if layer not in CAPACITANCE_SCALE:
            raise KitError(f"{path}: layer {layer} has no capacitance factor")
        if "-capacitance" in options:
            before = float(options["-capacitance"])
            after = before * CAPACITANCE_SCALE[layer]
            options["-capacitance"] = format_value(after, 5)
            say(f"  {corner:3} {layer:5} {before:.4e} -> {after:.4e}   x{after / before:.3f}")
        seen.setdefault(corner, set()).add(layer)
        output.append("set_layer_rc " + " ".join(f"{key} {value}" for key, value in options.items()))
    for corner, found in seen.items():
        missing = set(CAPACITANCE_SCALE) - LAYER_RC_OPTIONAL - found
        if missing:
            raise KitError(f"{path}: corner {corner or '(default)'} lists no {' '.join(sorted(missing))}")
    return output


def main():
    arguments = read_arguments()
    outdir = arguments.outdir

    dont_use = banned_cells(arguments.liberty_dir)
    say()

    layers = routing_layers(arguments.tech_lef)
    names = [name for name, _ in layers]
    unknown = [name for name in names if name not in CAPACITANCE_SCALE]
    if unknown:
        raise KitError(f"routing layer {' '.join(unknown)} of {arguments.tech_lef} has no capacitance factor")
    missing = sorted(set(CAPACITANCE_SCALE) - set(names))
    if missing:
        raise KitError(f"{arguments.tech_lef} has no routing layer {' '.join(missing)}")
    say("capacitance factors: " + " ".join(f"{name} x{CAPACITANCE_SCALE[name]:.2f}" for name in names))
    rules = {}
    for corner in RULE_CORNERS:
        path = arguments.rules_dir / f"rules.openrcx.sky130A.{corner}.calibre"
        lines, sums, isolated = scale_rules(path, layers)
        report_rules(path, layers, sums, isolated)
        rules[path.name] = lines
    say()

    layer_rc = scale_layer_rc(arguments.layer_rc)

    # every check has passed, so the outputs are written together
    outdir.mkdir(parents=True, exist_ok=True)
    (outdir / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    for name, lines in rules.items():
        (outdir / name).write_text("\n".join(lines) + "\n")
    (outdir / "layer_rc.tcl").write_text("\n".join(layer_rc) + "\n")
    (outdir / "kit_update.rpt").write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (KitError, tkinter.TclError) as error:
        sys.exit(f"kit_update.py: {error}")
