"""Floorplan of cayambe_acq: outline, SRAM rows, keep-outs, rows, tracks, taps and pins."""
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from openroad import Design, Tech

from flow_settings import fail, load

settings = load()
build = settings["BUILD"]
number = lambda name: float(settings[name])

# read the netlist
tech = Tech()
for lef in (settings["TECH_LEF"], settings["SC_LEF"], settings["SRAM_LEF"]):
    tech.readLef(lef)
for lib in (settings["LIB_SLOW"], settings["SRAM_LIB"]):
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(f"{build}/synth.v")
design.link(settings["DESIGN"])
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
to_dbu = lambda value: int(round(value * dbu))
grid = db_tech.getManufacturingGrid()

# outline from the utilisation
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu**2
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)
site = next(s for lib in tech.getDB().getLibs() for s in lib.getSites() if s.getName() == settings["SITE"])
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

core_area = (cell_area + macro_area) / (number("CORE_UTILISATION") / 100)
core_height = math.sqrt(core_area / number("ASPECT"))
core_width = round(core_height * number("ASPECT") / site_width) * site_width
core_height = round(core_height / row_height) * row_height

# From RTL freeze on the core keeps the size that the frozen netlist gave.
if settings["FROZEN_CORE"]:
    core_width, core_height = (float(value) for value in settings["FROZEN_CORE"].split())
    print(f"floorplan: core fixed at RTL freeze, utilisation "
          f"{100 * (cell_area + macro_area) / (core_width * core_height):.2f}%")
print(f"floorplan: cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2, "
      f"core {core_width:.2f} x {core_height:.2f} um")
if core_width < number("CORE_MIN_WIDTH"):
    fail(f"floorplan fault: core {core_width:.2f} um wide, a row of four SRAMs needs "
         f"{number('CORE_MIN_WIDTH'):.0f} um (cell area {cell_area:.0f} um2 is too small for "
         f"{settings['CORE_UTILISATION']}%)")

margin_x = round(number("DIE_MARGIN") / site_width) * site_width
margin_y = round(number("DIE_MARGIN") / row_height) * row_height
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
die = (0, 0, core[2] + margin_x, core[3] + margin_y)
design.evalTclString(
    f"initialize_floorplan -site {settings['SITE']} -die_area {{{' '.join(map(str, die))}}} "
    f"-core_area {{{' '.join(map(str, core))}}}")
design.evalTclString("make_tracks")

# SRAM banks, found by master and name
plan = []
for line in open(settings["MACRO_PLAN"]):
    if line.strip() and not line.startswith("#"):
        bank, column, row, orient, pattern = line.split()
        plan.append((bank, int(column), row, orient, re.compile(pattern)))
if len(macros) != len(plan):
    fail(f"floorplan: {len(macros)} macros in the netlist, the plan has {len(plan)}")
matched = {}
for bank, column, row, orient, pattern in plan:
    found = [inst for inst in macros if pattern.search(inst.getName().replace("\\", ""))]
    if len(found) != 1:
        fail(f"floorplan: bank {bank} ({pattern.pattern}) matches {len(found)} macros")
    matched[bank] = found[0]
if len(set(matched.values())) != len(plan):
    fail("floorplan: two banks matched the same macro")

# columns west to east, spare width shared by the gaps
macro_width = macros[0].getMaster().getWidth() / dbu
macro_height = macros[0].getMaster().getHeight() / dbu
columns = 1 + max(column for _, column, *_ in plan)
spare = (core_width - number("MACRO_WEST_MARGIN") - number("MACRO_EAST_MARGIN_MIN")
         - columns * macro_width - (columns - 1) * number("MACRO_GAP_MIN"))
if spare < 0:
    fail(f"floorplan fault: {columns} SRAM columns need {-spare:.2f} um more core width")
gap = number("MACRO_GAP_MIN") + math.floor(spare / (columns - 1) / site_width) * site_width
column_x = [core[0] + number("MACRO_WEST_MARGIN") + c * (macro_width + gap) for c in range(columns)]


