import os
import re
import sys

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
flow_dir = os.environ["FLOW_DIR"]
macro_master = "fakeregfile_128x64"

# The fakeregfile has no layout in the kit, so it stays an empty cell.
allow_empty = re.compile(r"^fake.*")

# TECHNOLOGY
# LEF paths are given in full, because the technology file counts them from the DEF's
# folder and drops the vias without an error when they are not found.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    *[os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")],
    os.path.join(lef_dir, f"{macro_master}.lef"),
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

# LAYOUT FROM DEF
layout = db.Layout()
layout.read(os.path.join(flow_dir, "final.def"), options)
top = layout.top_cell()
masters = {layout.cell(index).name for index in top.called_cells()}

# CELL LAYOUTS
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
gds_dir = os.path.join(platform_dir, "gds")
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds"), cell_options)

# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# EMPTY CELLS
empty = sorted(
    name for name in masters
    if layout.cell(name).is_empty() and not allow_empty.match(name)
)
if empty:
    sys.exit(f"GDS: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

output = os.path.join(flow_dir, "final.gds")
layout.write(output)
print(f"GDS: {output} with {len(masters)} cell masters under {top.name}")
