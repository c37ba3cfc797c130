#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SRAM_MASTERS = {"fakeram_256x64": "tag", "fakeram_256x128": "bitmap", "fakeram7_256x256": "tag"}
# The wide-tag derivative keeps a set's four tag words in one macro of this master, in one row with the bitmaps.
WIDE_TAG_MASTER = "fakeram7_256x256"
OWN_PREFIXES = ("req_", "res_", "ack_")
SOUTH_PINS = re.compile(r"^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
FLOP_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
SPARE_PREFIX = "spare_"
TIE_MASTERS = re.compile(r"^TIE(LO|HI)")
CLOCK_TOLERANCE = 1.0
WEST_SHARE = 0.75
BALANCE = 0.01


class ParseError(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    layers = {}
    sites = {}
    for path in paths:
        site = None
        macro = None
        pin = None
        layer = None
        current_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site is not None and key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif key == "MACRO":
                    macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                elif key == "LAYER" and macro is None and pin is None and len(words) == 2:
                    layer = {"name": words[1], "type": "", "direction": ""}
                    layers[words[1]] = layer
                elif macro is None and layer is not None and key == "TYPE":
                    layer["type"] = words[1]
                elif macro is None and layer is not None and key == "DIRECTION":
                    layer["direction"] = words[1]
                elif macro is not None and pin is None and key == "CLASS":
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif macro is not None and pin is None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "LAYER":
                    current_layer = words[1]
                elif pin is not None and key == "RECT":
                    pin["rects"].append((current_layer, *map(float, words[1:5])))
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif macro is not None and words[1] == macro["name"]:
                        macro = None
                    elif layer is not None and words[1] == layer["name"]:
                        layer = None
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    return masters, layers, routing, sites


# DEF
def def_statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    return [s.split() for s in text.split(";")]


def points(words, start):
    found = []
    i = start
    while i < len(words) and words[i] == "(":
        close = words.index(")", i)
        values = words[i + 1:close]
        if len(values) < 2:
            raise ParseError("point of %d values after %s" % (len(values), " ".join(words[:3])))
        if found:
            values = [found[-1][k] if v == "*" else v for k, v in enumerate(values[:2])]
        found.append((int(values[0]), int(values[1])))
        i = close + 1
    return found, i


def orient_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def orient_rect(rect, width, height, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        return rect
    if orient == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    if orient == "FN":
        return (width - x2, y1, width - x1, y2)
    if orient == "FS":
        return (x1, height - y2, x2, height - y1)
    raise ParseError("orientation %s not handled" % orient)


def pin_rect(rect, point, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        moved = (x1, y1, x2, y2)
    elif orient == "S":
        moved = (-x2, -y2, -x1, -y1)
    elif orient == "FN":
        moved = (-x2, y1, -x1, y2)
    elif orient == "FS":
        moved = (x1, -y2, x2, -y1)
    elif orient == "W":
        moved = (-y2, x1, -y1, x2)
    elif orient == "E":
        moved = (y1, -x2, y2, -x1)
    else:
        raise ParseError("pin orientation %s not handled" % orient)
    return (moved[0] + point[0], moved[1] + point[1], moved[2] + point[0], moved[3] + point[1])


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read().replace("\\", "")
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.shapes = []
        self.signal_shapes = []
        self.nets = {}
        section = None
        for words in def_statements(text):
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                words = words[2:]
                if not words:
                    continue
            if section is None:
                self.read_header(words)
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "SPECIALNETS", "NETS"):
                    section = words[0]
                elif words[0] in ("REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES"):
                    section = words[0]
                continue
            reader = getattr(self, "read_" + section.lower(), None)
            if reader is not None:
                reader(words)
        if self.die is None:
            raise ParseError("no DIEAREA")

    def um(self, value):
        return value / self.dbu

    def read_header(self, words):
        if words[0] == "UNITS":
            self.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            corners, _ = points(words, 1)
            xs = [p[0] for p in corners]
            ys = [p[1] for p in corners]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            self.rows.append((words[2], x, y, count_x, count_y, step_x, step_y, words[1]))

    def read_components(self, words):
        if words[0] != "-":
            raise ParseError("component statement: %s" % " ".join(words[:6]))
        name, master = words[1], words[2]
        placed = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                (point,), _ = points(words, i + 1)
                placed = (word, point, words[i + 5])
        self.components[name] = {"master": master, "placed": placed}

    def read_pins(self, words):
        if words[0] != "-":
            raise ParseError("pin statement: %s" % " ".join(words[:6]))
        pin = {"net": words[1], "direction": "", "ports": []}
        port = {"rects": [], "point": None, "orient": "N"}
        pin["ports"].append(port)
        i = 2
        while i < len(words):
            word = words[i]
            if word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "PORT":
                if port["rects"] or port["point"]:
                    port = {"rects": [], "point": None, "orient": "N"}
                    pin["ports"].append(port)
            elif word == "LAYER":
                layer = words[i + 1]
                j = i + 2
                while words[j] != "(":
                    j += 2
                corners, i = points(words, j)
                port["rects"].append((layer, corners[0][0], corners[0][1], corners[1][0], corners[1][1]))
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                (port["point"],), j = points(words, i + 1)
                port["orient"] = words[j]
            i += 1
        self.pins[words[1]] = pin

    def read_blockages(self, words):
        if words[:2] == ["-", "LAYER"]:
            corners, _ = points(words, words.index("RECT") + 1)
            self.blockages.append((words[2], *corners[0], *corners[1]))

    def read_vias(self, words):
        if words[0] != "-":
            raise ParseError("via statement: %s" % " ".join(words[:6]))
        rects = []
        if "RECT" in words:
            for i, word in enumerate(words):
                if word == "RECT":
                    corners, _ = points(words, i + 2)
                    rects.append((words[i + 1], corners[0][0], corners[0][1], corners[1][0], corners[1][1]))
        elif "LAYERS" in words:
            at = words.index("LAYERS")
            bottom, top = words[at + 1], words[at + 3]
            cut_x, cut_y = map(int, words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3])
            space_x, space_y = map(int, words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3])
            enclosure = list(map(int, words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]))
            rows, columns = (1, 1)
            if "ROWCOL" in words:
                rows, columns = map(int, words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            rects.append((bottom, -half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]))
            rects.append((top, -half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]))
        else:
            raise ParseError("via %s has no geometry" % words[1])
        self.vias[words[1]] = rects

    def read_wiring(self, words, start, special):
        i = start
        layer = None
        width = 0
        while i < len(words):
            word = words[i]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                if word in ("FIXED", "COVER") and words[i + 1] == "(":
                    i += 1
                    continue
                layer = words[i + 1]
                i += 2
                if special and i < len(words) and re.fullmatch(r"\d+", words[i]):
                    width = int(words[i])
                    i += 1
                else:
                    width = 0
                continue
            if word == "RECT":
                _, i = points(words, i + 1)
                continue
            if word == "(" and layer is not None:
                path, i = points(words, i)
                added = len(self.shapes)
                for a, b in zip(path, path[1:]):
                    self.shapes.append((layer, width, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
                last = path[-1]
                while i < len(words) and words[i] in self.vias:
                    for via_layer, x1, y1, x2, y2 in self.vias[words[i]]:
                        self.shapes.append((via_layer, 0, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                    i += 1
                if not special:
                    self.signal_shapes.extend(self.shapes[added:])
                continue
            i += 1

    def read_specialnets(self, words):
        if words[0] != "-":
            raise ParseError("special net statement: %s" % " ".join(words[:6]))
        self.read_wiring(words, 2, True)

    def read_nets(self, words):
        if words[0] != "-":
            raise ParseError("net statement: %s" % " ".join(words[:6]))
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        self.nets[words[1]] = connections
        self.read_wiring(words, i, False)


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line.strip())
            if match:
                value = match.group(2).strip("{}").split()
                settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


# CHECKS
def core_box(design, sites):
    row_height = round(row_site(design, sites)[1] * design.dbu)
    x1 = min(r[1] for r in design.rows)
    y1 = min(r[2] for r in design.rows)
    x2 = max(r[1] + r[3] * r[5] for r in design.rows)
    y2 = max(r[2] for r in design.rows) + row_height
    return x1, y1, x2, y2


def row_site(design, sites):
    if not design.rows:
        raise ParseError("no rows")
    names = {row[0] for row in design.rows}
    if len(names) != 1:
        raise ParseError("rows of %d sites" % len(names))
    return sites[names.pop()]


def component_box(design, masters, name):
    component = design.components[name]
    width, height = masters[component["master"]]["size"]
    _, (x, y), orient = component["placed"]
    return orient_box(x, y, round(width * design.dbu), round(height * design.dbu), orient)


def check_utilization(design, masters, settings, sites):
    x1, y1, x2, y2 = core_box(design, sites)
    area = 0.0
    for component in design.components.values():
        master = masters[component["master"]]
        if master["class"] in ("CORE SPACER",) or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["size"][0] * master["size"][1]
    core = design.um(x2 - x1) * design.um(y2 - y1)
    utilization = 100 * area / core
    target = float(settings["CORE_UTILIZATION"])
    ok = abs(utilization - target) <= 2.0
    return [(ok, "%.2f%% of a %.1f um2 core, target %.0f%% +-2" % (utilization, core, target))]


def check_aspect(design, masters, settings, sites):
    x1, y1, x2, y2 = core_box(design, sites)
    aspect = (y2 - y1) / (x2 - x1)
    low, high = map(float, settings["CORE_ASPECT_LIMITS"])
    return [(low <= aspect <= high, "core %.3f x %.3f um, height/width %.3f, limits %s..%s" % (
        design.um(x2 - x1), design.um(y2 - y1), aspect, low, high))]


def srams(design):
    found = defaultdict(list)
    for name, component in design.components.items():
        if component["master"] in SRAM_MASTERS:
            found[SRAM_MASTERS[component["master"]]].append(name)
    return found


def check_sram(design, masters, settings, sites):
    results = []
    found = srams(design)
    wide = any(design.components[name]["master"] == WIDE_TAG_MASTER for name in found["tag"])
    tags_expected = 1 if wide else 4
    results.append((len(found["tag"]) == tags_expected and len(found["bitmap"]) == 4,
                    "%d tag and %d bitmap SRAMs" % (len(found["tag"]), len(found["bitmap"]))))
    core = core_box(design, sites)
    site_width, row_height = row_site(design, sites)
    halo_x, halo_y = map(float, settings["MACRO_PLACE_HALO"])
    boxes = {}
    for name in found["tag"] + found["bitmap"]:
        component = design.components[name]
        master = masters[component["master"]]
        if component["placed"] is None or component["placed"][0] not in ("FIXED", "FIRM", "PLACED"):
            results.append((False, "%s is not placed" % name))
            continue
        box = component_box(design, masters, name)
        boxes[name] = box
        orient = component["placed"][2]
        width, height = master["size"]
        sides = set()
        try:
            for pin in master["pins"].values():
                if pin["use"] != "SIGNAL":
                    continue
                for _, *rect in pin["rects"]:
                    x1, _, x2, _ = orient_rect(tuple(rect), width, height, orient)
                    sides.add("east" if x1 >= width - 0.1 else "west" if x2 <= 0.1 else "inside")
        except ParseError:
            sides.add(orient)
        results.append((sides == {"east"}, "%s (%s) pins face %s" % (name, orient, "/".join(sorted(sides)))))
        off_rows = (box[0] - core[0]) % round(site_width * design.dbu) or (box[1] - core[1]) % round(row_height * design.dbu)
        results.append((not off_rows, "%s at (%.3f, %.3f) %s the site and row grid" % (
            name, design.um(box[0]), design.um(box[1]), "off" if off_rows else "on")))

    if wide:
        return results + sram_row(design, settings, found, boxes)

    columns = []
    for tag in found["tag"]:
        if tag not in boxes:
            continue
        tag_box = boxes[tag]
        above = [b for b in found["bitmap"] if b in boxes and boxes[b][0] == tag_box[0]
                 and 0 <= boxes[b][1] - tag_box[3] <= round(2 * halo_y * design.dbu)]
        results.append((len(above) == 1, "%s has %s directly above it" % (tag, above[0] if above else "no bitmap SRAM")))
        if above:
            columns.append((tag_box[0], tag_box[2]))
    columns.sort()
    limit = core[0] + WEST_SHARE * (core[2] - core[0])
    east = max((box[2] for box in boxes.values()), default=0)
    results.append((east <= limit, "SRAMs end at x %.3f, the west part ends at %.3f" % (design.um(east), design.um(limit))))
    channel_min = float(settings["MACRO_CHANNEL_MIN"]) + 2 * halo_x
    for (left, right), (next_left, _) in zip(columns, columns[1:]):
        channel = design.um(next_left - right)
        results.append((channel >= channel_min - 1e-6, "channel of %.3f um at x %.3f (least %.1f)" % (
            channel, design.um(right), channel_min)))
    return results


# The derivative's five SRAMs stand in one row, the four bitmaps from the west and the tag macro east of them, so
# that its pin edge faces the core east of the row, with channels of at least MACRO_CHANNEL_MIN between halos.
def sram_row(design, settings, found, boxes):
    results = []
    halo_x = float(settings["MACRO_PLACE_HALO"][0])
    placed = sorted((box[0], name) for name, box in boxes.items())
    rows = {boxes[name][1] for _, name in placed}
    results.append((len(rows) == 1, "SRAMs in %d row%s, at y %s" % (
        len(rows), "" if len(rows) == 1 else "s", ", ".join("%.3f" % design.um(y) for y in sorted(rows)))))
    if placed:
        east = placed[-1][1]
        results.append((east in found["tag"], "the east-most SRAM is %s, %s" % (
            east, "the tag macro" if east in found["tag"] else "not the tag macro")))
    channel_min = float(settings["MACRO_CHANNEL_MIN"]) + 2 * halo_x
    for (_, left), (_, right) in zip(placed, placed[1:]):
        channel = design.um(boxes[right][0] - boxes[left][2])
        results.append((channel >= channel_min - 1e-6, "channel of %.3f um at x %.3f (least %.1f)" % (
            channel, design.um(boxes[left][2]), channel_min)))
    return results


def check_halo(design, masters, settings, sites):
    halo_x, halo_y = (round(float(v) * design.dbu) for v in settings["MACRO_PLACE_HALO"])
    keepouts = []
    for name, component in design.components.items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            x1, y1, x2, y2 = component_box(design, masters, name)
            keepouts.append((name, (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y)))
    intruders = []
    for name, component in design.components.items():
        if not masters[component["master"]]["class"].startswith("CORE") or component["placed"] is None:
            continue
        box = component_box(design, masters, name)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append("%s in the halo of %s" % (name, macro))
    row_height = round(row_site(design, sites)[1] * design.dbu)
    rows = []
    for row in design.rows:
        box = (row[1], row[2], row[1] + row[3] * row[5], row[2] + row_height)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                rows.append("%s under the halo of %s" % (row[7], macro))
    results = [(not intruders, "%d cells inside a halo%s" % (len(intruders), ": " + intruders[0] if intruders else ""))]
    results.append((not rows, "%d rows inside a halo%s" % (len(rows), ": " + rows[0] if rows else "")))
    return results


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_shapes(design, name):
    shapes = []
    for port in design.pins[name]["ports"]:
        if port["point"] is None:
            continue
        for layer, *rect in port["rects"]:
            shapes.append((layer, pin_rect(tuple(rect), port["point"], port["orient"])))
    return shapes


def check_pins(design, masters, settings, layers):
    results = []
    die = design.die
    horizontal = {name for name, layer in layers.items() if layer["direction"] == "HORIZONTAL"}
    signal = [name for name, pin in design.pins.items() if name not in ("VDD", "VSS")]
    misplaced = []
    for name in signal:
        shapes = pin_shapes(design, name)
        if not shapes:
            misplaced.append("%s is not placed" % name)
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        if name.startswith(OWN_PREFIXES) or name.startswith("thru_spine_"):
            if x2 != die[2] or layer not in horizontal:
                misplaced.append("%s is not on the east edge on a horizontal layer" % name)
        elif name.startswith("thru_outer_"):
            partner = name[len("thru_outer_"):]
            if x1 != die[0] or layer not in horizontal:
                misplaced.append("%s is not on the west edge on a horizontal layer" % name)
            elif partner not in design.pins or not pin_shapes(design, partner):
                misplaced.append("%s has no placed partner %s" % (name, partner))
            else:
                partner_layer, partner_rect = pin_shapes(design, partner)[0]
                if (partner_layer, partner_rect[1], partner_rect[3]) != (layer, y1, y2):
                    misplaced.append("%s at y %.3f on %s, its partner at y %.3f on %s" % (
                        name, design.um(y1), layer, design.um(partner_rect[1]), partner_layer))
        elif SOUTH_PINS.match(name):
            if y1 != die[1]:
                misplaced.append("%s is not on the south edge" % name)
            if name == "clk":
                middle = (die[0] + die[2]) / 2
                offset = design.um(abs((x1 + x2) / 2 - middle))
                results.append((offset <= CLOCK_TOLERANCE, "clk %.3f um from the middle of the south edge" % offset))
        else:
            misplaced.append("%s belongs to no known group" % name)
    results.append((not misplaced, "%d of %d signal pins misplaced%s" % (
        len(misplaced), len(signal), ": " + "; ".join(misplaced[:3]) if misplaced else "")))
    results.append(("clk" in design.pins, "clock pin present"))
    return results


def check_band(design, masters, settings):
    die = design.die
    band = die[1] + (die[3] - die[1]) * 2 / 3
    blocked = any(layer == "M6" and x1 <= die[0] and x2 >= die[2] and y1 <= band and y2 >= die[3]
                  for layer, x1, y1, x2, y2 in design.blockages)
    results = [(blocked, "M6 routing blockage over the band from y %.3f" % design.um(band))]
    inside = []
    for layer, width, x1, y1, x2, y2 in design.shapes:
        if layer == "M6" and max(y1, y2) + width / 2 > band:
            inside.append("wire at y %.3f" % design.um(y2))
    for name in design.pins:
        for layer, rect in pin_shapes(design, name):
            if layer == "M6" and rect[3] > band:
                inside.append("pin %s" % name)
    results.append((not inside, "%d M6 shapes in the band%s" % (len(inside), ": " + inside[0] if inside else "")))
    return results


def check_layers(design, masters, settings, routing, level):
    highest = {"rdt_slice": "M6", "plaster_rdt": "M7"}[level]
    allowed = routing[routing.index("M1"):routing.index(highest) + 1]
    results = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(key)
        results.append((value in allowed, "%s %s, allowed M1..%s" % (key, value, highest)))
    above = {layer for layer, *_ in design.shapes if layer in routing and layer not in allowed}
    results.append((not above, "wiring above %s: %s" % (highest, ", ".join(sorted(above)) or "none")))
    return results


def check_scan(design, masters, settings):
    chains = int(settings["SCAN_CHAINS"])
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                if design.pins[pin]["direction"] != "INPUT":
                    loads[net].append(("PIN", pin))
            elif masters[design.components[owner]["master"]]["pins"][pin]["direction"] != "OUTPUT":
                loads[net].append((owner, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    def successors(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((owner, pin))
                elif PASS_CELLS.match(design.components[owner]["master"]):
                    output = [p for p, d in masters[design.components[owner]["master"]]["pins"].items()
                              if d["direction"] == "OUTPUT"]
                    if output and (owner, output[0]) in net_of:
                        queue.append(net_of[(owner, output[0])])
        return [f for f in found if f[0] != "PIN" or f[1].startswith("scan_out")]

    # A spare flop counts once a change has taken it, that is once its clock is no longer tied. Spares left stay
    # off the chains with their clocks tied low.
    def clocked(name):
        net = net_of.get((name, "CLK"))
        for owner, pin in design.nets.get(net, []):
            if owner == "PIN":
                if design.pins[pin]["direction"] == "INPUT":
                    return True
                continue
            master = design.components[owner]["master"]
            if masters[master]["pins"][pin]["direction"] == "OUTPUT" and not TIE_MASTERS.match(master):
                return True
        return False

    flops = {name for name, component in design.components.items()
             if FLOP_MASTERS.match(component["master"]) and not name.startswith(SPARE_PREFIX)}
    spares = {name for name, component in design.components.items()
              if FLOP_MASTERS.match(component["master"]) and name.startswith(SPARE_PREFIX) and clocked(name)}
    flops |= spares
    results = []
    visited = set()
    lengths = []
    for index in range(chains):
        start = "scan_in[%d]" % index
        if ("PIN", start) not in net_of:
            results.append((False, "%s drives no net" % start))
            continue
        net = net_of[("PIN", start)]
        length = 0
        end = None
        while True:
            following = successors(net)
            if len(following) != 1:
                end = "a net with %d scan successors" % len(following)
                break
            owner, pin = following[0]
            if owner == "PIN":
                end = pin
                break
            if owner in visited:
                end = "a loop at %s" % owner
                break
            visited.add(owner)
            length += 1
            outputs = [(owner, p) for p in ("QN", "Q") if (owner, p) in net_of]
            if not outputs:
                end = "%s, whose output is open" % owner
                break
            net = net_of[outputs[0]]
        expected = "scan_out[%d]" % index
        results.append((end == expected, "chain %d: %d flops from %s to %s" % (index, length, start, end)))
        lengths.append(length)
    extra = [name for name in design.pins if name.startswith("scan_in") and int(re.findall(r"\d+", name)[0]) >= chains]
    results.append((not extra, "%d scan inputs beyond the %d chains" % (len(extra), chains)))
    missing = flops - visited
    non_scan = [f for f in flops if not design.components[f]["master"].startswith("SDFH")]
    results.append((not missing, "%d of %d flops on no chain, %d taken spares counted%s" % (
        len(missing), len(flops), len(spares), ": " + sorted(missing)[0] if missing else "")))
    results.append((not non_scan, "%d flops without scan" % len(non_scan)))
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        results.append((spread <= BALANCE, "chain lengths %s, spread %.2f%%" % (lengths, 100 * spread)))
    else:
        results.append((False, "no chain holds a flop"))
    return results


# VT MIX
# Each level is held to the specification's share on its own cells, so the assembled design meets it too.
SLVT_SHARE_MAX = 35.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def check_vt(design, masters):
    cells = [c["master"] for c in design.components.values()
             if masters[c["master"]]["class"].startswith("CORE") and not PHYSICAL_ONLY.match(c["master"])]
    slvt = [master for master in cells if master.endswith("_ASAP7_75t_SL")]
    share = 100.0 * len(slvt) / len(cells) if cells else 0.0
    return [(bool(cells) and share <= SLVT_SHARE_MAX, "%d of %d standard cells SLVT (%.1f%%), at most %.0f%%" % (
        len(slvt), len(cells), share, SLVT_SHARE_MAX))]


def slice_checks(design, masters, layers, routing, sites, settings, level):
    return [
        ("utilization", lambda: check_utilization(design, masters, settings, sites)),
        ("aspect", lambda: check_aspect(design, masters, settings, sites)),
        ("sram", lambda: check_sram(design, masters, settings, sites)),
        ("halo", lambda: check_halo(design, masters, settings, sites)),
        ("pins", lambda: check_pins(design, masters, settings, layers)),
        ("band", lambda: check_band(design, masters, settings)),
        ("layers", lambda: check_layers(design, masters, settings, routing, level)),
        ("scan", lambda: check_scan(design, masters, settings)),
        ("vt", lambda: check_vt(design, masters)),
    ]


# TOP LEVEL CHECKS
CHANNEL_MAX = 10.0
SPINE_SOUTH = re.compile(r"^(clk|rst_n|scan_en|hdr_\w+(\[\d+\])?|vrd_\w+(\[\d+\])?)$")
TOP_ORIENTATIONS = ["N", "N", "FN", "FN"]


def top_slices(design, masters):
    slices = []
    for name, component in design.components.items():
        if component["master"] == "rdt_slice":
            if component["placed"] is None:
                raise ParseError("%s is not placed" % name)
            slices.append((component_box(design, masters, name), name))
    if len(slices) != 4:
        raise ParseError("%d slices instead of 4" % len(slices))
    return [(name, box) for box, name in sorted(slices)]


def top_spine(design, masters, sites):
    slices = top_slices(design, masters)
    west, east = slices[1][1], slices[2][1]
    row_height = round(row_site(design, sites)[1] * design.dbu)
    starts, ends = [], []
    for row in design.rows:
        x, y, count_x, step_x = row[1], row[2], row[3], row[5]
        end = x + count_x * step_x
        if x >= west[2] and end <= east[0] and y >= west[1] and y + row_height <= west[3]:
            starts.append(x)
            ends.append(end)
    if not starts:
        raise ParseError("no rows between the inner slices")
    return (min(starts), west[1], max(ends), west[3])


def check_top_slices(design, masters, settings, sites):
    slices = top_slices(design, masters)
    results = []
    names = [name for name, _ in slices]
    expected = ["u_slice%d" % k for k in range(4)]
    results.append((names == expected, "west to east: %s" % ", ".join(names)))
    for (name, _), orient in zip(slices, TOP_ORIENTATIONS):
        actual = design.components[name]["placed"][2]
        results.append((actual == orient, "%s orientation %s, wanted %s" % (name, actual, orient)))
    bottoms = {box[1] for _, box in slices}
    results.append((len(bottoms) == 1, "slices in one row (%d distinct y)" % len(bottoms)))
    return results


def check_top_channels(design, masters, settings, sites):
    slices = top_slices(design, masters)
    spine = top_spine(design, masters, sites)
    edges = [("u_slice0", "u_slice1", slices[0][1][2], slices[1][1][0]),
             ("u_slice1", "the spine region", slices[1][1][2], spine[0]),
             ("the spine region", "u_slice2", spine[2], slices[2][1][0]),
             ("u_slice2", "u_slice3", slices[2][1][2], slices[3][1][0])]
    results = []
    for west_name, east_name, west, east in edges:
        width = design.um(east - west)
        results.append((0 < width <= CHANNEL_MAX, "%.3f um between %s and %s" % (width, west_name, east_name)))
    return results


def check_top_spine(design, masters, settings, sites):
    slices = top_slices(design, masters)
    spine = top_spine(design, masters, sites)
    width = design.um(spine[2] - spine[0])
    target = float(settings["SPINE_WIDTH"])
    results = [(abs(width - target) <= 0.1 * target, "spine region %.3f um wide, planned %.1f" % (width, target))]
    south, north = slices[0][1][1], slices[0][1][3]
    outside = []
    unplaced = []
    for name, component in design.components.items():
        if component["master"] == "rdt_slice":
            continue
        if component["placed"] is None:
            unplaced.append(name)
            continue
        x1, y1, x2, y2 = component_box(design, masters, name)
        in_margin = y2 <= south or y1 >= north
        in_spine = x1 >= spine[0] and x2 <= spine[2]
        if not (in_margin or in_spine):
            outside.append(name)
    results.append((not unplaced, "%d standard cells unplaced%s" % (len(unplaced), ": " + unplaced[0] if unplaced else "")))
    results.append((not outside, "%d standard cells outside the spine region and margins%s" % (
        len(outside), ": " + outside[0] if outside else "")))
    return results


def check_top_pins(design, masters, settings, sites):
    slices = top_slices(design, masters)
    spine = top_spine(design, masters, sites)
    die = design.die
    regions = {"spine": (slices[1][1][2], slices[2][1][0])}
    for k, (name, box) in enumerate(slices):
        regions["u_slice%d" % k] = (box[0], box[2])
    misplaced = []
    signal = [name for name in design.pins if name not in ("VDD", "VSS")]
    for name in signal:
        shapes = pin_shapes(design, name)
        if not shapes:
            misplaced.append("%s is not placed" % name)
            continue
        _, (x1, y1, x2, y2) = shapes[0]
        chain = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
        if name.startswith("ack_"):
            edge, region = "north", "spine"
        elif chain and int(chain.group(2)) < 16:
            edge, region = "south", "u_slice%d" % (int(chain.group(2)) // 4)
        elif chain or SPINE_SOUTH.match(name):
            edge, region = "south", "spine"
        else:
            misplaced.append("%s belongs to no known group" % name)
            continue
        on_edge = y1 == die[1] if edge == "south" else y2 == die[3]
        low, high = regions[region]
        if not on_edge or x1 < low or x2 > high:
            misplaced.append("%s at (%.3f, %.3f), wanted on the %s edge at %s" % (
                name, design.um(x1), design.um(y1), edge, region))
    return [(not misplaced, "%d of %d signal pins misplaced%s" % (
        len(misplaced), len(signal), ": " + "; ".join(misplaced[:3]) if misplaced else ""))]


def check_top_band(design, masters, settings, sites):
    slices = top_slices(design, masters)
    south, north = slices[0][1][1], slices[0][1][3]
    band = (design.die[0], north - (north - south) / 3, design.die[2], north)
    blocked = any(layer == "M6" and x1 <= band[0] and x2 >= band[2] and y1 <= band[1] and y2 >= band[3]
                  for layer, x1, y1, x2, y2 in design.blockages)
    results = [(blocked, "M6 routing blockage over the band, y %.3f to %.3f" % (design.um(band[1]), design.um(band[3])))]
    inside = []
    for layer, width, x1, y1, x2, y2 in design.shapes:
        if layer == "M6" and overlaps((x1 - width // 2, y1 - width // 2, x2 + width // 2, y2 + width // 2), band):
            inside.append("shape at (%.3f, %.3f)" % (design.um(x1), design.um(y1)))
    for name in design.pins:
        for layer, rect in pin_shapes(design, name):
            if layer == "M6" and overlaps(rect, band):
                inside.append("pin %s" % name)
    results.append((not inside, "%d M6 shapes in the band%s" % (len(inside), ": " + inside[0] if inside else "")))
    return results


def check_top_layers(design, masters, settings, routing):
    signal = routing[routing.index("M1"):routing.index("M7") + 1]
    supply = routing[routing.index("M1"):routing.index("M9") + 1]
    results = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(key)
        results.append((value in signal, "%s %s, allowed M1..M7" % (key, value)))
    above = {layer for layer, *_ in design.signal_shapes if layer in routing and layer not in signal}
    for name in design.pins:
        if name not in ("VDD", "VSS"):
            above |= {layer for layer, _ in pin_shapes(design, name) if layer not in signal}
    results.append((not above, "signal wiring or pins above M7: %s" % (", ".join(sorted(above)) or "none")))
    above = {layer for layer, *_ in design.shapes if layer in routing and layer not in supply}
    results.append((not above, "supply wiring above M9: %s" % (", ".join(sorted(above)) or "none")))
    return results


def top_checks(design, masters, layers, routing, sites, settings, level):
    return [
        ("slices", lambda: check_top_slices(design, masters, settings, sites)),
        ("channels", lambda: check_top_channels(design, masters, settings, sites)),
        ("spine", lambda: check_top_spine(design, masters, settings, sites)),
        ("pins", lambda: check_top_pins(design, masters, settings, sites)),
        ("band", lambda: check_top_band(design, masters, settings, sites)),
        ("layers", lambda: check_top_layers(design, masters, settings, routing)),
        ("vt", lambda: check_vt(design, masters)),
    ]


LEVELS = {"rdt_slice": slice_checks, "plaster_rdt": top_checks}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings")
    parser.add_argument("--level", default="rdt_slice", choices=sorted(LEVELS))
    parser.add_argument("--slice-lef", default="build/rdt_slice/views/rdt_slice.lef")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")))
    args = parser.parse_args()
    if args.settings is None:
        args.settings = "flow/%s/settings.tcl" % {"rdt_slice": "slice", "plaster_rdt": "top"}[args.level]

    failed = 0
    try:
        lef_files = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
        lef_files += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lef_files += [os.path.join(args.platform, "lef", m + ".lef") for m in SRAM_MASTERS]
        if args.level == "plaster_rdt":
            lef_files.append(args.slice_lef)
        masters, layers, routing, sites = read_lef(lef_files)
        design = Design(args.def_file)
        settings = read_settings(args.settings)
        unknown = {c["master"] for c in design.components.values()} - set(masters)
        if unknown:
            raise ParseError("masters without a LEF: %s" % ", ".join(sorted(unknown)))
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print("FAIL read: %s" % error)
        return 1

    checks = LEVELS[args.level](design, masters, layers, routing, sites, settings, args.level)
    for name, check in checks:
        try:
            results = check()
        except (ParseError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
            results = [(False, "could not run: %r" % error)]
        for ok, message in results:
            print("%s %s: %s" % ("PASS" if ok else "FAIL", name, message))
            failed += not ok
    print("%d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
