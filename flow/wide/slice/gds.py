import os

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
lef_files += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "SL")]
lef_files += [platform + "/lef/%s.lef" % macro for macro in ("fakeram7_256x256", "fakeram_256x128")]

# CELL LAYOUTS
cell_layouts = []
for flavor in ("L", "SL"):
    cells = db.Layout()
    cells.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavor)
    cell_layouts.append(cells)

# READER
# The layer map and datatypes are the platform's technology file's. Every cell is taken from the kit's GDS,
# never drawn from its LEF. The SRAMs have no GDS in the kit and stay empty cells of their own name.
technology = db.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
options.lefdef_config = config

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)

# CELL CHECK
# Every standard cell must have come with its drawing, or the stream would pass with holes in it.
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "rdt_slice":
    raise SystemExit("expected the one top cell rdt_slice, found %s" % [cell.name for cell in tops])
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.name.startswith("fakeram"))
if empty:
    raise SystemExit("cells without a drawing: %s" % " ".join(empty))

# The stream is a function of the layout alone: no time stamps in the library and cell headers, so that
# the same database always gives the same bytes, and the top merges the very file that the slice's run judged.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.environ["GDS_FILE"], save_options)
print("wrote %s: %d cells, top %s" % (os.environ["GDS_FILE"], layout.cells(), tops[0].name))
