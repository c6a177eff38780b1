"""Hand-off views read back as an integrator would: SDC in sta, abstract and Liberty in OpenROAD, GDS in KLayout."""
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import fail

design = os.environ["DESIGN"]
views = Path(os.environ["VIEWS_DIR"])
check = Path(os.environ["VIEWS_CHECK"])
logs = Path(os.environ["LOGS"])
corners = ("ss", "ff")
modes = os.environ["VIEW_MODES"].split()

# sta lines that mean the SDC names something the views do not hold, or did not read at all
UNREAD = re.compile(r"^Error|\[ERROR|^Warning.*(not found|no .*match|matches nothing|no valid objects|unmatched|unknown)")


def view(suffix):
    return views / f"{design}{suffix}"


def statements(path):
    """The commands of an SDC file, each on one line."""
    text = path.read_text() if path.exists() else ""
    return [line for line in re.sub(r"\\\n\s*", " ", text).splitlines() if line and not line.startswith("#")]


def sta_read(mode, corner):
    """One corner's reading of a mode's SDC: its record lines, problems, log and drivers without parasitics."""
    liberty = os.environ[{"ss": "LIB_SLOW", "ff": "LIB_FAST"}[corner]]
    written = check / f"handoff_{mode}_{corner}.sdc"
    written.unlink(missing_ok=True)
    script = check / f"sdc_read_{mode}_{corner}.tcl"
    script.write_text(f"""\
read_liberty {liberty}
read_liberty {os.environ['SRAM_LIB']}
read_verilog {view('.v')}
link_design {design}
read_spef {view(f'_{corner}.spef')}
read_sdc {view(f'_{mode}.sdc')}
write_sdc -no_timestamp {written}
check_setup -verbose
report_parasitic_annotation
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_wns -max -digits 3
report_wns -min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "sdc read: done"
""")
    log = logs / f"sdc_read_{mode}_{corner}.log"
    with open(log, "w") as out:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    lines = log.read_text(errors="replace").splitlines()
    problems = [line for line in lines if UNREAD.search(line)]
    if result.returncode:
        problems.append(f"sta exited with {result.returncode}")
    if "sdc read: done" not in lines:
        problems.append("sta stopped before the end of its script")

    # A driver with part of its net's parasitics means a SPEF read only in part. Drivers without
    # any are the open outputs (dummy clock loads, unused SRAM outputs and tie cells), which timing()
    # holds to the same count at each corner.
    annotation = {}
    for line in lines:
        match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers", line)
        if match:
            annotation[match.group(2)] = int(match.group(1))
    if len(annotation) != 2:
        problems.append("no parasitic annotation report in the sta log")
    elif annotation["partially unannotated"]:
        problems.append(f"{annotation['partially unannotated']} drivers with part of their parasitics")

    # Both sessions write the constraints as OpenSTA holds them, so the hand-off SDC must give
    # back exactly what the flow SDC gave on the routed block.
    flow = statements(check / f"flow_{mode}.sdc")
    handoff = statements(written)
    missing = sorted((Counter(flow) - Counter(handoff)).elements())
    extra = sorted((Counter(handoff) - Counter(flow)).elements())
    if missing or extra:
        problems.append(f"constraints differ from the flow SDC's: {len(missing)} commands missing, {len(extra)} added")
        problems += [f"  missing: {line}" for line in missing[:10]] + [f"  added: {line}" for line in extra[:10]]

    record = [f"# {view(f'_{mode}.sdc').name} read by sta on {view('.v').name}, {view(f'_{corner}.spef').name},",
              f"# {Path(liberty).name} and {Path(os.environ['SRAM_LIB']).name}",
              f"# constraints as read: {len(handoff)} commands of write_sdc, "
              + ("the same as the flow SDC's" if not (missing or extra) else "different from the flow SDC's"),
              f"# unmatched objects, errors: {len([line for line in lines if UNREAD.search(line)])}",
              f"# drivers without parasitics: {annotation.get('unannotated', 'not reported')}, "
              f"with part of them: {annotation.get('partially unannotated', 'not reported')}",
              "", *lines[-7:]]
    return record, [f"{corner}: {problem}" for problem in problems], log, annotation.get("unannotated")


