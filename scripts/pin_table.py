#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
LEF_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class DefError(Exception):
    pass


# DEF READING
def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return match.group(1)


def statements(body):
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip()]


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
    return int(tokens[at + 1]), int(tokens[at + 2])


def read_pins(text):
    pins = []
    for tokens in statements(section(text, "PINS")):
        if tokens[0] != "-":
            raise DefError(f"unexpected pin statement '{' '.join(tokens[:4])}'")
        pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        at = 2
        while at < len(tokens):
            word = tokens[at]
            if word == "+":
                at += 1
                continue
            if word in ("NET", "DIRECTION", "USE"):
                pin[word.lower()] = tokens[at + 1]
                at += 2
            elif word == "LAYER":
                layer = tokens[at + 1]
                at += 2
                while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                pending.append((layer, point(tokens, at), point(tokens, at + 4)))
                at += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = point(tokens, at + 1)
                orientation = tokens[at + 5]
                if orientation not in ORIENTATIONS:
                    raise DefError(f"pin {pin['name']}: unknown orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for layer, low, high in pending:
                    corners = [turn(*low), turn(*high)]
                    xs = sorted(origin[0] + x for x, _ in corners)
                    ys = sorted(origin[1] + y for _, y in corners)
                    pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
                pending = []
                at += 6
            elif word in ("SPECIAL", "PORT"):
                at += 1
            elif word in ("POLYGON", "VIA"):
                raise DefError(f"pin {pin['name']}: {word} shapes are not read")
            else:
                raise DefError(f"pin {pin['name']}: unexpected '{word}'")
        if pending:
            raise DefError(f"pin {pin['name']} has shapes without a placement")
        if not pin["shapes"]:
            raise DefError(f"pin {pin['name']} has no shapes")
        pins.append(pin)
    return pins


def read_blockages(text):
    blockages = []
    for tokens in statements(section(text, "BLOCKAGES")):
        if tokens[:3] == ["-", "LAYER", tokens[2]] and "RECT" in tokens:
            at = tokens.index("RECT") + 1
            (x0, y0), (x1, y1) = point(tokens, at), point(tokens, at + 4)
            blockages.append((tokens[2], x0, y0, x1, y1))
    return blockages


def read_blocks(text, master):
    blocks = []
    for tokens in statements(section(text, "COMPONENTS")):
        if len(tokens) > 2 and tokens[2] == master:
            at = next((i for i, word in enumerate(tokens) if word in ("PLACED", "FIXED", "FIRM")), None)
            if at is None:
                raise DefError(f"{tokens[1]} is not placed")
            blocks.append((tokens[1], *point(tokens, at + 1), tokens[at + 5]))
    return sorted(blocks)


# IR RUN READING
def read_ir(folder, net, dbu):
    script = open(os.path.join(folder, f"{net}.tcl")).read()
    match = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
    if not match:
        raise DefError(f"{folder}/{net}.tcl names no sources")
    boxes = [(layer, *(int(value) / dbu for value in values)) for layer, *values in re.findall(
        r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))]
    if not boxes:
        raise DefError(f"{folder}/{net}.tcl has no source boxes")
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', script, re.M)
    log = open(os.path.join(folder, f"{net}.log")).read()
    figures = {}
    for key, label in (("power", "Total power"), ("drop", "Worstcase IR drop"), ("percent", "Percentage drop")):
        found = re.search(rf"^{label}\s*:\s*([0-9.eE+-]+)", log, re.M)
        if not found:
            raise DefError(f"{folder}/{net}.log has no '{label}'")
        figures[key] = float(found.group(1))
    if not volts or "SCRIPT FINISHED" not in log:
        raise DefError(f"{folder}/{net} did not finish")
    figures["volts"] = float(volts.group(1))

    # A source's current is the sum over the resistors that cross its box's edge. No load sits inside a box, so
    # these carry the source's current alone, and the points of a net must add up to the run's power.
    by_column = defaultdict(list)
    for index, (layer, x0, y0, x1, y1) in enumerate(boxes):
        by_column[(layer, round((x0 + x1) / 2, 3))].append(index)

    def inside(layer, x, y):
        for (box_layer, _), indices in by_column.items():
            if box_layer != layer:
                continue
            for index in indices:
                _, x0, y0, x1, y1 = boxes[index]
                if x0 <= x <= x1 and y0 <= y <= y1:
                    return index
        return None

    layers = {layer for layer, *_ in boxes}
    currents = [0.0] * len(boxes)
    with open(os.path.join(folder, f"{net}.current.csv")) as handle:
        header = handle.readline().strip().split(",")
        if header[-1] != "Current" or len(header) != 7:
            raise DefError(f"{folder}/{net}.current.csv has an unknown header")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if fields[0] not in layers and fields[3] not in layers:
                continue
            first = inside(fields[0], float(fields[1]), float(fields[2])) if fields[0] in layers else None
            second = inside(fields[3], float(fields[4]), float(fields[5])) if fields[3] in layers else None
            if first != second:
                for index in (first, second):
                    if index is not None:
                        currents[index] += float(fields[6])
    return boxes, currents, figures


