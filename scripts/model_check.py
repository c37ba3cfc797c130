#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

SESSION_LIMIT_S = 1800
DRIVER = "BUFx4_ASAP7_75t_L"
LOAD_FF = 10

# BOUND
# Largest difference allowed between model and layout at a pin, derived in the integration notes (section Timing
# model accuracy): the model's table interpolation, plus the driver's resistance times the wire capacitance of
# the input's own net and of the clock net, which the model holds as lumped pin capacitance.
TABLE_PS = {"SS": 3.0, "FF": 1.5}
DRIVE_PS_PER_FF = {"SS": 1.7, "FF": 0.8}

# BOUND LIMITS
# No timed pin's bound may exceed these, so that a view whose arc is 10 ps off at the slice (12 ps at the top,
# whose bound holds the interpolation term twice) always fails. A pin with no arc on either side has nothing to
# bound and is listed without a limit.
BOUND_LIMIT_PS = {"rdt_slice": {"SS": 8.0, "FF": 4.0}, "plaster_rdt": {"SS": 10.0, "FF": 5.0}}

# PORT GROUPS
# Every port must fall in exactly one group, so that a new port is never left unjudged.
GROUPS = {
    "rdt_slice": [
        ("request", r"req_valid|req_data\[\d+\]|req_credit"),
        ("result", r"res_valid|res_data\[\d+\]"),
        ("acknowledgment", r"ack_valid|ack_data\[\d+\]|ack_credit"),
        ("pass-through to outer", r"thru_spine_req_(valid|data\[\d+\])|thru_spine_ack_credit"
                                  r"|thru_outer_req_(valid|data\[\d+\])|thru_outer_ack_credit"),
        ("pass-through to spine", r"thru_outer_(res|ack)_(valid|data\[\d+\])|thru_outer_req_credit"
                                  r"|thru_spine_(res|ack)_(valid|data\[\d+\])|thru_spine_req_credit"),
        ("clock", r"clk"),
        ("reset", r"rst_n"),
        ("scan in", r"scan_in\[\d+\]"),
        ("scan out", r"scan_out\[\d+\]"),
        ("scan enable", r"scan_en"),
    ],
    "plaster_rdt": [
        ("header", r"hdr_valid|hdr_data\[\d+\]|hdr_ready"),
        ("verdict", r"vrd_valid|vrd_data\[\d+\]"),
        ("acknowledgment", r"ack_valid|ack_data\[\d+\]|ack_ready"),
        ("clock", r"clk"),
        ("reset", r"rst_n"),
        ("scan in", r"scan_in\[\d+\]"),
        ("scan out", r"scan_out\[\d+\]"),
        ("scan enable", r"scan_en"),
    ],
}

NUMBER = r"(none|-?\d+(?:\.\d+)?)"
LINES = {
    "session": re.compile(r"^session view (model|layout) corner (\S+) period (\d+(?:\.\d+)?)$"),
    "period": re.compile(r"^period %s$" % NUMBER),
    "port": re.compile(r"^port (\S+) (input|output) setup %s hold %s$" % (NUMBER, NUMBER)),
    "latency": re.compile(r"^latency (rise|fall) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)$"),
    "end": re.compile(r"^end$"),
}


class CheckError(Exception):
    pass


# MODEL PINS
def model_pins(path, cell):
    with open(path) as handle:
        text = handle.read()
    start = text.find('cell ("%s")' % cell)
    if start < 0:
        start = text.find("cell (%s)" % cell)
    if start < 0:
        raise CheckError("%s has no cell %s" % (path, cell))
    pins = re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text[start:])
    if not pins:
        raise CheckError("%s: no pins found in cell %s" % (path, cell))
    return dict(pins)


