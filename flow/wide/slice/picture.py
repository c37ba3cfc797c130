import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import drawing

# MASTER SIZES
platform = os.environ["PLATFORM_DIR"]
sizes = drawing.macro_sizes(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")
                            + [platform + "/lef/fakeram7_256x256.lef", platform + "/lef/fakeram_256x128.lef"])

# PLACED SLICE
with open(os.environ["PICTURE_DEF"]) as placed:
    text = placed.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
band = re.search(r"- LAYER M6 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
components = re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+) ;", text, re.M)
if band is None or not components:
    raise SystemExit("%s has no M6 band or no placed cells" % os.environ["PICTURE_DEF"])

layout = db.Layout()
layout.dbu = 1.0 / dbu
layers = drawing.create_layers(layout)
slice_cell = layout.create_cell("rdt_slice")
slice_cell.shapes(layers["slice"]).insert(db.Box(*die))
slice_cell.shapes(layers["band"]).insert(db.Box(*(int(value) for value in band.groups())))

# DEF orientations of the placements in a slice
orientations = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}

cells = db.Region()
edges = {}
srams = 0
for name, master, x, y, orient in components:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if orient not in orientations:
        raise SystemExit("%s is placed %s, which this picture does not draw" % (name, orient))
    outline = db.DBox(0, 0, *sizes[master])
    trans = db.DTrans(orientations[orient])
    trans = db.DTrans(db.DPoint(int(x) / dbu, int(y) / dbu) - (trans * outline).p1) * trans
    box = trans * outline
    if not master.startswith("fakeram"):
        cells.insert(box.to_itype(layout.dbu))
        continue

    if master not in edges:
        lef = "%s/lef/%s.lef" % (platform, master)
        edges[master] = drawing.pin_edge(sizes[master], drawing.signal_pin_box(lef, master), 1.6)
    slice_cell.shapes(layers["sram"]).insert(box)
    slice_cell.shapes(layers["pin_edge"]).insert(trans * edges[master])
    srams += 1

    way = re.search(r"g_way\[(\d)\]\.u_(tag|bitmap)\.", name.replace("\\", ""))
    label = "way %s %s" % way.groups() if way else "tags, ways 0 to 3" if "u_tag_store" in name else master
    drawing.text(slice_cell, layers["text"], label, box.center().x, box.center().y, 6.0, angle=90)
slice_cell.shapes(layers["cell"]).insert(cells.merged())

# LEGEND
outline = slice_cell.dbbox()
entries = [
    (["sram", "pin_edge"], "SRAM macro, pin edge in red"),
    (["cell"], "standard cells"),
    (["band"], "M6 band kept for the NIC's port traffic"),
]
bottom = drawing.legend(slice_cell, layers, entries, outline.left, outline.bottom - 10, 5.0, outline.width())

# IMAGE
margin = 3
box = db.DBox(outline.left - margin, bottom - margin, outline.right + margin, outline.top + margin)
width = int(os.environ.get("IMAGE_WIDTH", "640"))
height = drawing.save(layout, box, os.environ["PICTURE_FILE"], width)
print("wrote %s (%d x %d), %d SRAMs" % (os.environ["PICTURE_FILE"], width, height, srams))
