#!/usr/bin/env python3
"""A timing view of the slice whose pin arcs are the slice's port budgets, for optimizing the top against its share.

    budget_view.py --view rdt_slice_SS.lib --insertion rdt_slice_SS.insertion --sdc rdt_slice.func.sdc --out OUT.lib

The view keeps the slice view's pins, capacitances, transitions and clock arcs, and sets every table of a pin's
setup, hold and clock-to-output arcs to the figure that the slice SDC's budget for that pin gives. The budgets count
from the slice registers' mean clock arrival, which lies the insertion delay after the clock pin, so at period P,
insertion I, uncertainties Us and Uh and an input budget [min, max] the setup arc is P - I - max - Us and the hold
arc I + min - Uh; an output budget [min, max] gives a clock-to-output of I + P - Us - max late and I + Uh - min early
(the groups with an sdf_cond), divided by the SDC's late and early derate. These are the limits at which flat timing
(scripts/port_budgets.py) finds the top's use of each budget equal to the budget. A top that
meets this view uses no more of a budget than its share, whatever the slice's own margin. A pin without a budget, or
an arc of another kind on a data pin, fails the script.

With --checks setup, only the setup and late clock-to-output arcs are set, and with --checks hold only the hold
and early ones: the budgets are derived and judged for setup at SS and for hold at FF (scripts/port_budgets.py),
so the SS view sets setup and the FF view hold.

Pins that --keep matches keep their own arcs. Between two slices a hop has a budget at each end, and each budget
counts the other slice's own delay as outside; the derivative's top keeps the pass-through pins' own arcs, so that
the hop is repaired against the budget at the other slice's pin, as flat timing counts that pin's use.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_budgets  # noqa: E402


def constants(args):
    period = port_budgets.clock_period(args.sdc)
    uncertainty = port_budgets.clock_uncertainty(args.sdc)
    derate = {bound: port_budgets.sdc_value(args.sdc, r"^set_timing_derate\s+-%s\s+([\d.]+)\s*$" % bound,
                                            "%s derate" % bound) for bound in ("early", "late")}
    with open(args.insertion) as handle:
        insertion = float(handle.read().split()[0])
    budget_of = port_budgets.slice_budgets(args.sdc)

    # The uncertainty is the slice's: its side of each budget pays it, as flat timing's accounting of the top's use
    # does. A clock-to-output arc is derated at the top like any cell's, so it is written undone by the derate.
    def figure(pin, direction, timing_type, early):
        if direction == "input" and timing_type == "setup_rising":
            return period - insertion - budget_of(pin, "input", "max")[0] - uncertainty["setup"]
        if direction == "input" and timing_type == "hold_rising":
            return insertion + budget_of(pin, "input", "min")[0] - uncertainty["hold"]
        if direction == "output" and timing_type == "rising_edge":
            if early:
                return (insertion + uncertainty["hold"] - budget_of(pin, "output", "min")[0]) / derate["early"]
            return (insertion + period - uncertainty["setup"] - budget_of(pin, "output", "max")[0]) / derate["late"]
        raise port_budgets.BudgetError("pin %s: no budget stands for a %s arc" % (pin, timing_type))
    return figure, period, insertion


DELAY_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def rewrite(lines, figure, keep, checks):
    pin, direction, in_timing, group, table = None, None, False, [], None
    rewritten, arcs = [], 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
        if match:
            pin, direction = match.group(1), None
        match = re.match(r"direction\s*:\s*(\w+)\s*;", text)
        if match and pin:
            direction = match.group(1)
        if text.startswith("timing()"):
            in_timing, group = True, []
        if not in_timing:
            rewritten.append(line)
            continue
        group.append(line)
        # A group ends at the brace that closes timing(), one level above its tables.
        depth = sum(item.count("{") - item.count("}") for item in group)
        if depth > 0:
            continue
        in_timing = False
        body = "".join(group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        kind = kind.group(1) if kind else "combinational"
        clock_arcs = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
        if pin is None or pin == "clk" or (keep and keep.match(pin)) or kind in clock_arcs:
            rewritten.extend(group)
            continue
        early = "sdf_cond" in body
        late_arc = kind == "setup_rising" or (kind == "rising_edge" and not early)
        if checks != "both" and late_arc != (checks == "setup"):
            rewritten.extend(group)
            continue
        value = figure(pin, direction, kind, early)
        arcs += 1
        out, inside = [], None

        def constant(match):
            count = len(match.group(1).split(","))
            return '"%s"' % ",".join(["%.2f" % value] * count)
        for item in group:
            name = re.match(r"\s*(\w+)\s*\(", item)
            if name and name.group(1) in DELAY_TABLES + ("rise_transition", "fall_transition"):
                inside = name.group(1)
            elif inside in DELAY_TABLES and '"' in item:
                item = re.sub(r'"([^"]*)"', constant, item)
            if inside and "}" in item:
                inside = None
            out.append(item)
        rewritten.extend(out)
    return rewritten, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--insertion", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep", help="pattern of pins that keep the view's own arcs")
    parser.add_argument("--checks", choices=("setup", "hold", "both"), default="both",
                        help="set the setup and late arcs, the hold and early arcs, or both")
    args = parser.parse_args()
    keep = re.compile("(%s)$" % args.keep) if args.keep else None
    try:
        figure, period, insertion = constants(args)
        with open(args.view) as handle:
            lines = handle.readlines()
        rewritten, arcs = rewrite(lines, figure, keep, args.checks)
    except (port_budgets.BudgetError, OSError, ValueError) as error:
        sys.exit("FAIL budget_view: %s" % error)
    header = ("/* Budget view written by scripts/budget_view.py from %s and the budgets of %s: period %.1f ps,\n"
              "   insertion %.2f ps. Every data pin's %s arcs are its budget%s. */\n"
              % (args.view, args.sdc, period, insertion,
                 {"both": "setup, hold and clock-to-output", "setup": "setup and late clock-to-output",
                  "hold": "hold and early clock-to-output"}[args.checks],
                 ", except on pins matching %s" % args.keep if args.keep else ""))
    with open(args.out, "w") as handle:
        handle.write(header)
        handle.writelines(rewritten)
    print("%s: %d arcs set from the budgets" % (args.out, arcs))


if __name__ == "__main__":
    main()