# TABLES
def microns(value, dbu):
    return f"{value / dbu:.3f}"


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = [name for name, touches in (("south", y0 <= die[1]), ("north", y1 >= die[3]),
                                        ("west", x0 <= die[0]), ("east", x1 >= die[2])) if touches]
    return edges[0] if len(edges) == 1 else None


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def write_table(out, header, rows, widths=None):
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    if widths:
        out.append(f"   :widths: {widths}")
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")


def compact(values):
    values = sorted(values)
    if len(values) > 2:
        steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
        if len(steps) == 1:
            return f"{values[0]:.3f} + {steps.pop():.3f} k, k = 0 to {len(values) - 1}"
    return ", ".join(f"{value:.3f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description="Pin, band and feed-point tables of the top for the integration "
                                                 "notes.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--ir", required=True, help="folder of sign-off's IR run of the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", default="rdt_slice", help="master of the hardened blocks")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
        design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        die = tuple(int(value) for value in re.search(
            r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups())
        pins = read_pins(text)
        blockages = read_blockages(text)
        blocks = read_blocks(text, args.block)
        ir = {net: read_ir(args.ir, net, dbu) for net in ("VDD", "VSS")}
    except (DefError, AttributeError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {args.def_file}: {error}")
        return 1

    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    problems = []
    placed = []
    for pin in signals:
        if len(pin["shapes"]) != 1:
            problems.append(f"{pin['name']} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            problems.append(f"{pin['name']} is not on exactly one die edge")
            continue
        placed.append((edge, pin, shape))
    bands = [box for box in blockages if box[0] == "M6" and box[1] <= die[0] and box[3] >= die[2]]
    if len(bands) != 1:
        problems.append(f"expected one M6 blockage across the die, found {len(bands)}")
    if len(blocks) != 4:
        problems.append(f"expected four {args.block} instances, found {len(blocks)}")
    for net, (boxes, currents, figures) in ir.items():
        total = sum(currents)
        expected = figures["power"] / figures["volts"]
        if abs(total - expected) > 0.02 * expected:
            problems.append(f"{net}: feed currents add up to {total * 1e3:.4f} mA, the run's power to "
                            f"{expected * 1e3:.4f} mA")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # PREAMBLE
    digest = hashlib.sha256(text.encode()).hexdigest()
    ir_time = datetime.datetime.fromtimestamp(os.path.getmtime(os.path.join(args.ir, "VDD.log")), datetime.timezone.utc)
    def_time = datetime.datetime.fromtimestamp(os.path.getmtime(args.def_file), datetime.timezone.utc)
    out = [
        f"This part is generated by scripts/pin_table.py (``make integration-pins``) from {args.def_file} (sha256",
        f"{digest[:16]}) and from sign-off's IR run in {args.ir}. Edit the script, not this file.",
        "",
    ]

    # OUTLINE AND BAND
    band = bands[0]
    out += ["Outline, band and slices", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    write_table(out, ["Item", "Figure"], [
        ["Die", f"{microns(die[2] - die[0], dbu)} x {microns(die[3] - die[1], dbu)} um, "
                "origin at the lower left corner"],
        ["Reserved band", f"M6, x {microns(band[1], dbu)} to {microns(band[3], dbu)}, "
                          f"y {microns(band[2], dbu)} to {microns(band[4], dbu)} um"],
    ])
    write_table(out, ["Instance", "x (um)", "y (um)", "Orientation"],
                [[f"``{name}``", microns(x, dbu), microns(y, dbu), f"{LEF_NAMES[orientation]} ({orientation})"]
                 for name, x, y, orientation in blocks])

    # SIGNAL PINS
    out += ["Signal pins", "~~~~~~~~~~~", ""]
    out.append(f"{design} has {len(signals)} signal pins. Coordinates are the pin centre in um. "
               "Each pin reaches the die edge.")
    out.append("")
    groups = defaultdict(list)
    for edge, pin, shape in placed:
        groups[(edge, shape[0])].append((pin, shape))
    summary = []
    for (edge, layer), members in sorted(groups.items()):
        along = [((s[1] + s[3]) / 2 if edge in ("south", "north") else (s[2] + s[4]) / 2) for _, s in members]
        _, x0, y0, x1, y1 = members[0][1]
        summary.append([edge, layer, str(len(members)), f"{microns(min(along), dbu)} to {microns(max(along), dbu)}",
                        f"{microns(x1 - x0, dbu)} x {microns(y1 - y0, dbu)}"])
    write_table(out, ["Edge", "Layer", "Pins", "Span along the edge (um)", "Shape (um)"], summary)
    for edge in ("south", "north", "west", "east"):
        rows = sorted((item for item in placed if item[0] == edge), key=lambda item: bus_key(item[1]["name"]))
        if not rows:
            continue
        title = f"{edge.capitalize()} edge"
        out += [title, "^" * len(title), ""]
        out.append(".. csv-table::")
        out.append("   :header: Pin, Direction, Layer, x, y")
        out.append("")
        for _, pin, (layer, x0, y0, x1, y1) in rows:
            out.append(f"   ``{pin['name']}``, {pin['direction'].lower()}, {layer}, "
                       f"{microns((x0 + x1) / 2, dbu)}, {microns((y0 + y1) / 2, dbu)}")
        out.append("")

    # POWER PINS AND FEED POINTS
    out += ["Power pins and feed points", "~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    rows = []
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]},
                        key=lambda name: int(name[1:]) if name[1:].isdigit() else 0)
        rows.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(pin["shapes"]))])
    write_table(out, ["Pin", "Use", "Layers", "Shapes"], rows)
    # The sign-off report names the DEF that its run read, once the run has finished.
    report = os.path.join(os.path.dirname(os.path.normpath(args.ir)), "report.json")
    run_sums = []
    if os.path.isfile(report) and os.path.getmtime(report) >= os.path.getmtime(os.path.join(args.ir, "VDD.log")):
        run_sums = [value for name, value in json.load(open(report)).get("inputs", {}).items() if name.endswith(".def")]
    if run_sums:
        stale = (" The run read this DEF." if digest in run_sums else
                 f" The run read a DEF with sha256 {run_sums[0][:16]}, so its currents are of an earlier layout.")
    else:
        stale = ""
        if ir_time < def_time:
            stale = " The IR run is older than this DEF, so its currents are of an earlier layout."
    side = ir["VDD"][0][0][3] - ir["VDD"][0][0][1]
    out.append(f"The feed points are the sources of the IR run, each a {side:.1f} um square on its M9 strap. The run "
               f"wrote its VDD log at {ir_time:%Y-%m-%d %H:%M} UTC.{stale} A point's current is the sum over the grid "
               "resistors that leave its square.")
    out.append("")
    rows = []
    for net, (boxes, currents, figures) in ir.items():
        columns = sorted({round((box[1] + box[3]) / 2, 3) for box in boxes})
        heights = sorted({round((box[2] + box[4]) / 2, 3) for box in boxes})
        rows.append([net, compact(columns), ", ".join(f"{height:.3f}" for height in heights), str(len(boxes)),
                     f"{sum(currents) * 1e3:.3f}", f"{max(currents) * 1e6:.1f}",
                     f"{figures['drop'] * 1e3:.2f} ({figures['percent']:.2f}%)"])
    write_table(out, ["Net", "Strap x (um)", "Point y (um)", "Points", "Total (mA)", "Largest (uA)",
                      "Worst drop (mV)"], rows)
    for net, (boxes, currents, figures) in ir.items():
        heights = sorted({round((box[2] + box[4]) / 2, 3) for box in boxes})
        table = defaultdict(dict)
        for box, current in zip(boxes, currents):
            table[round((box[1] + box[3]) / 2, 3)][round((box[2] + box[4]) / 2, 3)] = current
        title = f"{net} feed currents (uA)"
        out += [title, "^" * len(title), ""]
        out.append(".. csv-table::")
        out.append("   :header: x, " + ", ".join(f"y {height:.3f}" for height in heights))
        out.append("")
        for column in sorted(table):
            cells = [f"{table[column][height] * 1e6:.2f}" if height in table[column] else "" for height in heights]
            out.append(f"   {column:.3f}, " + ", ".join(cells))
        out.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out).rstrip("\n") + "\n")
    print(f"{args.out}: {len(placed)} signal pins, {len(supplies)} supply pins, "
          + ", ".join(f"{net} {sum(currents) * 1e3:.3f} mA over {len(currents)} points"
                      for net, (_, currents, _) in ir.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
