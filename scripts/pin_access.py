#!/usr/bin/env python3
"""Pin access at an SRAM's pin edge in a routed DEF.

    pin_access.py --def ROUTED.def --lef MACRO.lef --macro NAME [--drc ROUTER_DRC.rpt] [--edge-margin UM]

For every placed instance of the macro, each signal pin that shares its net with another pin must be on a net whose
routing ends inside the pin's shape, on the pin's layer: the router then found an access point there and used it.
Pins alone on their net (unread outputs) are listed and need no wire. Each violation in the router's
DRC report whose box lies within --edge-margin of the pin edge (and beside the macro) fails too. A pin that is on
no net, a report line that is not understood, or a macro that is not placed fails the check.
"""
import argparse
import re
import sys


def lef_pins(path, macro):
    """Signal pins of the macro: name -> (layer, x0, y0, x1, y1) in um, and the macro's size."""
    pins, size, inside, pin, use, layer = {}, None, False, None, "SIGNAL", None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif words[0] == "USE" and pin:
            use = words[1].rstrip(";")
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and use == "SIGNAL" and pin not in pins:
            pins[pin] = (layer, *map(float, words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None or not pins:
        sys.exit(f"FAIL pin_access: no macro {macro} with signal pins in {path}")
    return pins, size


def place(box, origin, orient, size, dbu):
    """A LEF box of the macro in the DEF's units, by the instance's origin and orientation."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "S", "FS"):
        sys.exit(f"FAIL pin_access: orientation {orient} is not handled")
    ox, oy = origin
    return (ox + round(x0 * dbu), oy + round(y0 * dbu), ox + round(x1 * dbu), oy + round(y1 * dbu))


def read_def(path, macro):
    dbu, instances, nets = None, {}, {}
    section, net, layer, last, connecting = None, None, None, None, False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-" and words[2] == macro:
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                sys.exit(f"FAIL pin_access: {words[1]} is not placed")
            instances[words[1]] = ((int(match.group(1)), int(match.group(2))), match.group(3))
        elif section == "NETS":
            if words[0] == "-":
                net = nets.setdefault(words[1], {"pins": [], "points": [], "connections": 0})
                connecting = True
            if connecting:
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]):
                    net["connections"] += 1
                    if inst.replace("\\", "") in instances:
                        net["pins"].append((inst.replace("\\", ""), pin))
                if "+" in line or line.rstrip().endswith(";"):
                    connecting = False
            match = re.search(r"(?:ROUTED|NEW) (\w+)", line)
            if match:
                layer, last = match.group(1), None
            if layer and net is not None and ("ROUTED" in line or "NEW" in line):
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line.split(" RECT ")[0]):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    net["points"].append((layer, x, y))
    if dbu is None:
        sys.exit(f"FAIL pin_access: no UNITS line in {path}")
    return dbu, instances, nets


def drc_boxes(path):
    """Violation boxes (layer, x0, y0, x1, y1) in um from the router's report."""
    boxes, pattern = [], re.compile(
        r"bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)")
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith(("violation type", "srcs:", "comment", "cmt")):
            continue
        match = pattern.match(text)
        if not match:
            sys.exit(f"FAIL pin_access: {path}:{number}: not understood: {text}")
        x0, y0, x1, y1 = map(float, match.groups()[:4])
        boxes.append((match.group(5), x0, y0, x1, y1))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--drc")
    parser.add_argument("--edge-margin", type=float, default=5.0)
    args = parser.parse_args()

    pins, size = lef_pins(args.lef, args.macro)
    dbu, instances, nets = read_def(args.def_file, args.macro)
    if not instances:
        sys.exit(f"FAIL pin_access: no instance of {args.macro} in {args.def_file}")
    reached, unused = {}, set()
    for net in nets.values():
        for inst, pin in net["pins"]:
            if net["connections"] == 1:
                unused.add((inst, pin))
            else:
                reached.setdefault((inst, pin), []).append(net["points"])
    failed = 0
    for inst, (origin, orient) in sorted(instances.items()):
        unreached = []
        idle = sorted(pin for pin in pins if (inst, pin) in unused)
        for pin, (layer, *box) in sorted(pins.items()):
            if pin in idle:
                continue
            x0, y0, x1, y1 = place(box, origin, orient, size, dbu)
            point_lists = reached.get((inst, pin))
            if not point_lists:
                unreached.append(f"{pin} (on no net)")
                continue
            if not any(point_layer == layer and x0 <= x <= x1 and y0 <= y <= y1
                       for points in point_lists for point_layer, x, y in points):
                unreached.append(f"{pin} (no wire ends on it)")
        accessed = len(pins) - len(idle) - len(unreached)
        print(f"{inst}: {accessed} of {len(pins) - len(idle)} connected signal pins reached by a wire on their "
              f"layer; {len(idle)} pins on a net of their own (unread outputs): {' '.join(idle)}")
        for text in unreached[:20]:
            print(f"FAIL {inst} {text}")
        failed += len(unreached)

        # Pin edge of this instance: every pin lies on one vertical edge.
        boxes = [place(box, origin, orient, size, dbu) for _, *box in pins.values()]
        edges = {box[0] for box in boxes} | {box[2] for box in boxes}
        left, right = min(edges), max(edges)
        macro_box = place((0, 0, *size), origin, orient, size, dbu)
        edge = right if right == macro_box[2] else left
        if args.drc:
            margin = args.edge_margin * dbu
            near = [box for box in drc_boxes(args.drc)
                    if box[1] * dbu <= edge + margin and box[3] * dbu >= edge - margin
                    and box[2] * dbu <= macro_box[3] + margin and box[4] * dbu >= macro_box[1] - margin]
            print(f"{inst}: {len(near)} router violations within {args.edge_margin:g} um of the pin edge "
                  f"at x = {edge / dbu:.3f} um")
            for box in near[:20]:
                print(f"FAIL {inst} violation on {box[0]} at ({box[1]:.3f}, {box[2]:.3f})")
            failed += len(near)
    if failed:
        print(f"FAIL pin_access: {failed} problems")
        sys.exit(1)
    print("PASS pin_access")


if __name__ == "__main__":
    main()
