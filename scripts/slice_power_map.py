#!/usr/bin/env python3
import argparse
import collections
import re
import sys

BIN_UM = 1.0


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def placements(def_path):
    units = None
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as design:
        for line in design:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if units is None:
        raise ValueError(f"{def_path} has no UNITS line")
    return places


def main():
    parser = argparse.ArgumentParser(description="Where a slice draws its power, by 1 um bin of its layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the slice's sign-off power run")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    places = placements(args.def_path)
    bins = collections.Counter()
    total = 0.0
    missing = []
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[0] != "instance" or header[-1] != "total_w":
            print(f"FAIL {args.power}: unexpected header {header}")
            return 1
        for line in table:
            fields = line.rstrip("\n").split("\t")
            name, master, watts = fields[0], fields[1], float(fields[-1])
            if watts == 0.0:
                continue
            if name not in places:
                missing.append(name)
                continue
            if master not in sizes:
                print(f"FAIL no LEF size for {master}")
                return 1
            _, x, y, orient = places[name]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width

            # A macro's power is shared over its outline, a cell's goes to its centre.
            columns = max(1, round(width / BIN_UM))
            rows = max(1, round(height / BIN_UM))
            share = watts / (columns * rows)
            for column in range(columns):
                for row in range(rows):
                    key = (int((x + (column + 0.5) * width / columns) // BIN_UM),
                           int((y + (row + 0.5) * height / rows) // BIN_UM))
                    bins[key] += share
            total += watts
    if missing:
        print(f"FAIL {len(missing)} instances with power are not in {args.def_path}, such as {missing[0]}")
        return 1

    with open(args.out, "w") as out:
        out.write(f"# slice power by {BIN_UM:g} um bin, x y in um at the bin centre, watts; total {total:.6e} W\n")
        for (column, row), watts in sorted(bins.items()):
            out.write(f"{(column + 0.5) * BIN_UM:.3f} {(row + 0.5) * BIN_UM:.3f} {watts:.6e}\n")
    print(f"{args.out}: {len(bins)} bins, {total * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
