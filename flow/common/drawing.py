import re

import klayout.db as db
import klayout.lay as lay

# PALETTE
# Layers are listed from the top of the drawing down, and the view paints the last one it is given on top. Each entry
# is the layer name, fill, frame, frame width in pixels and stipple (0 solid, 1 hollow, 9 hatched).
STYLES = [
    ("text", 0x1a1a1a, 0x1a1a1a, 1, 0),
    ("mark", 0x1a1a1a, 0x1a1a1a, 1, 0),
    ("pin_edge", 0xd7191c, 0xd7191c, 1, 0),
    ("band", 0x3c8dbc, 0x3c8dbc, 1, 9),
    ("sram", 0x4f86c6, 0x1f3f66, 1, 0),
    ("spine_cell", 0x4d9a52, 0x4d9a52, 0, 0),
    ("cell", 0xe8954a, 0xe8954a, 0, 0),
    ("slice", 0xededed, 0x1a1a1a, 2, 0),
    ("die", 0xffffff, 0x1a1a1a, 2, 1),
    ("swatch_frame", 0xffffff, 0x1a1a1a, 1, 1),
]

TEXT = db.TextGenerator.default_generator()


def create_layers(layout):
    return {name: layout.layer(db.LayerInfo(name)) for name, *_ in STYLES}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def signal_pin_box(path, macro):
    """Bounding box in microns of the signal pins of one macro, supplies left out."""
    with open(path) as lef:
        text = lef.read()
    body = re.search(r"^MACRO %s\s(.*?)^END %s" % (macro, macro), text, re.S | re.M).group(1)
    box = db.DBox()
    for name, pin in re.findall(r"^\s+PIN (\S+)\s(.*?)^\s+END \1\s", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin):
            box += db.DBox(*(float(value) for value in rect))
    return box


def pin_edge(size, pins, depth):
    """Strip of the given depth along the macro edge that holds its pins."""
    width, height = size
    gaps = {"left": pins.left, "right": width - pins.right, "bottom": pins.bottom, "top": height - pins.top}
    side = min(gaps, key=lambda name: (gaps[name], name))
    if side == "left":
        return db.DBox(0, pins.bottom, depth, pins.top)
    if side == "right":
        return db.DBox(width - depth, pins.bottom, width, pins.top)
    if side == "bottom":
        return db.DBox(pins.left, 0, pins.right, depth)
    return db.DBox(pins.left, height - depth, pins.right, height)


def orientation(trans):
    """The DEF name of a placement's orientation."""
    names = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270", "m0": "MX", "m90": "MY"}
    code = str(trans).split()[0]
    return names.get(code, code)


def text(cell, layer, string, x, y, size, align="center", angle=0):
    """Text as polygons, so that its size is in microns and does not depend on the viewer. Rotated text is centred
    on (x, y)."""
    dbu = cell.layout().dbu
    region = TEXT.text(string, dbu, size).transformed(db.Trans(angle // 90, False, 0, 0))
    box = region.bbox()
    dx = {"left": -box.left, "center": -box.center().x, "right": -box.right}[align]
    dy = -box.bottom if angle == 0 else -box.center().y
    region.move(dx + round(x / dbu), dy + round(y / dbu))
    cell.shapes(layer).insert(region)
    return region.bbox().to_dtype(dbu)


def orientation_mark(height):
    """An upright F, height microns tall, with its lower left corner at the origin."""
    stroke = height / 5
    return db.DPolygon([db.DPoint(0, 0), db.DPoint(0, height), db.DPoint(height * 0.65, height),
                       db.DPoint(height * 0.65, height - stroke), db.DPoint(stroke, height - stroke),
                       db.DPoint(stroke, height * 0.5 + stroke / 2), db.DPoint(height * 0.5, height * 0.5 + stroke / 2),
                       db.DPoint(height * 0.5, height * 0.5 - stroke / 2), db.DPoint(stroke, height * 0.5 - stroke / 2),
                       db.DPoint(stroke, 0)])


def legend(cell, layers, entries, x, y, size, width):
    """Swatches with their text, in rows from (x, y) downwards, wrapped at the given width."""
    dbu = cell.layout().dbu
    gap = size * 1.5
    column = x
    row = y
    for names, label in entries:
        label_width = TEXT.text(label, dbu, size).bbox().width() * dbu
        if column > x and column + 2 * size + label_width > x + width:
            column = x
            row -= 2 * size
        swatch = db.DBox(column, row, column + 1.6 * size, row + size)
        for name in names:
            if name == "mark":
                mark = orientation_mark(size * 1.4).moved(column + 0.5 * size, row - 0.2 * size)
                cell.shapes(layers[name]).insert(mark)
            elif name == "pin_edge":
                edge = db.DBox(swatch.right - 0.3 * size, swatch.bottom, swatch.right, swatch.top)
                cell.shapes(layers[name]).insert(edge)
            else:
                cell.shapes(layers[name]).insert(swatch)
        if "mark" not in names:
            cell.shapes(layers["swatch_frame"]).insert(swatch)
        end = text(cell, layers["text"], label, column + 2 * size, row, size, "left")
        column = end.right + gap
    return row


def save(layout, box, image, width, oversampling=2):
    """Draws the layout on white in the palette above and writes it as a PNG sized to the box."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame, frame_width, stipple in reversed(STYLES):
        node = lay.LayerPropertiesNode()
        node.source = "%s@%d" % (name, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.width = frame_width
        node.dither_pattern = stipple
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = round(width * box.height() / box.width())
    view.save_image_with_options(image, width, height, 0, oversampling, 0, box, False)
    return height
