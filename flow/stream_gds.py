"""GDS of the final DEF with the kit's standard-cell and SRAM layouts, and a picture of it."""
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import klayout.db as db
import klayout.lay as lay

from flow_settings import fail, load

settings = load()
def_file, gds_file, image = sys.argv[1:4]
build = Path(settings["BUILD"])
kit_tech = Path(os.environ["KLAYOUT_TECH"])
lef_files = [str(Path(name).resolve()) for name in (settings["TECH_LEF"], settings["SC_LEF"], settings["SRAM_LEF"])]
cell_layouts = [os.environ["SC_GDS"], os.environ["SRAM_GDS"]]

# Run-time copy of the kit's technology. The kit's .lyt maps DEF shapes to datatypes 0 to 4,
# which are not sky130 layers, and looks for its LEFs beside the DEF, where a streamed GDS
# silently loses its vias. The copy reads the kit's .map instead and names the LEFs in full.
tech_dir = build / "klayout"
tech_dir.mkdir(parents=True, exist_ok=True)
for name in ("sky130A.lyp", "sky130A.map"):
    shutil.copy(kit_tech / name, tech_dir / name)
text = (kit_tech / "sky130A.lyt").read_text()
text = text.replace("<lef-files>merged.lef</lef-files>",
                    "".join(f"<lef-files>{name}</lef-files>" for name in lef_files))
text = text.replace("<read-all-layers>true</read-all-layers>",
                    f"<read-all-layers>false</read-all-layers>\n   <map-file>{tech_dir / 'sky130A.map'}</map-file>")
for option in ("produce-cell-outlines", "produce-placement-blockages", "produce-regions", "produce-blockages",
               "produce-obstructions"):
    text = text.replace(f"<{option}>true</{option}>", f"<{option}>false</{option}>")
if text.count("<lef-files>") != len(lef_files) or "<map-file>" not in text:
    fail("stream_gds: the kit's sky130A.lyt no longer has the expected LEF/DEF options")
(tech_dir / "sky130A.lyt").write_text(text)

technology = db.Technology.create_technology("cayambe_sky130A")
technology.load(str(tech_dir / "sky130A.lyt"))
options = technology.load_layout_options
# The SRAM LEF has no FOREIGN line, so the default mode drew the macro from its LEF pins and
# obstructions. Mode 2 takes every macro from the layout files, found by its name.
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layout_files = cell_layouts
options.lefdef_config.paths_relative_to_cwd = True

# DEF with every cell taken from the kit's GDS
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = re.search(r"^DESIGN\s+(\S+)", Path(def_file).read_text(errors="replace")[:10000], re.M).group(1)
if top.name != design:
    fail(f"stream_gds: top cell {top.name}, expected {design}")

# Every placed master must come with its layout, not as an empty LEF stand-in.
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).bbox().empty()})
if empty:
    fail(f"stream_gds: {len(empty)} masters have no layout, first {empty[0]}")

options_out = db.SaveLayoutOptions()
options_out.format = "GDS2"
layout.write(gds_file, options_out)
print(f"stream_gds: {gds_file}, {top.child_instances()} instances, "
      f"{sum(1 for _ in top.each_shape(layout.find_layer(69, 20)) ) if layout.find_layer(69, 20) is not None else 0} met2 shapes")

# picture: routing and macro outlines at the top level
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(str(tech_dir / "sky130A.lyp"))
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 2400, 1600)
print(f"stream_gds: {image}")
