#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import textwrap
import time
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
START = ".. The tables below are written by scripts/bus_layers.py (make bus-layers)."
END = ".. End of the written tables."

OWN = {
    "request": r"req_valid|req_data\[\d+\]|req_credit",
    "result": r"res_valid|res_data\[\d+\]",
    "acknowledgment": r"ack_valid|ack_data\[\d+\]|ack_credit",
}
FLAT_NAMES = {"request": ("req", "req_credit"), "result": ("res",), "acknowledgment": ("ack", "ack_credit")}


class BusError(Exception):
    pass


# DEF
def read_def(path):
    cells = {}
    nets = {}
    scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                words = text.split()
                cells[unescape(words[1])] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    name = unescape(text.split()[1])
                    net = nets[name] = {"pins": [], "length": defaultdict(float)}
                    text = text[len(text.split()[0]) + len(text.split()[1]) + 2:]
                if net is None:
                    continue
                wiring = re.match(r"^(?:\+\s*ROUTED|NEW)\s+(\w+)\s+(.*)$", text)
                if wiring:
                    add_wire(net, wiring.group(1), wiring.group(2))
                elif not text.startswith("+"):
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        net["pins"].append((unescape(instance), unescape(pin)))
                if text.endswith(";"):
                    net = None
    if scale is None:
        raise BusError("%s has no UNITS line" % path)
    for net in nets.values():
        for layer in net["length"]:
            net["length"][layer] /= scale
    return cells, nets


def unescape(name):
    return name.replace("\\", "")


def add_wire(net, layer, text):
    text = re.sub(r"RECT\s*\([^)]*\)", "", text)
    points = POINT.findall(text)
    previous = None
    for x, y in points:
        if previous is not None:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            net["length"][layer] += abs(x - previous[0]) + abs(y - previous[1])
        else:
            x, y = int(x), int(y)
        previous = (x, y)


def slice_directions(lef):
    directions = {}
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "DIRECTION":
                directions[unescape(name)] = words[1].lower()
                name = None
    if not directions:
        raise BusError("%s lists no pin directions" % lef)
    return directions


# TRACING
# A bus bit's wire runs from its register to the slice pin or port. Every buffer or inverter on the way is walked
# through, upstream of an input and downstream of an output, so repeaters and hold buffers count with the bus.
def trace(cells, nets, by_pin, start, direction):
    found = set()
    queue = [start]
    while queue:
        name = queue.pop()
        if name in found:
            continue
        found.add(name)
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN" or not BUFFER.match(cells.get(instance, "")):
                continue
            if direction == "upstream" and pin == "Y":
                queue.append(by_pin.get((instance, "A")))
            elif direction == "downstream" and pin == "A":
                queue.append(by_pin.get((instance, "Y")))
        queue = [name for name in queue if name]
    return found


def bus_nets(cells, nets, by_pin, ends):
    found = set()
    for end, direction in ends:
        net = by_pin.get(end)
        if net is None:
            raise BusError("no net at %s %s" % end)
        found |= trace(cells, nets, by_pin, net, direction)
    return found