def timing(mode):
    check.mkdir(parents=True, exist_ok=True)
    logs.mkdir(parents=True, exist_ok=True)
    record = []
    problems = []
    unannotated = {}
    for corner in corners:
        lines, found, log, unannotated[corner] = sta_read(mode, corner)
        record += ([""] if record else []) + lines
        problems += found
        if found:
            problems.append(f"{corner}: full log {log}")

    # The SPEF of each corner comes from one extraction of one layout, so each leaves the same drivers
    # without parasitics; more at one corner means its SPEF was read only in part.
    if len(set(unannotated.values())) != 1:
        problems.append("drivers without parasitics differ between the corners: "
                        + ", ".join(f"{'no count' if count is None else count} at {corner}"
                                  for corner, count in unannotated.items()))
    (views / f"sdc_read_{mode}.log").write_text("\n".join(record) + "\n")
    print("\n".join(record))
    if problems:
        print("\n".join(problems))
        fail(f"{view(f'_{mode}.sdc').name} does not read cleanly on the views")


def abstract():
    from openroad import Design, Tech

    tech = Tech()
    lefs = [os.environ["TECH_LEF"], os.environ["SRAM_LEF"], str(view(".lef"))]
    for lef in lefs:
        tech.readLef(lef)
    db = tech.getDB()
    master = db.findMaster(design)
    if master is None:
        fail(f"{view('.lef')} holds no macro {design}")
    units = db.getTech().getDbUnitsPerMicron()
    pins = {}
    for mterm in master.getMTerms():
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        pins[mterm.getName()] = {
            "use": mterm.getSigType(),
            "layers": sorted({box.getTechLayer().getName() for box in boxes}),
            "boxes": [[box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units,
                       box.getTechLayer().getName()] for box in boxes],
        }
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(
            [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units])

    liberty = {}
    session = Design(tech)
    for corner in corners:
        session.evalTclString(f"read_liberty {view(f'_{corner}.lib')}")
        liberty[corner] = session.evalTclString(
            f"join [lmap port [get_lib_pins {design}_{corner}/{design}/*] {{get_name $port}}] \\n").split("\n")

    result = {
        "lefs": lefs,
        "class": master.getType(),
        "size": [master.getWidth() / units, master.getHeight() / units],
        "pins": pins,
        "obstructions": obstructions,
        "liberty": liberty,
    }
    (check / "abstract.json").write_text(json.dumps(result, indent=1))
    print(f"abstract: {len(pins)} pins, {sum(map(len, obstructions.values()))} obstructions, size {result['size']}")


