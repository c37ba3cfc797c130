import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design_def = os.environ["DEF_FILE"]
slice_gds = os.environ["SLICE_GDS"]
output = os.environ["GDS_FILE"]

# READER SETTINGS
# The platform's technology gives the layer map. Its LEF paths are relative to
# another folder, so every LEF is named here with its full path.
technology = db.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    os.environ["SLICE_LEF"],
]
config.paths_relative_to_cwd = True

# ROUTED DESIGN
# Every macro of the LEFs has a FOREIGN cell, so the DEF brings the standard
# cells and the slices as empty ghost cells, to be filled from their GDS.
layout = db.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# CELL LAYOUTS
for flavor in ("L", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavor)

# The slice GDS holds its own copies of the standard cells. Cells already read
# from the library are kept, so every cell stays the kit's own.
slice_options = db.LoadLayoutOptions()
slice_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(slice_gds, slice_options)

# CHECKS AND CLEAN-UP
# The kit ships no layout for the SRAMs inside the slices. They stay references
# to empty cells, which sign-off takes as black boxes.
black_boxes = {"fakeram7_256x256", "fakeram_256x128"}
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.name not in black_boxes)
if ghosts:
    sys.exit("no layout for %d cells, such as %s" % (len(ghosts), ", ".join(ghosts[:5])))
slice_cell = layout.cell("rdt_slice")
if slice_cell is None or slice_cell.bbox().empty():
    sys.exit("the slice GDS %s gave no rdt_slice layout" % slice_gds)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# No time stamps in the library and cell headers: the same layouts always give the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print("wrote %s: %d cells, top %s" % (output, layout.cells(), top.name))