# BUSES
def bus_list(directions):
    slice_pins = sorted(directions)

    def pins(instance, pattern, prefix=""):
        chosen = [name for name in slice_pins if re.fullmatch(prefix + "(%s)" % pattern, name)]
        return [((instance, name), "upstream" if directions[name] == "input" else "downstream") for name in chosen]

    def ports(names, inputs):
        return [(("PIN", name), "downstream" if name in inputs else "upstream") for name in names]

    buses = []
    for label, bus, stations, hops in (
            ("header in", "header", "none", [("header", "port", "spine"), ("header_ready", "spine", "port")]),
            ("verdict out", "verdict", "none", [("verdict", "spine", "port")]),
            ("acknowledgment out", "ack", "none", [("ack", "spine", "port"), ("ack_ready", "port", "spine")])):
        buses.append({"label": label, "ports": bus, "stations": stations, "hops": hops})
    for inner, outer in (("u_slice1", "u_slice0"), ("u_slice2", "u_slice3")):
        for kind, pattern in OWN.items():
            buses.append({"label": "``%s`` %s" % (inner, kind), "ends": pins(inner, pattern), "stations": "none",
                          "hops": own_hops(kind, inner)})
        for kind, pattern in OWN.items():
            thru = pattern.replace("req_", "thru_spine_req_").replace("res_", "thru_spine_res_").replace(
                "ack_", "thru_spine_ack_")
            buses.append({"label": "``%s`` %s, spine hop" % (outer, kind), "ends": pins(inner, thru),
                          "stations": "one in ``%s``" % inner, "hops": spine_hops(kind, inner)})
            buses.append({"label": "``%s`` %s, channel hop" % (outer, kind), "ends": pins(outer, pattern),
                          "stations": "one in ``%s``" % inner, "hops": channel_hops(kind, inner, outer)})
    # Each slice's chain ends sit beside its scan pins, and the top's ports below them.
    for instance in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
        buses.append({"label": "``%s`` scan" % instance, "ends": pins(instance, r"scan_in\[\d+\]|scan_out\[\d+\]"),
                      "stations": "none", "hops": [("scan", "port", instance), ("scan", instance, "port")]})
    buses.append({"label": "scan, every chain", "ports": "scan", "stations": "none",
                  "hops": [("scan", "port", "chains"), ("scan", "chains", "port")]})
    # A configuration write leaves on all four request buses in one cycle, so its wire is theirs. Its bits are
    # counted once a bus, at the spine.
    broadcast = []
    bits = 0
    for bus in buses:
        if " request" in bus["label"]:
            broadcast += bus["ends"]
            bits += 0 if "channel hop" in bus["label"] else len(bus["ends"])
    buses.append({"label": "configuration broadcast", "ends": broadcast, "stations": "one in each inner slice",
                  "hops": [], "bits": bits, "note": "the four request buses, both hops"})
    return buses


def own_hops(kind, inner):
    forward = {"request": [("req", "spine", inner), ("req_credit", inner, "spine")],
               "result": [("res", inner, "spine")],
               "acknowledgment": [("ack", inner, "spine"), ("ack_credit", "spine", inner)]}
    return forward[kind]


def spine_hops(kind, inner):
    station = inner + ".station"
    return {"request": [("req", "spine", station), ("req_credit", station, "spine")],
            "result": [("res", station, "spine")],
            "acknowledgment": [("ack", station, "spine"), ("ack_credit", "spine", station)]}[kind]


def channel_hops(kind, inner, outer):
    station = inner + ".station"
    return {"request": [("req", station, outer), ("req_credit", outer, station)],
            "result": [("res", outer, station)],
            "acknowledgment": [("ack", outer, station), ("ack_credit", station, outer)]}[kind]


def port_ends(kind, nets):
    patterns = {"header": (r"hdr_valid|hdr_data\[\d+\]", r"hdr_ready"),
                "verdict": (None, r"vrd_valid|vrd_data\[\d+\]"),
                "ack": (r"ack_ready", r"ack_valid|ack_data\[\d+\]"),
                "scan": (r"scan_in\[\d+\]", r"scan_out\[\d+\]")}[kind]
    ends = []
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance != "PIN":
                continue
            if patterns[0] and re.fullmatch(patterns[0], pin):
                ends.append((("PIN", pin), "downstream"))
            elif re.fullmatch(patterns[1], pin):
                ends.append((("PIN", pin), "upstream"))
    return ends


# FLAT TIMING
def hop_slacks(path):
    found = defaultdict(dict)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (row["bus"], row["from"], row["to"])
            for check in ("setup", "hold"):
                value = row.get(check + "_ps")
                if value in (None, ""):
                    continue
                slot = (row["corner"], check)
                found[key][slot] = min(found[key].get(slot, float("inf")), float(value))
    if not found:
        raise BusError("%s holds no hop" % path)
    return found