def netlist_ports():
    """Port bits of the netlist's top module."""
    text = view(".v").read_text()
    module = re.search(rf"\bmodule\s+{design}\b(.*?)\bendmodule", text, re.S).group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module, re.M):
        if msb:
            high, low = int(msb), int(lsb)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def expand(entry):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    if not match:
        return [entry]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def report():
    problems = []
    lines = [f"Hand-off views of {design} in {views}", ""]

    files = [view(suffix) for suffix in (".gds", ".lef", "_ss.lib", "_ff.lib", ".v", "_ss.spef", "_ff.spef")]
    files += [view(f"_{mode}.sdc") for mode in modes] + [views / "pin_order.txt"]
    files += [views / f"sdc_read_{mode}.log" for mode in modes]
    lines += ["| file | bytes |", "| --- | --- |"]
    for path in files:
        size = path.stat().st_size if path.exists() else 0
        lines.append(f"| {path.name} | {size if size else 'missing'} |")
        if not size:
            problems.append(f"{path.name} missing or empty")
    if problems:
        lines += ["", *problems]
        (views / "views_read.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        fail("views missing")

    ports = netlist_ports()
    found = json.loads((check / "abstract.json").read_text())
    pins = found["pins"]
    width, height = found["size"]
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}

    # abstract
    lines += ["", f"LEF, read in OpenROAD beside {', '.join(Path(name).name for name in found['lefs'][:2])}:",
              f"macro {design}, class {found['class']}, {width} x {height} um", ""]
    layers = sorted({layer for pin in pins.values() for layer in pin["layers"]} | set(found["obstructions"]),
                    key=lambda name: (not name.startswith(("li", "met")), name))
    lines += ["| layer | signal pins | supply pins | supply shapes | obstructions |", "| --- | --- | --- | --- | --- |"]
    for layer in layers:
        signal_count = sum(layer in pin["layers"] for pin in signals.values())
        supply_names = [name for name, pin in supplies.items() if layer in pin["layers"]]
        shapes = sum(len(pin["boxes"]) for pin in supplies.values() if layer in pin["layers"])
        lines.append(f"| {layer} | {signal_count} | {' '.join(supply_names)} | {shapes} "
                     f"| {len(found['obstructions'].get(layer, []))} |")

    lines += ["", f"netlist {view('.v').name}: {len(ports)} port bits; "
              f"LEF: {len(signals)} signal pins, supply pins {' '.join(sorted(supplies)) or 'none'}"]
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing or extra:
        problems.append(f"LEF pins against netlist ports: {len(missing)} missing ({' '.join(missing[:10])}), "
                        f"{len(extra)} not in the netlist ({' '.join(extra[:10])})")
    for name in ("VPWR", "VGND"):
        if name not in supplies:
            problems.append(f"no supply pin {name} in the LEF")
    for name, pin in signals.items():
        if len(pin["layers"]) != 1:
            problems.append(f"pin {name} on layers {pin['layers']}")

    # A pin under an obstruction of its own layer can't be reached from the next level.
    def overlap(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    covered = sorted({name for name, pin in pins.items() for box in pin["boxes"]
                      if any(overlap(box, obstruction) for obstruction in found["obstructions"].get(box[4], []))})
    if covered:
        problems.append(f"{len(covered)} pins under obstructions: {' '.join(covered[:10])}")

    # pins by edge, against the pin order and the edge layers
    edge_layer = {"north": os.environ["PIN_LAYER_HORIZONTAL_EDGE"], "south": os.environ["PIN_LAYER_HORIZONTAL_EDGE"],
                  "west": os.environ["PIN_LAYER_VERTICAL_EDGE"], "east": os.environ["PIN_LAYER_VERTICAL_EDGE"]}

    def edge(box):
        x0, y0, x1, y1 = box[:4]
        return ("north" if y1 >= height else "south" if y0 <= 0 else "west" if x0 <= 0
                else "east" if x1 >= width else "inside")

    order_lines = []
    for entry in (views / "pin_order.txt").read_text().splitlines():
        fields = entry.split("#")[0].split()
        if len(fields) < 4:
            continue
        side, names = fields[0], [name for field in fields[3:] for name in expand(field)]
        placed = [name for name in names if name in signals]
        sides = {name: edge(signals[name]["boxes"][0]) for name in placed}
        wrong = [name for name in placed if sides[name] != side or signals[name]["layers"] != [edge_layer[side]]]
        along = 0 if side in ("north", "south") else 1
        positions = [signals[name]["boxes"][0][along] for name in placed]
        in_order = positions == sorted(positions)
        order_lines.append(f"| {side} | {names[0]} .. {names[-1]} | {len(placed)} of {len(names)} "
                           f"| {edge_layer[side]} | {'yes' if in_order else 'no'} |")
        if len(placed) != len(names) or wrong or not in_order:
            problems.append(f"{side} {names[0]} .. {names[-1]}: {len(names) - len(placed)} not in the LEF, "
                            f"{len(wrong)} off the edge or its layer, {'in' if in_order else 'out of'} order")
    lines += ["", "Pins against pin_order.txt:", "",
              "| edge | pins | in LEF | layer | in order |", "| --- | --- | --- | --- | --- |", *order_lines]

    # Liberty models
    lines += ["", "Liberty, read in OpenROAD:"]
    for corner, names in found["liberty"].items():
        buses = {name.split("[")[0] for name in names if "[" in name}
        model = set(names) - buses - {"VPWR", "VGND"}
        lines.append(f"{view(f'_{corner}.lib').name}: {len(model)} signal pins ({len(buses)} buses and "
                     f"{len(model) - sum('[' in name for name in model)} single pins), "
                     f"{len(model & set(ports))} of the netlist's {len(ports)} port bits; "
                     f"supply pins {' '.join(sorted(set(names) & {'VPWR', 'VGND'})) or 'none'}")
        if model != set(ports):
            problems.append(f"{corner} Liberty pins against netlist ports: "
                            f"{len(set(ports) - model)} missing, {len(model - set(ports))} extra")

    # GDS
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(view(".gds")))
    tops = [cell.name for cell in layout.top_cells()]
    lines += ["", f"GDS, read in KLayout {kdb.__version__}: top cells {' '.join(tops)}"]
    if tops != [design]:
        problems.append(f"GDS top cells {tops}, expected {design}")
    else:
        box = layout.top_cell().dbbox()
        lines.append(f"bounding box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
                     f"{layout.cells()} cells, {len(layout.layer_infos())} layers:")
        lines.append(" ".join(f"{info.layer}/{info.datatype}" for info in
                              sorted(layout.layer_infos(), key=lambda info: (info.layer, info.datatype))))
        if abs(box.right - box.left - width) > 0.01 or abs(box.top - box.bottom - height) > 0.01:
            problems.append(f"GDS box {box.width():g} x {box.height():g} against LEF size {width} x {height}")

        # Each LEF pin must have its label in the top cell, on the label layer that the kit's
        # map gives the pin's layer, and inside one of the pin's shapes.
        label_layers = {}
        for entry in (Path(os.environ["KLAYOUT_TECH"]) / "sky130A.map").read_text().splitlines():
            match = re.match(r"NAME\s+(\w+)/LABEL\S*\s+(\d+)\s+(\d+)", entry)
            if match:
                label_layers[(int(match.group(2)), int(match.group(3)))] = match.group(1)
        labels = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in label_layers:
                continue
            for shape in layout.top_cell().shapes(index).each(kdb.Shapes.STexts):
                text = shape.dtext
                labels.setdefault(text.string, []).append((label_layers[(info.layer, info.datatype)], text.x, text.y))
        unlabelled = [name for name, pin in pins.items()
                      if not any(layer == box[4] and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                 for layer, x, y in labels.get(name, []) for box in pin["boxes"])]
        lines.append(f"pin labels: {sum(map(len, labels.values()))} in the top cell, "
                     f"{len(pins) - len(unlabelled)} of the LEF's {len(pins)} pins labelled on their shapes")
        if unlabelled:
            problems.append(f"{len(unlabelled)} LEF pins without a GDS label on their shape: {' '.join(unlabelled[:10])}")

    # timing reads
    lines += ["", "SDC read in sta on the views, with the SPEF of each corner:"]
    for mode in modes:
        record = (views / f"sdc_read_{mode}.log").read_text().splitlines()
        found = [line.lstrip("# ") for line in record if line.startswith("# constraints")]
        if len(found) != len(corners):
            problems.append(f"sdc_read_{mode}.log holds {len(found)} corner readings, not {len(corners)}")
        lines += [f"{mode} at {corner}: {line}" for corner, line in zip(corners, found)]
    lines += ["", "Problems:" if problems else "No problems.", *problems]
    (views / "views_read.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        fail(f"{len(problems)} problems in the views")


if __name__ == "__main__":
    step = sys.argv[1]
    if step == "timing":
        timing(sys.argv[2])
    elif step == "abstract":
        abstract()
    elif step == "report":
        report()
    else:
        fail(f"read_views: no step {step}")
