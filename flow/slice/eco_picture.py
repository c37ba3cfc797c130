"""Picture of release 1.2's metal-only ECO on the slice.

Reads release 1.1's final slice DEF (PICTURE_BASE_DEF) and the ECO's (PICTURE_DEF). Every net whose routing differs
is drawn from the ECO's DEF as its wire centre lines, the spare cells on those nets are taken spares, and the other
spare cells are free ones. SRAMs and the standard cell area are drawn as in the placed picture.
"""
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import drawing

drawing.STYLES[0:0] = [
    ("eco_wire", 0xc0006a, 0xc0006a, 1, 0),
    ("spare_taken", 0x1a1a1a, 0x1a1a1a, 1, 0),
    ("spare_free", 0xffffff, 0x1a1a1a, 1, 1),
]


def read_def(path):
    with open(path) as handle:
        return handle.read()


def nets_of(text):
    """Net name -> its whole DEF statement, from the NETS section."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise SystemExit("no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            nets[match.group(1)] = statement
    return nets


def segments(statement, dbu):
    """Centre lines of a net's routed wires, as pairs of points in microns."""
    routing = statement.split("+ ROUTED", 1)
    if len(routing) < 2:
        return []
    lines = []
    for piece in re.split(r"\bNEW\b", routing[1]):
        piece = re.sub(r"RECT \([^)]*\)", "", piece)
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            if previous is None:
                if x == "*" or y == "*":
                    raise SystemExit("a wire starts at '*' in %s" % statement[:60])
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if point != previous:
                    lines.append((previous, point))
            previous = point
    return [((a[0] / dbu, a[1] / dbu), (b[0] / dbu, b[1] / dbu)) for a, b in lines]


platform = os.environ["PLATFORM_DIR"]
sizes = drawing.macro_sizes(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")
                            + glob.glob(platform + "/lef/fakeram_256x*.lef"))
base = read_def(os.environ["PICTURE_BASE_DEF"])
text = read_def(os.environ["PICTURE_DEF"])
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+) ;", text, re.M)
if not components:
    raise SystemExit("%s has no placed cells" % os.environ["PICTURE_DEF"])

# CHANGED NETS
base_nets = nets_of(base)
eco_nets = nets_of(text)
changed = sorted(name for name, statement in eco_nets.items()
                 if " ".join(base_nets.get(name, "").split()) != " ".join(statement.split()))
taken = set()
for name in changed:
    pins = re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", eco_nets[name])
    # a tie net joins several spares' inputs, and losing one of them changes it: it marks no spare as taken
    if not any("_tie_" in instance for instance in pins):
        taken.update(pins)

layout = db.Layout()
layout.dbu = 1.0 / dbu
layers = drawing.create_layers(layout)
top = layout.create_cell("rdt_slice_eco")
top.shapes(layers["slice"]).insert(db.Box(*die))

orientations = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}
cells = db.Region()
spares = {"spare_taken": 0, "spare_free": 0}
for name, master, x, y, orient in components:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    outline = db.DBox(0, 0, *sizes[master])
    trans = db.DTrans(orientations[orient])
    trans = db.DTrans(db.DPoint(int(x) / dbu, int(y) / dbu) - (trans * outline).p1) * trans
    box = trans * outline
    if master.startswith("fakeram"):
        top.shapes(layers["sram"]).insert(box)
    elif name.startswith("spare_") and master.startswith("TIE"):
        continue
    elif name.startswith("spare_"):
        kind = "spare_taken" if name in taken else "spare_free"
        # a spare is drawn 2 um wide around its centre, so that it shows at the picture's scale
        centre = box.center()
        top.shapes(layers[kind]).insert(db.DBox(centre.x - 1.0, centre.y - 1.0, centre.x + 1.0, centre.y + 1.0))
        spares[kind] += 1
    else:
        cells.insert(box.to_itype(layout.dbu))
top.shapes(layers["cell"]).insert(cells.merged())

wires = 0
for name in changed:
    for a, b in segments(eco_nets[name], dbu):
        top.shapes(layers["eco_wire"]).insert(db.DPath([db.DPoint(*a), db.DPoint(*b)], 0.4))
        wires += 1

outline = top.dbbox()
entries = [
    (["eco_wire"], "wires of the %d nets that differ from 1.1" % len(changed)),
    (["spare_taken"], "%d spare cells taken" % spares["spare_taken"]),
    (["spare_free"], "%d spare cells left" % spares["spare_free"]),
    (["sram"], "SRAM macro"),
    (["cell"], "standard cells"),
]
bottom = drawing.legend(top, layers, entries, outline.left, outline.bottom - 10, 5.0, outline.width())
margin = 3
box = db.DBox(outline.left - margin, bottom - margin, outline.right + margin, outline.top + margin)
width = int(os.environ.get("IMAGE_WIDTH", "640"))
height = drawing.save(layout, box, os.environ["PICTURE_FILE"], width)
print("wrote %s (%d x %d): %d nets differ, %d wire segments, %d spares taken, %d left"
      % (os.environ["PICTURE_FILE"], width, height, len(changed), wires, spares["spare_taken"], spares["spare_free"]))
