#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group at %d" % start)


def timing_groups(text, pin):
    match = re.search(r'\bpin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        raise ValueError("no pin %s" % pin)
    end = group_end(text, match.start())
    groups = []
    for found in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.start():end]):
        start = match.start() + found.start()
        groups.append((start, group_end(text, start)))
    return groups


# DROP
# The whole timing group of one type goes, so the timer sees no such check or arc at that pin.
def drop(text, pin, timing_type):
    for start, end in timing_groups(text, pin):
        if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, text[start:end]):
            return text[:start] + text[end:]
    raise ValueError("pin %s has no %s group" % (pin, timing_type))


# SHIFT
# Every delay of the late clock-to-output group (the one without an sdf_cond) moves by the same amount.
def shift(text, pin, amount):
    for start, end in timing_groups(text, pin):
        group = text[start:end]
        if re.search(r"timing_type\s*:\s*rising_edge\s*;", group) and "sdf_cond" not in group:
            def moved(values):
                return ",".join("%.2f" % (float(value) + amount) for value in values.group(1).split(","))
            def table(found):
                return re.sub(r'"([^"]+)"', lambda values: '"%s"' % moved(values), found.group(0))
            changed = re.sub(r"cell_(rise|fall)\s*\(\w+\)\s*\{[^}]*\}", table, group)
            return text[:start] + changed + text[end:]
    raise ValueError("pin %s has no late rising_edge group" % pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--drop", metavar="PIN:TIMING_TYPE")
    parser.add_argument("--shift", metavar="PIN:PS")
    args = parser.parse_args()
    with open(args.model) as handle:
        text = handle.read()
    try:
        if args.drop:
            pin, timing_type = args.drop.rsplit(":", 1)
            text = drop(text, pin, timing_type)
        if args.shift:
            pin, amount = args.shift.rsplit(":", 1)
            text = shift(text, pin, float(amount))
    except ValueError as error:
        print("break_model: %s" % error)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
