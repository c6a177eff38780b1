"""Picture of a placed DEF: macros, cells and signal pins as boxes, drawn by KLayout."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import klayout.db as db
import klayout.lay as lay

from flow_settings import load

settings = load()
def_file, image = sys.argv[1:3]

# macro sizes from the LEF views
sizes = {}
for lef in (settings["SC_LEF"], settings["SRAM_LEF"]):
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# one flat layer a kind of object; taps left out
picture = db.Layout()
picture.dbu = 1 / units
canvas = picture.create_cell("placement")
kinds = {"die": (0, 0x000000), "macro": (1, 0x9090a0), "cell": (2, 0x3060c0), "pin": (3, 0xd03030)}
layers = {kind: picture.layer(number, 0) for kind, (number, _) in kinds.items()}
canvas.shapes(layers["die"]).insert(db.Box(*die))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    if master == settings["TAP_CELL"] or master not in sizes:
        continue
    width, height = (int(round(v * units)) for v in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if master == settings["SRAM"] else "cell"
    canvas.shapes(layers[kind]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

pins = text[text.index("\nPINS"):text.index("END PINS")]
signal_layers = (settings["PIN_LAYER_HORIZONTAL_EDGE"], settings["PIN_LAYER_VERTICAL_EDGE"])
for block in pins.split("\n    - ")[1:]:
    layer = re.search(r"LAYER (\S+)", block)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if layer and place and layer.group(1) in signal_layers:
        x, y = int(place.group(1)), int(place.group(2))
        half = int(3 * units)
        canvas.shapes(layers["pin"]).insert(db.Box(x - half, y - half, x + half, y + half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (number, colour) in kinds.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = node.frame_color = colour
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1800, 1200)
print(f"layout_image: {image}")