# TABLES
def table(header, body, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + body:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def written(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


def tables(args, buses, nets, slacks):
    layers = sorted({layer for bus in buses for name in bus["nets"] for layer in nets[name]["length"]},
                    key=lambda layer: int(layer[1:]))
    lines = [START, "", "Layer shares", "~~~~~~~~~~~~", ""]
    lines += textwrap.wrap("Share of each bus's routed wire length on each layer, from the top's final DEF (``%s``, "
                           "written %s). A bus counts every net from its register to the slice pin or port, "
                           "repeaters and hold buffers included. Wires inside the slices are not in the top's layout "
                           "and are left out." % (args.def_file, written(args.def_file)), 78) + [""]
    body = []
    for bus in buses:
        lengths = defaultdict(float)
        for name in bus["nets"]:
            for layer, length in nets[name]["length"].items():
                lengths[layer] += length
        total = sum(lengths.values())
        shares = ["%.0f" % (100 * lengths[layer] / total) if lengths[layer] else "" for layer in layers]
        label = bus["label"] + (" (%s)" % bus["note"] if bus.get("note") else "")
        body.append([label, str(bus["bits"]), "%.0f" % total, "%.0f" % (total / bus["bits"])] + shares)
    lines += table(["Bus", "Bits", "Wire (um)", "Per bit (um)"] + ["%s %%" % layer for layer in layers], body)

    lines += ["Per-hop slack", "~~~~~~~~~~~~~", ""]
    lines += textwrap.wrap("Worst slack of each hop in ps, over both modes, from flat timing of both levels (``%s``, "
                           "written %s). A station is the pass-through register inside an inner slice." % (
                               args.flat, written(args.flat)), 78) + [""]
    body = []
    for bus in buses:
        for hop in bus["hops"]:
            values = slacks.get(hop)
            if values is None:
                raise BusError("%s has no hop %s %s -> %s" % (args.flat, *hop))
            cells = []
            for corner in ("SS", "FF"):
                for check in ("setup", "hold"):
                    value = values.get((corner, check))
                    cells.append("%.1f" % value if value is not None else "none")
            body.append([bus["label"], "``%s``" % hop[0], "%s to %s" % (hop[1], hop[2]), bus["stations"]] + cells)
    lines += table(["Bus", "Hop", "From, to", "Stations", "SS setup", "SS hold", "FF setup", "FF hold"], body)
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--flat", required=True, help="flat_timing.csv of make flat-timing")
    parser.add_argument("--document", required=True)
    args = parser.parse_args()
    try:
        missing = [path for path in (args.def_file, args.slice_lef, args.flat, args.document) if not os.path.isfile(path)]
        if missing:
            raise BusError("missing input: %s" % ", ".join(missing))
        directions = slice_directions(args.slice_lef)
        cells, nets = read_def(args.def_file)
        by_pin = {}
        for name, net in nets.items():
            for pin in net["pins"]:
                by_pin[pin] = name
        buses = bus_list(directions)
        for bus in buses:
            ends = port_ends(bus["ports"], nets) if "ports" in bus else bus["ends"]
            if not ends:
                raise BusError("no pins for %s" % bus["label"])
            bus.setdefault("bits", len(ends))
            bus["nets"] = bus_nets(cells, nets, by_pin, ends)
        slacks = hop_slacks(args.flat)
        lines = tables(args, buses, nets, slacks)

        with open(args.document) as handle:
            text = handle.read()
        if text.count(START) != 1 or text.count(END) != 1:
            raise BusError("%s must hold exactly one pair of the marker lines" % args.document)
        head, rest = text.split(START)
        _, tail = rest.split(END)
        with open(args.document, "w") as handle:
            handle.write(head + "\n".join(lines) + tail)
    except (BusError, OSError, ValueError, KeyError) as error:
        print("FAIL %s" % error)
        return 1
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