def write_wrapper(pins, cell, path):
    ports = {}
    for name, direction in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            ports.setdefault(match.group(1), [direction, []])[1].append(int(match.group(2)))
        else:
            ports[name] = [direction, None]
    lines = ["module %s_wrapper (%s);" % (cell, ", ".join(ports))]
    for name, (direction, bits) in ports.items():
        width = "[%d:%d] " % (max(bits), min(bits)) if bits else ""
        lines.append("  %s %s%s;" % ("input" if direction == "input" else "output", width, name))
    lines.append("  %s u_model (%s);" % (cell, ", ".join(".%s(%s)" % (name, name) for name in ports)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# PORT NET WIRES
def wire_caps(path):
    names = {}
    caps = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                caps[names.get(name, name)] = float(total)
            elif line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+ \S+$", line.strip()):
                index, name = line.split()
                names[index] = name.replace("\\", "")
    if scale is None:
        raise CheckError("%s has no *C_UNIT line" % path)
    return {name: cap * scale for name, cap in caps.items()}


def pin_bound(args, corner, name, direction):
    wire = args.wires.get(name)
    clock = args.wires.get("clk")
    if wire is None or clock is None:
        raise CheckError("%s has no parasitics for port net %s" % (args.spef, name if wire is None else "clk"))
    if corner not in TABLE_PS:
        raise CheckError("no bound is derived for corner %s" % corner)
    bound = TABLE_PS[corner] + DRIVE_PS_PER_FF[corner] * clock
    if direction == "input":
        bound += DRIVE_PS_PER_FF[corner] * wire
    # The level above was written from a timer that read the blocks' models, whose interpolation adds once more.
    if args.level != "rdt_slice":
        bound += TABLE_PS[corner]
    return bound


# SESSIONS
def run_session(args, view, corner):
    name = "%s_%s" % (view, corner)
    result = os.path.join(args.out, name + ".txt")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ)
    environment.update({
        "VIEW": view,
        "CORNER": corner,
        "TOP": args.level,
        "RESULT_FILE": result,
        "DRIVER": DRIVER,
        "LOAD": str(LOAD_FF),
        "DERATE_SDC": args.derate_sdc,
    })
    if view == "model":
        environment.update({"MODEL_LIB": args.models[corner], "WRAPPER": os.path.join(args.out, "wrapper_%s.v" % corner),
                            "PERIOD": str(args.period)})
    else:
        environment.update({"NETLISTS": " ".join(args.netlist), "SPEF": args.spef, "SDC_FILE": args.sdc,
                            "BLOCK_SPEFS": " ".join("%s %s" % pair for pair in args.block_spefs)})
    command = shlex.split(environment["PNR"]) + ["-log", os.path.join(args.out, name + ".log"), "scripts/model_check.tcl"]
    try:
        status = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=SESSION_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError("%s: no result after %d s" % (name, SESSION_LIMIT_S))
    if status != 0:
        raise CheckError("%s: the timing session ended with exit %d (see %s.log)" % (name, status, name))
    return result


def read_session(path):
    if not os.path.isfile(path):
        raise CheckError("missing input: %s" % path)
    session = {"ports": {}, "latency": {}, "ended": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            kind = next((k for k, pattern in LINES.items() if pattern.match(line)), None)
            if kind is None:
                raise CheckError("%s:%d: unparsed line %r" % (path, number, line[:80]))
            match = LINES[kind].match(line)
            if kind == "session":
                session["view"], session["corner"], session["period"] = match.group(1), match.group(2), float(match.group(3))
            elif kind == "period":
                session["min_period"] = number_or_none(match.group(1))
            elif kind == "port":
                session["ports"][match.group(1)] = (match.group(2), number_or_none(match.group(3)),
                                                    number_or_none(match.group(4)))
            elif kind == "latency":
                session["latency"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
            else:
                session["ended"] = True
    if not session["ended"]:
        raise CheckError("%s: the result ends early" % path)
    return session


def number_or_none(text):
    return None if text == "none" else float(text)


# TIMES
# Inputs: setup and hold requirement at the port. Outputs: latest and earliest clock-to-output. All from the slacks
# against a zero port delay and the ideal edge at the clock port.
def port_times(session, name):
    direction, setup, hold = session["ports"][name]
    period = session["period"]
    if direction == "input":
        return direction, {"setup": None if setup is None else period - setup, "hold": None if hold is None else -hold}
    return direction, {"max c2q": None if setup is None else period - setup, "min c2q": hold}


# JUDGE
def judge(args, corner, model, layout, model_names):
    failures = []
    rows = []
    patterns = [(group, re.compile(r"(%s)$" % pattern)) for group, pattern in GROUPS[args.level]]
    members = {group: [] for group, _ in patterns}
    for name in sorted(set(layout["ports"]) | {"clk"}):
        found = [group for group, pattern in patterns if pattern.match(name)]
        if len(found) != 1:
            failures.append("%s: port %s is in %d port groups" % (corner, name, len(found)))
            continue
        members[found[0]].append(name)
    for name in sorted(set(model_names) - set(layout["ports"]) - {"clk"}):
        failures.append("%s: the model has a pin %s that the layout lacks" % (corner, name))

    for group, _ in patterns:
        row = {"group": group, "corner": corner, "pins": len(members[group]), "worst": {}, "untimed": 0}
        for name in members[group]:
            if name == "clk":
                continue
            if name not in model["ports"]:
                failures.append("%s: the model lacks pin %s" % (corner, name))
                continue
            direction, layout_times = port_times(layout, name)
            model_direction, model_times = port_times(model, name)
            if model_direction != direction:
                failures.append("%s: %s is an %s in the model and an %s in the layout" % (corner, name, model_direction,
                                                                                      direction))
                continue
            if all(value is None for value in layout_times.values()) and all(
                    value is None for value in model_times.values()):
                row["untimed"] += 1
                continue
            bound = pin_bound(args, corner, name, direction)
            for quantity, layout_value in layout_times.items():
                model_value = model_times[quantity]
                if layout_value is None and model_value is None:
                    continue
                if model_value is None or layout_value is None:
                    failures.append("%s: %s %s has an arc in the %s only (%.1f ps)" % (
                        corner, name, quantity, "layout" if model_value is None else "model",
                        layout_value if model_value is None else model_value))
                    row["worst"][quantity] = (float("inf"), name, model_value, layout_value, bound)
                    continue
                difference = model_value - layout_value
                worst = row["worst"].get(quantity)
                if worst is None or abs(difference) > abs(worst[0]):
                    row["worst"][quantity] = (difference, name, model_value, layout_value, bound)
                if abs(difference) > bound:
                    failures.append("%s: %s %s differs by %+.1f ps (model %.1f, layout %.1f, bound %.1f)" % (
                        corner, name, quantity, difference, model_value, layout_value, bound))
        if group == "clock":
            clock_rows(args, corner, model, layout, row, failures)
        if group != "clock" and row["untimed"] == row["pins"] - (1 if "clk" in members[group] else 0) and row["pins"]:
            row["note"] = "untimed on both sides"
        rows.append(row)
    return failures, rows


def clock_rows(args, corner, model, layout, row, failures):
    bound = pin_bound(args, corner, "clk", "clock")
    for edge in ("rise", "fall"):
        if edge not in model["latency"] or edge not in layout["latency"]:
            failures.append("%s: no %s clock latency from the %s" % (corner, edge,
                                                                     "model" if edge not in model["latency"] else "layout"))
            continue
        for index, label in ((0, "early"), (1, "late")):
            model_value = model["latency"][edge][index]
            layout_value = layout["latency"][edge][index]
            difference = model_value - layout_value
            quantity = "latency"
            worst = row["worst"].get(quantity)
            if worst is None or abs(difference) > abs(worst[0]):
                row["worst"][quantity] = (difference, "%s %s" % (edge, label), model_value, layout_value, bound)
            if abs(difference) > bound:
                failures.append("%s: clock latency %s %s differs by %+.1f ps (model %.1f, layout %.1f, bound %.1f)" % (
                    corner, edge, label, difference, model_value, layout_value, bound))
    model_period = model.get("min_period")
    layout_period = layout.get("min_period")
    if model_period is None or layout_period is None:
        failures.append("%s: no minimum period from the %s" % (corner, "model" if model_period is None else "layout"))
        return
    difference = model_period - layout_period
    row["worst"]["min period"] = (difference, "clk", model_period, layout_period, bound)
    if abs(difference) > bound:
        failures.append("%s: minimum period differs by %+.1f ps (model %.1f, layout %.1f, bound %.1f)" % (
            corner, difference, model_period, layout_period, bound))


# BOUNDS BY PIN
def judge_bounds(args, models, layouts):
    failures = []
    pins = []
    for name in sorted(set().union(*(layout["ports"] for layout in layouts.values())) | {"clk"}):
        direction = "clock"
        if name != "clk":
            direction = next(layout["ports"][name][0] for layout in layouts.values() if name in layout["ports"])
        pin = {"name": name, "direction": direction, "net": args.wires.get(name), "bounds": {}, "timed": {}}
        for corner in args.corners:
            pin["bounds"][corner] = pin_bound(args, corner, name, direction)
            pin["timed"][corner] = name == "clk" or any(
                any(value is not None for value in port_times(session, name)[1].values())
                for session in (models[corner], layouts[corner]) if name in session["ports"])
        pins.append(pin)

    summary = []
    for corner in args.corners:
        limit = BOUND_LIMIT_PS[args.level].get(corner)
        if limit is None:
            raise CheckError("no bound limit for %s at %s" % (args.level, corner))
        timed = sorted((pin for pin in pins if pin["timed"][corner]), key=lambda pin: -pin["bounds"][corner])
        over = [pin for pin in timed if pin["bounds"][corner] > limit]
        for pin in over:
            failures.append("%s: %s bound %.1f ps is over the %.1f ps limit (port net %.2f fF, clock port net %.2f fF)"
                            % (corner, pin["name"], pin["bounds"][corner], limit, pin["net"], args.wires["clk"]))
        summary.append({"corner": corner, "limit": limit, "timed": timed, "over": len(over)})
    return failures, pins, summary


def bound_lines(args, pins, summary):
    corners = [row["corner"] for row in summary]
    lines = ["Bound at each pin (ps). It holds the pin's own net at inputs only, and the clock port's net (%.2f fF)"
             % args.wires["clk"], "at every pin. Limits: %s" % ", ".join(
                 "%.1f ps at %s" % (row["limit"], row["corner"]) for row in summary), ""]
    lines.append("%-28s %-9s %8s  %s" % ("pin", "direction", "net fF", "  ".join("%8s" % corner for corner in corners)))
    for pin in pins:
        marks = []
        for row in summary:
            corner = row["corner"]
            if not pin["timed"][corner]:
                marks.append("no arc at %s" % corner)
            elif pin["bounds"][corner] > row["limit"]:
                marks.append("over at %s" % corner)
        lines.append(("%-28s %-9s %8.2f  %s  %s" % (pin["name"], pin["direction"], pin["net"], "  ".join(
            "%8.1f" % pin["bounds"][corner] for corner in corners), ", ".join(marks))).rstrip())
    lines.append("")
    lines.append("%-6s %6s %8s  %-28s %5s %6s" % ("corner", "limit", "largest", "at", "over", "timed"))
    for row in summary:
        largest = row["timed"][0] if row["timed"] else {"name": "-", "bounds": {row["corner"]: 0.0}}
        lines.append("%-6s %6.1f %8.1f  %-28s %5d %6d" % (row["corner"], row["limit"], largest["bounds"][row["corner"]],
                                                         largest["name"], row["over"], len(row["timed"])))
    for row in summary:
        lines.append("")
        lines.append("Largest bounds at %s" % row["corner"])
        for pin in row["timed"][:10]:
            lines.append("  %-28s %-9s %6.1f ps  net %.2f fF" % (pin["name"], pin["direction"],
                                                                 pin["bounds"][row["corner"]], pin["net"]))
    return lines


# TABLE
QUANTITIES = ("setup", "hold", "max c2q", "min c2q", "latency", "min period")


def write_table(args, rows, bounds, failures):
    lines = ["Timing model of %s against its layout" % args.level, ""]
    inputs = [("netlist", path) for path in args.netlist] + [("SPEF", args.spef)]
    inputs += [("SPEF %s" % instance, path) for instance, path in args.block_spefs]
    inputs += [("model %s" % corner, path) for corner, path in sorted(args.models.items())]
    for label, path in inputs:
        written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path))) if os.path.isfile(path) else "missing"
        lines.append("%-14s %s (%s)" % (label, path, written))
    lines.append("")
    lines.append("Driver %s at every input and %d fF at every output. Largest difference, model minus layout, the" % (
        DRIVER, LOAD_FF))
    lines.append("pin where it is and that pin's bound (ps)")
    lines.append("")
    lines.append("%-22s %-6s %5s  %-10s %8s %6s  %s" % ("group", "corner", "pins", "quantity", "differs", "bound", "at"))
    for row in rows:
        first = "%-22s %-6s %5d  " % (row["group"], row["corner"], row["pins"])
        found = [quantity for quantity in QUANTITIES if quantity in row["worst"]]
        if not found:
            lines.append(first + (row.get("note") or "no timed arc"))
            continue
        for quantity in found:
            difference, where, model_value, layout_value, bound = row["worst"][quantity]
            shown = "missing" if difference == float("inf") else "%+.2f" % difference
            lines.append(first + "%-10s %8s %6.1f  %s (model %s, layout %s)" % (
                quantity, shown, bound, where, "none" if model_value is None else "%.1f" % model_value,
                "none" if layout_value is None else "%.1f" % layout_value))
            first = " " * len(first)
        if row["untimed"]:
            lines.append(" " * len(first) + "%d pins untimed on both sides" % row["untimed"])
    lines.append("")
    if bounds:
        lines.extend(bounds)
        lines.append("")
    lines.extend("FAIL %s" % failure for failure in failures)
    with open(os.path.join(args.out, "model_check.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def corner_files(values, option):
    found = {}
    for value in values:
        key, _, path = value.partition("=")
        if not key or not path:
            raise CheckError("--%s wants NAME=FILE, got %r" % (option, value))
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(GROUPS), required=True)
    parser.add_argument("--netlist", action="append", default=[], required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block-spef", action="append", default=[], help="INSTANCE=FILE")
    parser.add_argument("--model", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--derate-sdc", required=True)
    parser.add_argument("--layout-results", help="take the layout sessions from this folder instead of running them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    rows = []
    bounds = []
    args.models = {}
    args.block_spefs = []
    try:
        args.models = corner_files(args.model, "model")
        args.block_spefs = sorted(corner_files(args.block_spef, "block-spef").items())
        needed = args.netlist + [args.spef, args.sdc, args.derate_sdc] + [path for _, path in args.block_spefs]
        needed += [args.models.get(corner, "(no model at %s)" % corner) for corner in args.corners]
        if args.layout_results:
            needed += [os.path.join(args.layout_results, "layout_%s.txt" % corner) for corner in args.corners]
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing input: %s" % ", ".join(missing))
        if "PNR" not in os.environ:
            raise CheckError("PNR names no router command")

        args.wires = wire_caps(args.spef)
        names = {}
        for corner in args.corners:
            names[corner] = model_pins(args.models[corner], args.level)
            write_wrapper(names[corner], args.level, os.path.join(args.out, "wrapper_%s.v" % corner))

        # The model sessions take the layout's clock period, so the layout runs first.
        results = {}
        jobs = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            for corner in args.corners:
                if args.layout_results:
                    results[("layout", corner)] = os.path.join(args.layout_results, "layout_%s.txt" % corner)
                else:
                    jobs.append((("layout", corner), pool.submit(run_session, args, "layout", corner)))
            for key, job in jobs:
                results[key] = job.result()
            layouts = {corner: read_session(results[("layout", corner)]) for corner in args.corners}
            periods = {session["period"] for session in layouts.values()}
            if len(periods) != 1:
                raise CheckError("the layout sessions disagree on the clock period: %s" % sorted(periods))
            args.period = periods.pop()
            jobs = [(corner, pool.submit(run_session, args, "model", corner)) for corner in args.corners]
            models = {corner: read_session(job.result()) for corner, job in jobs}

        for corner in args.corners:
            found, corner_rows = judge(args, corner, models[corner], layouts[corner], names[corner])
            failures += found
            rows += corner_rows

        found, pins, summary = judge_bounds(args, models, layouts)
        failures += found
        bounds = bound_lines(args, pins, summary)
    except (CheckError, OSError, ValueError) as error:
        failures.append(str(error))

    for line in write_table(args, rows, bounds, failures):
        print(line)
    print("%d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
