import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import drawing

platform = os.environ["PLATFORM_DIR"]

# MERGED LAYOUT
source = db.Layout()
source.read(os.environ["GDS_FILE"])
source_top = source.top_cell()
slice_master = source.cell("rdt_slice")
if slice_master is None:
    sys.exit("%s holds no rdt_slice" % os.environ["GDS_FILE"])
slices = [inst for inst in source_top.each_inst() if inst.cell_index == slice_master.cell_index()]
if not slices:
    sys.exit("%s places no rdt_slice" % os.environ["GDS_FILE"])

# Standard cells count as logic. Fill, taps and decaps are left out so that empty rows stay pale.
logic_cell = re.compile(r"_ASAP7_75t_")
physical_cell = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def logic_region(cell):
    region = db.Region()
    for inst in cell.each_inst():
        name = source.cell(inst.cell_index).name
        if logic_cell.search(name) and not physical_cell.match(name):
            region.insert(inst.bbox())
    return region.merged()


layout = db.Layout()
layout.dbu = source.dbu
layers = drawing.create_layers(layout)
top = layout.create_cell(source_top.name)

# SLICE MASTER
# The slice is drawn once and placed with the merged layout's own transformations, so its SRAM pin edges and the
# F mark show every mirror.
slice_cell = layout.create_cell("rdt_slice")
slice_box = slice_master.bbox()
slice_cell.shapes(layers["slice"]).insert(slice_box)
slice_cell.shapes(layers["cell"]).insert(logic_region(slice_master))

# The kit has no layout of the SRAMs. Their outlines and pin sides come from the platform LEF.
srams = [inst for inst in slice_master.each_inst() if source.cell(inst.cell_index).is_ghost_cell()]
if not srams:
    sys.exit("rdt_slice holds no SRAM")
sram_masters = sorted({source.cell(inst.cell_index).name for inst in srams})
lef = {name: "%s/lef/%s.lef" % (platform, name) for name in sram_masters}
sizes = drawing.macro_sizes(lef.values())
edges = {name: drawing.pin_edge(sizes[name], drawing.signal_pin_box(lef[name], name), 2.4) for name in sram_masters}
for inst in srams:
    name = source.cell(inst.cell_index).name
    trans = inst.dcplx_trans
    slice_cell.shapes(layers["sram"]).insert(trans * db.DBox(0, 0, *sizes[name]))
    slice_cell.shapes(layers["pin_edge"]).insert(trans * edges[name])

# ORIENTATION MARK
mark_height = 24.0
corner = slice_box.to_dtype(layout.dbu)
mark = drawing.orientation_mark(mark_height).moved(corner.right - 0.75 * mark_height - 6, corner.top - mark_height - 6)
slice_cell.shapes(layers["mark"]).insert(mark)

# TOP
die = source_top.dbbox()
top.shapes(layers["die"]).insert(source_top.bbox())
top.shapes(layers["spine_cell"]).insert(logic_region(source_top))
label_size = 12.0
for inst in sorted(slices, key=lambda inst: inst.bbox().left):
    top.insert(db.CellInstArray(slice_cell.cell_index(), inst.trans))
    box = inst.dbbox()
    label = "%s  %s" % (inst.property(1), drawing.orientation(inst.trans))
    drawing.text(top, layers["text"], label, box.center().x, die.top + 4, label_size)

# The spine lies in the widest gap between neighbouring slices.
boxes = sorted(inst.dbbox() for inst in slices)
gaps = [(right.left - left.right, left.right, right.left) for left, right in zip(boxes, boxes[1:])]
_, spine_left, spine_right = max(gaps)
drawing.text(top, layers["text"], "spine", (spine_left + spine_right) / 2, die.top + 4, label_size)

# LEGEND
entries = [
    (["slice"], "slice outline"),
    (["sram", "pin_edge"], "SRAM macro, pin edge in red"),
    (["cell"], "slice standard cells"),
    (["spine_cell"], "spine and channel cells"),
    (["mark"], "orientation mark, upright in R0"),
]
bottom = drawing.legend(top, layers, entries, die.left, die.bottom - 16, 10.0, die.width())

# IMAGE
margin = 4
box = db.DBox(die.left - margin, bottom - margin, die.right + margin, die.top + 4 + label_size + margin)
width = int(os.environ.get("IMAGE_WIDTH", "1600"))
height = drawing.save(layout, box, os.environ["IMAGE"], width)
print("wrote %s (%d x %d), %d slices and %d SRAMs" % (os.environ["IMAGE"], width, height, len(slices),
                                                     len(slices) * len(srams)))
