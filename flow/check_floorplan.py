"""Hold a floorplanned or placed database to the floorplan and scan targets of the flow settings.

Usage: openroad -python -exit flow/check_floorplan.py DATABASE.odb
"""
import bisect
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from openroad import Design, Tech

from flow_settings import load
from scan_domains import clean, clock_of, sync_groups

settings = load()
build = settings["BUILD"]
path = sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
um = lambda value: value / dbu
number = lambda name: float(settings[name])
errors = []


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def error(message):
    errors.append(message)
    print(f"FAIL {message}")


die, core = block.getDieArea(), block.getCoreArea()

# utilisation at floorplan: synthesised cell area and macros over the core
stat = open(f"{build}/synth_stat.txt").read()
total = float(re.search(r"Chip area for module '\\?\w+': ([\d.]+)", stat).group(1))
srams = sum(int(count) for count in re.findall(rf"^\s+(\d+)\s+[\d.E+]+\s+{settings['SRAM']}\s*$", stat, re.M))
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
if srams != len(macros):
    error(f"{srams} {settings['SRAM']} in synth_stat.txt, {len(macros)} macros in the database")

# The report gives the SRAM area to three digits only, so we take the macros' area from the database.
cell_area = total - macro_area
utilisation = 100 * (cell_area + macro_area) / (um(core.dx()) * um(core.dy()))
print(f"utilisation {utilisation:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
      f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um)")

# outline against the freeze
to_dbu = lambda value: int(round(value * dbu))
text = lambda box: f"{um(box[2] - box[0]):.2f} x {um(box[3] - box[1]):.2f} um at {um(box[0]):.2f}, {um(box[1]):.2f}"
if settings["FROZEN_CORE"]:
    # The chip's floorplan holds the outline of the release 1.0 freeze, and an outline derived again
    # from CORE_UTILISATION would be narrower than the SRAM row, so utilisation is only reported.
    site = next(iter(block.getRows())).getSite()
    margin_x = round(to_dbu(number("DIE_MARGIN")) / site.getWidth()) * site.getWidth()
    margin_y = round(to_dbu(number("DIE_MARGIN")) / site.getHeight()) * site.getHeight()
    width, height = (to_dbu(float(value)) for value in settings["FROZEN_CORE"].split())
    frozen_core = (margin_x, margin_y, margin_x + width, margin_y + height)
    frozen_die = (0, 0, frozen_core[2] + margin_x, frozen_core[3] + margin_y)
    print(f"outline: die {text(corners(die))}, core {text(corners(core))}; frozen die {text(frozen_die)}, "
          f"core {text(frozen_core)}")
    if corners(die) != frozen_die:
        error(f"die {text(corners(die))} is not the frozen {text(frozen_die)}")
    if corners(core) != frozen_core:
        error(f"core {text(corners(core))} is not the frozen {text(frozen_core)}")
elif abs(utilisation - number("CORE_UTILISATION")) > 1:
    error(f"utilisation {utilisation:.2f}% is not {settings['CORE_UTILISATION']} +- 1%")
if um(core.dx()) < number("CORE_MIN_WIDTH"):
    error(f"core {um(core.dx()):.2f} um wide, under {settings['CORE_MIN_WIDTH']}")
if abs(core.dx() / core.dy() - number("ASPECT")) > 0.02 * number("ASPECT"):
    error(f"core aspect {core.dx() / core.dy():.3f} is not {settings['ASPECT']}")

# macros: plan, orientation, rows, grid, overlaps
plan = [line.split() for line in open(settings["MACRO_PLAN"]) if line.strip() and not line.startswith("#")]
if len(macros) != len(plan):
    error(f"{len(macros)} macros, the plan has {len(plan)}")
