import glob
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
block = os.environ["BLOCK"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()

# The technology's LEF paths count from the DEF's folder, so they are
# replaced by the absolute paths of the views that the layout was made with.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# Cells take their layout from the kit's GDS. The register file has none and
# keeps the pins and outline of its LEF, as a black box.
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(block)
if top is None:
    sys.exit(f"no cell {block} in {def_file}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every standard cell must have come with its devices.
device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer < 19]
black_boxes = sorted(
    cell.name for cell in layout.each_cell()
    if "_ASAP7_75t_" in cell.name and all(cell.shapes(index).is_empty() for index in device_layers)
)
if black_boxes:
    sys.exit(f"cells without a layout: {', '.join(black_boxes)}")
print(f"gds: {layout.cells()} cells")

layout.write(gds_file)