# A top edge 0.8 um above a multiple of 6.9 um routes; other offsets overflowed.
def on_route_grid(top, direction):
    pitch = number("SRAM_ROUTE_GRID")
    steps = (top - number("SRAM_TOP_OFFSET")) / pitch
    steps = math.floor(steps) if direction < 0 else math.ceil(steps)
    return steps * pitch + number("SRAM_TOP_OFFSET")


spare_height = core_height - number("BAND_SOUTH") - 2 * macro_height
channel = spare_height * number("CHANNEL") / (number("CHANNEL") + number("BAND_NORTH"))
lower_top = on_route_grid(core[1] + number("BAND_SOUTH") + macro_height, +1)
upper_top = on_route_grid(core[3] - (spare_height - channel), -1)
row_y = {"lower": lower_top - macro_height, "upper": upper_top - macro_height}
channel = row_y["upper"] - lower_top
band_north = core[3] - upper_top
print(f"floorplan: south band {row_y['lower'] - core[1]:.2f}, channel {channel:.2f}, "
      f"north band {band_north:.2f}, column gap {gap:.2f} um")
if channel < 0.9 * number("CHANNEL") or band_north < 0.9 * number("BAND_NORTH"):
    fail("floorplan fault: channel or north band below 90% of the plan")

placements = {}
for bank, column, row, orient, _ in plan:
    inst = matched[bank]
    x, y = column_x[column], row_y[row]
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(to_dbu(x) - box.xMin(), to_dbu(y) - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"floorplan: {bank} off the manufacturing grid")
    placements[bank] = {"instance": inst.getName(), "orient": orient, "column": column, "row": row,
                        "x": box.xMin() / dbu, "y": box.yMin() / dbu,
                        "x2": box.xMax() / dbu, "y2": box.yMax() / dbu}
    print(f"floorplan: {bank} {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

# keep-outs round the SRAMs, soft blockages in the gaps between them
halo = to_dbu(number("MACRO_HALO"))
for inst in macros:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
if settings["GAP_BLOCKAGE"] == "soft":
    for row in ("lower", "upper"):
        for column in range(columns - 1):
            y1, y2 = to_dbu(row_y[row]), to_dbu(row_y[row] + macro_height)
            x1, x2 = to_dbu(column_x[column] + macro_width), to_dbu(column_x[column + 1])
            odb.dbBlockage_create(block, x1 + halo, y1, x2 - halo, y2).setSoft()

# The clock-tree stage clears the rows along an SRAM's pin edges of cells and taps up to the
# macro's keep-out. Where the strip between that keep-out and the core edge is narrower than a
# row needs for a tap, the rows in it go too, so that no cell lands there without a tap.
reach = to_dbu(number("MACRO_HALO") + (number("SRAM_PIN_EDGE_ROWS") + 1) * row_height)
strips = []
for inst in macros:
    box = inst.getBBox()
    west, east = box.xMin() - halo, box.xMax() + halo
    if 0 < west - to_dbu(core[0]) < to_dbu(number("ROW_MIN_WIDTH")):
        strips.append((to_dbu(core[0]), box.yMin() - reach, west, box.yMax() + reach))
    if 0 < to_dbu(core[2]) - east < to_dbu(number("ROW_MIN_WIDTH")):
        strips.append((east, box.yMin() - reach, to_dbu(core[2]), box.yMax() + reach))
cut = 0
for row in list(block.getRows()):
    box = row.getBBox()
    spans = [(box.xMin(), box.xMax())]
    for x1, y1, x2, y2 in strips:
        if box.yMin() >= y2 or box.yMax() <= y1:
            continue
        spans = [piece for start, end in spans
                 for piece in ((start, min(end, x1)), (max(start, x2), end)) if piece[1] > piece[0]]
    if spans == [(box.xMin(), box.xMax())]:
        continue
    row_site, origin_y, orient = row.getSite(), row.getOrigin()[1], row.getOrient()
    name, width = row.getName(), row_site.getWidth()
    odb.dbRow_destroy(row)
    for index, (start, end) in enumerate(spans):
        start = box.xMin() + -(-(start - box.xMin()) // width) * width
        sites = (end - start) // width
        if sites > 0:
            odb.dbRow_create(block, f"{name}_{index}", row_site, start, origin_y, orient, "HORIZONTAL", sites, width)
    cut += 1
print(f"floorplan: {len(strips)} strips beside SRAMs without rows, {cut} rows cut")

# Rows narrower than 14 um beside a macro would get no tap, so tapcell drops them.
design.evalTclString(
    f"tapcell -tapcell_master {settings['TAP_CELL']} -distance {settings['TAP_DISTANCE']} "
    f"-halo_width_x {settings['MACRO_HALO']} -halo_width_y {settings['MACRO_HALO']} "
    f"-row_min_width {settings['ROW_MIN_WIDTH']}")

# signal layers
layer_low, layer_high = settings["SIGNAL_LAYERS"].split("-")
block.setMinRoutingLayer(db_tech.findLayer(layer_low).getRoutingLevel())
block.setMaxRoutingLayer(db_tech.findLayer(layer_high).getRoutingLevel())


# pins from the committed order
def expand(spec):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", spec)
    if not match:
        return [spec]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def track_positions(layer, vertical):
    for grid_entry in block.getTrackGrids():
        if grid_entry.getTechLayer().getName() == layer:
            return grid_entry.getGridX() if vertical else grid_entry.getGridY()
    fail(f"floorplan: no tracks on {layer}")


die_box = block.getDieArea()
ports = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}
placed = set()
for line in open(settings["PIN_ORDER"]):
    if not line.strip() or line.startswith("#"):
        continue
    edge, start, end, *specs = line.split()
    names = [name for spec in specs for name in expand(spec)]
    horizontal_edge = edge in ("north", "south")
    layer_name = settings["PIN_LAYER_HORIZONTAL_EDGE" if horizontal_edge else "PIN_LAYER_VERTICAL_EDGE"]
    layer = db_tech.findLayer(layer_name)
    tracks = sorted(track_positions(layer_name, horizontal_edge))
    length = die_box.dx() if horizontal_edge else die_box.dy()
    low, high = float(start) * length, float(end) * length
    width = max(layer.getWidth(), layer.getMinWidth()) * 2
    depth = to_dbu(1.0)
    used = set()
    for index, name in enumerate(names):
        bterm = ports.get(name)
        if bterm is None:
            fail(f"pins: {name} from {settings['PIN_ORDER']} is not a port")
        if name in placed:
            fail(f"pins: {name} listed twice")
        want = low + (index + 0.5) * (high - low) / len(names)
        track = min(tracks, key=lambda position: abs(position - want))
        if track in used:
            fail(f"pins: {edge} segment {start}-{end} too dense for {len(names)} pins")
        used.add(track)
        if edge == "north":
            rect = (track - width // 2, die_box.yMax() - depth, track + width // 2, die_box.yMax())
        elif edge == "south":
            rect = (track - width // 2, die_box.yMin(), track + width // 2, die_box.yMin() + depth)
        elif edge == "west":
            rect = (die_box.xMin(), track - width // 2, die_box.xMin() + depth, track + width // 2)
        else:
            rect = (die_box.xMax() - depth, track - width // 2, die_box.xMax(), track + width // 2)
        for old in bterm.getBPins():
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *rect)
        pin.setPlacementStatus("FIRM")
        placed.add(name)
missing = [name for name, bterm in ports.items() if bterm.getSigType() not in ("POWER", "GROUND")
           and name not in placed]
if missing:
    fail(f"pins: not in {settings['PIN_ORDER']}: {' '.join(sorted(missing))}")

# record
utilisation = 100 * (cell_area + macro_area) / (core_width * core_height)
record = {"cell_area_um2": cell_area, "macro_area_um2": macro_area,
          "die": list(die), "core": list(core), "utilisation_pct": utilisation,
          "column_gap_um": gap, "channel_um": channel, "band_north_um": band_north, "macros": placements}
with open(f"{build}/floorplan.json", "w") as file:
    json.dump(record, file, indent=2)
print(f"floorplan: utilisation {utilisation:.2f}% over {core_width * core_height:.0f} um2, "
      f"{len(cells)} cells, {len(placed)} pins")
design.writeDb(f"{build}/floorplan_base.odb")
