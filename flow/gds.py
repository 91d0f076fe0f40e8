"""Streams a routed DEF to GDS with the ASAP7 cell layouts, keeping cells as instances."""

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]

# Cell layouts
# The platform has layouts for the standard cells only, so each SRAM stays
# an empty cell of its own name.
cells = db.Layout()
for vt in ("R", "L", "SL"):
    cells.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# Reader settings and layer map come from the platform's technology file.
# Its LEF paths are relative to the DEF's folder, so they are given in full
# here, or the vias would be lost with a warning only.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
]
config.macro_layouts = [cells]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()
if top is None or top.name != "tuff_fps":
    sys.exit(f"{def_file}: no single top cell tuff_fps")

# Every placed standard cell must have its drawn layout.
drawn = {cell.name for cell in cells.each_cell() if not cell.is_empty()}
abstract = set()
for inst in top.each_inst():
    name = inst.cell.name
    if "_ASAP7_75t_" in name and name not in drawn:
        abstract.add(name)
if abstract:
    sys.exit(f"cells without a drawn layout: {' '.join(sorted(abstract)[:20])}")

layout.write(gds_file)
print(f"{gds_file}: {layout.cells()} cells, top {top.name}, "
      f"{sum(1 for _ in top.each_inst())} instances")
