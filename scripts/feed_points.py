#!/usr/bin/env python3
"""Copies the top grid stage's feed points (power_sources.toml) into a sign-off configuration's [power] sources.

    feed_points.py GRID_SOURCES CONFIG           rewrite CONFIG's sources.VDD and sources.VSS lists
    feed_points.py GRID_SOURCES CONFIG --check   fail unless CONFIG already holds exactly those points
"""
import argparse
import re
import sys


def read_points(path):
    points = {}
    for line in open(path):
        match = re.match(r"sources\.(VDD|VSS) = (\[.*\])\s*$", line)
        if match:
            points[match.group(1)] = re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', match.group(2))
    if set(points) != {"VDD", "VSS"} or not all(points.values()):
        raise SystemExit(f"FAIL feed_points: {path} has no VDD and VSS source lists")
    return points


def block(net, points):
    rows = []
    for start in range(0, len(points), 4):
        rows.append("    " + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + 4]))
    return f"sources.{net} = [\n" + ",\n".join(rows) + "\n]\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid_sources")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    points = read_points(args.grid_sources)
    text = open(args.config).read()
    new = text
    for net in ("VDD", "VSS"):
        pattern = re.compile(rf"^sources\.{net} = \[\n.*?^\]\n", re.M | re.S)
        if len(pattern.findall(new)) != 1:
            raise SystemExit(f"FAIL feed_points: {args.config} has no single sources.{net} list")
        new = pattern.sub(lambda _: block(net, points[net]), new)
    if args.check:
        if new != text:
            raise SystemExit(f"FAIL feed_points: {args.config} does not hold the points of {args.grid_sources}")
        print(f"PASS feed_points: {args.config} holds {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")
        return
    open(args.config, "w").write(new)
    print(f"wrote {args.config}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")


if __name__ == "__main__":
    main()
