#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def strap_vias(def_path):
    """M5 to M6 via centres of each supply net, in um."""
    units = None
    net = None
    vias = collections.defaultdict(list)
    section = False
    with open(def_path) as design:
        for line in design:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not section:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            for x, y in re.findall(r"M5 \d+ \+ SHAPE \S+ \( (\d+) (\d+) \) via5_6_\S+", line):
                vias[net].append((int(x) / units, int(y) / units))
    if units is None:
        raise ValueError(f"{def_path} has no UNITS line")
    return vias


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of the slice abstract whose M6 supply pins are cut between the slice's M5 to M6 "
                    "vias, so that each piece is centred on the via that feeds it.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    vias = strap_vias(args.def_path)
    if not vias.get("VDD") or not vias.get("VSS"):
        print(f"FAIL {args.def_path} has no M5 to M6 vias on VDD or VSS")
        return 1
    lines = []
    pin = None
    layer = None
    pieces = 0
    with open(args.lef) as lef:
        for line in lef:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
            if re.match(r"\s*OBS\b", line) or (pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line)):
                pin = None
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if not match or pin not in ("VDD", "VSS") or layer != "M6":
                lines.append(line)
                continue
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            centres = sorted({x for x, y in vias[pin] if y0 < y < y1 and x0 <= x <= x1})
            if not centres:
                print(f"FAIL the {pin} strap at y {y0} has no via from M5")
                return 1
            cuts = [x0] + [(left + right) / 2 for left, right in zip(centres, centres[1:])] + [x1]
            for left, right in zip(cuts, cuts[1:]):
                lines.append(f"{indent}RECT {left:.4f} {y0:.4f} {right:.4f} {y1:.4f} ;\n")
                pieces += 1
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"{args.out}: {pieces} supply pin pieces")
    return 0


if __name__ == "__main__":
    sys.exit(main())