grid = db_tech.getManufacturingGrid()
banks = {}
for bank, column, row, orient, pattern in plan:
    found = [m for m in macros if re.search(pattern, clean(m.getName()))]
    if len(found) != 1:
        error(f"bank {bank} matches {len(found)} macros")
        continue
    inst = found[0]
    banks[bank] = (int(column), row, inst)
    box = inst.getBBox()
    if inst.getOrient() != orient:
        error(f"{bank} is {inst.getOrient()}, the plan says {orient}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        error(f"{bank} is {inst.getPlacementStatus()}, not fixed")
    if box.xMin() % grid or box.yMin() % grid:
        error(f"{bank} is off the manufacturing grid")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        error(f"{bank} lies outside the core")
    top = um(box.yMax()) - number("SRAM_TOP_OFFSET")
    steps = top / number("SRAM_ROUTE_GRID")
    if abs(steps - round(steps)) * number("SRAM_ROUTE_GRID") > 0.006:
        error(f"{bank} top edge {um(box.yMax()):.3f} is not {settings['SRAM_TOP_OFFSET']} um above a "
              f"multiple of {settings['SRAM_ROUTE_GRID']} um")
for a in macros:
    for b in macros:
        if a.getId() < b.getId() and overlap(corners(a.getBBox()), corners(b.getBBox())):
            error(f"{a.getName()} overlaps {b.getName()}")

if len(banks) == len(plan):
    rows = collections.defaultdict(list)
    for column, row, inst in banks.values():
        rows[row].append((column, inst.getBBox()))
    for row, entries in rows.items():
        entries.sort(key=lambda entry: entry[0])
        if len({box.yMin() for _, box in entries}) != 1:
            error(f"the {row} row is not aligned")
        if [box.xMin() for _, box in entries] != sorted(box.xMin() for _, box in entries):
            error(f"the {row} row is not in column order west to east")
        west = um(entries[0][1].xMin() - core.xMin())
        east = um(core.xMax() - entries[-1][1].xMax())
        if abs(west - number("MACRO_WEST_MARGIN")) > 1:
            error(f"{row} row west margin {west:.2f} um, the plan says {settings['MACRO_WEST_MARGIN']}")
        if east < number("MACRO_EAST_MARGIN_MIN"):
            error(f"{row} row east margin {east:.2f} um, under {settings['MACRO_EAST_MARGIN_MIN']}")
        gaps = [um(b.xMin() - a.xMax()) for (_, a), (_, b) in zip(entries, entries[1:])]
        if min(gaps) < number("MACRO_GAP_MIN") or max(gaps) - min(gaps) > 1:
            error(f"{row} row gaps {['%.2f' % g for g in gaps]} um: under {settings['MACRO_GAP_MIN']} or uneven")
        print(f"{row} row: west {west:.2f}, gaps {', '.join('%.2f' % g for g in gaps)}, east {east:.2f} um")
    lower = rows["lower"][0][1]
    upper = rows["upper"][0][1]
    bands = {"BAND_SOUTH": um(lower.yMin() - core.yMin()), "CHANNEL": um(upper.yMin() - lower.yMax()),
             "BAND_NORTH": um(core.yMax() - upper.yMax())}
    print("bands: " + ", ".join(f"{name.lower()} {value:.2f}" for name, value in bands.items()))
    for name, value in bands.items():
        if value < 0.9 * number(name):
            error(f"{name.lower()} {value:.2f} um, under 90% of {settings[name]}")

# keep-outs: a hard blockage round every macro, and no cell inside it
halo = int(round(number("MACRO_HALO") * dbu))
hard = [corners(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
for inst in macros:
    box = inst.getBBox()
    if not any(k[0] <= box.xMin() - halo and k[1] <= box.yMin() - halo and k[2] >= box.xMax() + halo
               and k[3] >= box.yMax() + halo for k in hard):
        error(f"{inst.getName()} has no keep-out of {settings['MACRO_HALO']} um")
    intruders = [c.getName() for c in cells if c.getBBox().xMax() > box.xMin() - halo
                 and c.getBBox().xMin() < box.xMax() + halo and c.getBBox().yMax() > box.yMin() - halo
                 and c.getBBox().yMin() < box.yMax() + halo]
    if intruders:
        error(f"{len(intruders)} cells inside the keep-out of {inst.getName()}, e.g. {intruders[0]}")

# taps: each well of every placed cell within 15 um of a tap; a well is shared with the row above or below
tap_distance = int(round(15 * dbu))
row_height = next(iter(block.getRows())).getSite().getHeight()
taps = collections.defaultdict(list)
for inst in cells:
    if inst.getMaster().getName() == settings["TAP_CELL"]:
        box = inst.getBBox()
        taps[box.yMin()].append((box.xMin() + box.xMax()) // 2)
for row in taps.values():
    row.sort()


def nearest(row, centre):
    index = bisect.bisect_left(row, centre)
    return min((abs(row[i] - centre) for i in (index - 1, index) if 0 <= i < len(row)), default=None)


far = []
for inst in cells:
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) // 2
    for neighbour in (box.yMin() - row_height, box.yMin() + row_height):
        found = [d for d in (nearest(taps.get(box.yMin(), []), centre), nearest(taps.get(neighbour, []), centre))
                 if d is not None]
        if not found or min(found) > tap_distance:
            far.append(inst.getName())
            break
if far:
    error(f"{len(far)} cells further than 15 um from a tap on one of their wells, e.g. {far[0]}")

# pins: sides, layers and the committed order
ports = {clean(bterm.getName()): bterm for bterm in block.getBTerms()}


def expand(spec):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", spec)
    if not match:
        return [spec]
    first, last = int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{match.group(1)}[{index}]" for index in range(first, last + step, step)]


listed = set()
edges = collections.defaultdict(list)
for line in open(settings["PIN_ORDER"]):
    if not line.strip() or line.startswith("#"):
        continue
    edge, start, end, *specs = line.split()
    edges[edge].extend(name for spec in specs for name in expand(spec))
for edge, names in edges.items():
    layer = settings["PIN_LAYER_HORIZONTAL_EDGE" if edge in ("north", "south") else "PIN_LAYER_VERTICAL_EDGE"]
    positions = []
    for name in names:
        listed.add(name)
        bterm = ports.get(name)
        pins = list(bterm.getBPins()) if bterm else []
        if not pins:
            error(f"pin {name} is missing or unplaced")
            continue
        shape = pins[0].getBoxes()[0]
        box = shape
        side = {die.yMax(): "north", die.yMin(): "south"}.get(box.yMax() if box.yMax() == die.yMax() else box.yMin())
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        if side != edge:
            error(f"pin {name} is on the {side} edge, the order says {edge}")
        if shape.getTechLayer().getName() != layer:
            error(f"pin {name} is on {shape.getTechLayer().getName()}, not {layer}")
        positions.append(box.xMin() if edge in ("north", "south") else box.yMin())
    if positions != sorted(positions) or len(set(positions)) != len(positions):
        error(f"pins on the {edge} edge are not in the committed order")
unlisted = [name for name, bterm in ports.items() if bterm.getSigType() not in ("POWER", "GROUND") and name not in listed]
if unlisted:
    error(f"ports not in the pin order: {' '.join(unlisted)}")
print(f"pins: {len(listed)} in the committed order on {', '.join(sorted(edges))}")

# routing layers: signals up to met4, met5 for supply only
top_signal = db_tech.findLayer(settings["SIGNAL_LAYERS"].split("-")[1])
if block.getMaxRoutingLayer() != top_signal.getRoutingLevel():
    error(f"maximum routing layer {block.getMaxRoutingLayer()}, not {top_signal.getName()}")
for name, bterm in ports.items():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            level = shape.getTechLayer().getRoutingLevel()
            supply = bterm.getSigType() in ("POWER", "GROUND")
            if supply and shape.getTechLayer().getName() != "met5":
                error(f"supply pin {name} on {shape.getTechLayer().getName()}, not met5")
            if not supply and level > top_signal.getRoutingLevel():
                error(f"signal pin {name} on {shape.getTechLayer().getName()}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getSWires():
        error(f"signal net {net.getName()} has special wiring")

# scan chains
flops = [inst for inst in block.getInsts() if inst.findITerm("SCE") and inst.findITerm("SCD")]
plain = [inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())]
if plain:
    error(f"{len(plain)} flops without scan, e.g. {plain[0].getName()}")
stitched = any(inst.findITerm("SCD").getNet() is not None for inst in flops)
if stitched:
    chain_clocks = settings["SCAN_CHAIN_CLOCKS"].split()
    by_scd = {}
    for inst in flops:
        net = inst.findITerm("SCD").getNet()
        if net is not None:
            by_scd.setdefault(net.getId(), []).append(inst)

    def next_stage(net):
        # the scan flops and output ports that this net feeds, through buffers
        found, outputs, pending, visited = [], [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net.getId() in visited:
                continue
            visited.add(net.getId())
            found += by_scd.get(net.getId(), [])
            outputs += [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.isInputSignal() and re.search(r"__(clk)?(dly)?buf", master):
                    pending += [t.getNet() for t in iterm.getInst().getITerms() if t.isOutputSignal()]
        return found, outputs

    sync_paths = [line.strip() for line in open(f"{build}/sync_instances.txt") if line.strip()]
    in_sync = {inst for group in sync_groups(block, flops, sync_paths) for inst in group}
    seen = set()
    lengths = collections.defaultdict(list)
    for index, clock in enumerate(chain_clocks):
        scan_in, scan_out = ports.get(f"scan_in[{index}]"), ports.get(f"scan_out[{index}]")
        net = scan_in.getNet() if scan_in else None
        members = []
        while net is not None:
            found, outs = next_stage(net)
            if len(found) > 1:
                error(f"chain {index} forks at {net.getName()}")
                break
            if not found:
                if not any(clean(b.getName()) == f"scan_out[{index}]" for b in outs):
                    error(f"chain {index} does not reach scan_out[{index}]")
                break
            if outs and any(clean(b.getName()).startswith("scan_out") for b in outs):
                error(f"chain {index} leaves for a scan output before its end")
            inst = found[0]
            if inst in seen:
                error(f"chain {index} meets {inst.getName()} a second time")
                break
            seen.add(inst)
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        clocks = {clock_of(inst) for inst in members}
        if clocks != {clock}:
            error(f"chain {index} has clocks {sorted(map(str, clocks))}, the plan says {clock}")
        if members and members[-1] in in_sync:
            error(f"chain {index} ends on synchroniser stage {members[-1].getName()}")
        lengths[clock].append(len(members))
    if len(chain_clocks) != 8:
        error(f"{len(chain_clocks)} chains, not 8")
    if len(seen) != len(flops):
        error(f"{len(flops) - len(seen)} scan flops are on no chain")
    for clock, values in lengths.items():
        if max(values) - min(values) > 3:
            error(f"{clock} chains unbalanced: {values}")
    print(f"scan: {len(seen)} flops on {len(chain_clocks)} chains, " +
          ", ".join(f"{clock} {values}" for clock, values in lengths.items()))
else:
    print(f"scan: {len(flops)} scan flops, chains not stitched yet")

print(f"check_floorplan: {path}: {'FAIL, ' + str(len(errors)) + ' errors' if errors else 'pass'}")
sys.exit(1 if errors else 0)
