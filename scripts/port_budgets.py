#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time

from model_check import GROUPS

INSTANCES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
POSITIONS = {"u_slice0": "outer, R0", "u_slice1": "inner, R0", "u_slice2": "inner, MY", "u_slice3": "outer, MY"}
SESSION_LIMIT_S = 1800
SESSIONS = (("SS", "max"), ("FF", "min"))

LINES = {
    "session": re.compile(r"^session corner (\S+) delay (max|min) period (\d+\.\d+)$"),
    "mean": re.compile(r"^mean (\S+) (-?\d+\.\d+) registers (\d+)$"),
    "pin": re.compile(r"^pin (\S+) (\S+) (input|output) (?:none|arrival (-?\d+\.\d+) required (-?\d+\.\d+) at (\S+))$"),
    "end": re.compile(r"^end$"),
}


class BudgetError(Exception):
    pass


# CONSTRAINTS
def sdc_value(path, pattern, what):
    with open(path) as handle:
        found = re.findall(pattern, handle.read(), re.M)
    values = set(found)
    if len(values) != 1:
        raise BudgetError("%s: expected one %s, found %s" % (path, what, sorted(values) or "none"))
    return float(values.pop())


def clock_uncertainty(top_sdc):
    return {check: sdc_value(top_sdc, r"^set_clock_uncertainty\s+-%s\s+([\d.]+)" % check, "%s uncertainty" % check)
            for check in ("setup", "hold")}


def sdc_commands(path):
    commands = []
    pending = ""
    depth = 0
    with open(path) as handle:
        for line in handle:
            if not pending and line.lstrip().startswith("#"):
                continue
            pending += " " + line.strip()
            depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
            if depth <= 0:
                if pending.strip():
                    commands.append(" ".join(pending.split()))
                pending = ""
                depth = 0
    return commands


# A port selection as (direction or None, compiled name patterns). Brackets in a get_ports pattern are bus indices,
# not character classes, so only * and ? are wild.
def port_selection(text):
    match = re.match(r"^\[get_ports (?:\{([^}]*)\}|(\S+))\]$", text)
    if match:
        names = (match.group(1) or match.group(2)).split()
        patterns = [re.compile(re.escape(name).replace(r"\*", ".*").replace(r"\?", ".") + "$") for name in names]
        return (None, patterns)
    match = re.match(r"^\[all_(inputs|outputs)(?: -no_clocks)?\]$", text)
    if match:
        return (match.group(1)[:-1], [re.compile(".*$")])
    return None


def slice_budgets(path):
    variables = {}
    delays = []
    for command in sdc_commands(path):
        match = re.match(r"^set (\w+) (\[.*\])$", command)
        if match and port_selection(match.group(2)):
            variables[match.group(1)] = port_selection(match.group(2))
            continue
        match = re.match(r"^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[\d.]+) (.+)$", command)
        if not match:
            if command.startswith(("set_input_delay", "set_output_delay")):
                raise BudgetError("%s: unread port delay: %s" % (path, command[:80]))
            continue
        target = match.group(4)
        if target.startswith("$"):
            if target[1:] not in variables:
                raise BudgetError("%s: %s names no port set" % (path, target))
            selection = variables[target[1:]]
        else:
            selection = port_selection(target)
            if selection is None:
                raise BudgetError("%s: unread port set %s" % (path, target))
        delays.append((match.group(1), match.group(2), float(match.group(3)), selection))
    if not delays:
        raise BudgetError("%s: no port delay" % path)

    # As in the timer, a later delay of the same kind replaces an earlier one on the same port.
    def budget_of(name, direction, bound):
        found = None
        for kind, delay_bound, value, (selected_direction, patterns) in delays:
            if kind != direction or delay_bound != bound or selected_direction not in (None, direction):
                continue
            if any(pattern.match(name) for pattern in patterns):
                found = value
        if found is None:
            raise BudgetError("%s: slice pin %s has no -%s %s delay" % (path, name, bound, direction))
        return found
    return budget_of


# SESSIONS
def run_session(args, corner, delay):
    name = "%s_%s" % (corner, delay)
    result = os.path.join(args.out, name + ".txt")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ)
    environment.update({
        "CORNER": corner,
        "DELAY": delay,
        "TOP": args.top,
        "NETLISTS": " ".join([args.top_netlist, args.block_netlist]),
        "TOP_SPEF": args.top_spef,
        "BLOCK_SPEF": args.block_spef,
        "BLOCK_INSTANCES": " ".join(INSTANCES),
        "SDC_FILE": args.sdc,
        "RESULT_FILE": result,
    })
    command = shlex.split(environment["PNR"]) + ["-log", os.path.join(args.out, name + ".log"), "scripts/port_budgets.tcl"]
    try:
        status = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=SESSION_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise BudgetError("%s: no result after %d s" % (name, SESSION_LIMIT_S))
    if status != 0:
        raise BudgetError("%s: the timing session ended with exit %d (see %s.log)" % (name, status, name))
    return result


def read_session(path):
    session = {"means": {}, "pins": {}, "ended": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            kind = next((k for k, pattern in LINES.items() if pattern.match(line)), None)
            if kind is None:
                raise BudgetError("%s:%d: unparsed line %r" % (path, number, line[:80]))
            match = LINES[kind].match(line)
            if kind == "session":
                session["corner"], session["delay"], session["period"] = match.group(1), match.group(2), float(
                    match.group(3))
            elif kind == "mean":
                session["means"][match.group(1)] = float(match.group(2))
            elif kind == "pin":
                timed = match.group(4) is not None
                session["pins"][(match.group(1), match.group(2))] = (
                    match.group(3), float(match.group(4)) if timed else None, float(match.group(5)) if timed else None)
            else:
                session["ended"] = True
    if not session["ended"]:
        raise BudgetError("%s: the result ends early" % path)
    missing = [instance for instance in INSTANCES if instance not in session["means"]]
    if missing:
        raise BudgetError("%s: no mean clock arrival of %s" % (path, ", ".join(missing)))
    return session


# PORT DELAYS
# Each slice pin as a port delay from the copy's mean clock arrival, the way the slice SDC states its budget. For
# setup, the delay the top uses and the largest one the slice meets; for hold, the least delay the top gives and the
# least one the slice needs. The flat slack is the gap between the two in either case.
def pin_delays(session, instance, direction, arrival, required, uncertainty):
    mean = session["means"][instance]
    period = session["period"]
    if session["delay"] == "max":
        if direction == "input":
            return arrival - mean, required - mean
        return period + mean - uncertainty["setup"] - required, period + mean - uncertainty["setup"] - arrival
    if direction == "input":
        return arrival - mean, required - mean
    return mean + uncertainty["hold"] - required, mean + uncertainty["hold"] - arrival


def group_rows(args, sessions, uncertainty, budget_of):
    patterns = [(group, re.compile(r"(%s)$" % pattern)) for group, pattern in GROUPS["rdt_slice"] if group != "clock"]
    rows = []
    failures = []
    for corner, delay in SESSIONS:
        session = sessions[(corner, delay)]
        grouped = {}
        for (instance, name), (direction, arrival, required) in session["pins"].items():
            group = next((group for group, pattern in patterns if pattern.match(name)), None)
            if group is None:
                failures.append("%s: slice pin %s is in no port group" % (corner, name))
                continue
            entry = grouped.setdefault((group, instance), {"pins": 0, "timed": 0, "directions": set()})
            entry["pins"] += 1
            if arrival is None:
                continue
            entry["timed"] += 1
            entry["directions"].add(direction)
            used, allowed = pin_delays(session, instance, direction, arrival, required, uncertainty)
            slack = allowed - used if delay == "max" else used - allowed
            budget = budget_of(name, direction, delay)
            for key, value, worse in (("used", used, max if delay == "max" else min),
                                      ("allowed", allowed, min if delay == "max" else max)):
                entry[key] = value if key not in entry else worse(entry[key], value)
            if "slack" not in entry or slack < entry["slack"][0]:
                entry["slack"] = (slack, name)
            entry.setdefault("budgets", set()).add(budget)
        for group, _ in patterns:
            for instance in INSTANCES:
                entry = grouped.get((group, instance), {"pins": 0, "timed": 0})
                rows.append(dict(entry, group=group, instance=instance, corner=corner, delay=delay))
    return rows, failures


# FINDINGS
def findings(rows):
    notes = []
    for corner, delay in SESSIONS:
        for group in dict.fromkeys(row["group"] for row in rows):
            timed = [row for row in rows if row["group"] == group and row["delay"] == delay and row["timed"]]
            if not timed:
                continue
            budgets = set().union(*(row["budgets"] for row in timed))
            if len(budgets) != 1:
                notes.append((group, delay, "mixed", "the %s pins have budgets %s" % (group, sorted(budgets)), None))
                continue
            budget = budgets.pop()
            if delay == "max":
                low = max(timed, key=lambda row: row["used"])
                high = min(timed, key=lambda row: row["allowed"])
                span = (low["used"], high["allowed"])
                if span[0] > span[1]:
                    verdict = "no single figure"
                elif budget < low["used"]:
                    verdict = "too kind to the slice"
                elif budget > high["allowed"]:
                    verdict = "too tight for the slice"
                else:
                    verdict = "met on both sides"
            else:
                low = max(timed, key=lambda row: row["allowed"])
                high = min(timed, key=lambda row: row["used"])
                span = (low["allowed"], high["used"])
                if span[0] > span[1]:
                    verdict = "no single figure"
                elif budget > high["used"]:
                    verdict = "too kind to the slice"
                elif budget < low["allowed"]:
                    verdict = "too tight for the slice"
                else:
                    verdict = "met on both sides"
            notes.append((group, delay, verdict, budget, (span, low["instance"], high["instance"])))
    return notes


# DOCUMENT
def table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def figure(value):
    return "%.0f" % value


def write_document(args, rows, notes, sources, sessions):
    lines = [
        "Slice port budgets in context",
        "=============================",
        "",
        "Every data port of ``rdt_slice`` is registered inside the slice, and its",
        "partition budget is a port delay from the mean clock arrival of the slice's",
        "registers in ``func`` (the plan, section Partition port budgets). The four",
        "copies in ``plaster_rdt`` see four contexts, because the spine and the",
        "pass-through stations sit at different distances and the halves are",
        "mirrored. Here each budget is held against flat timing of both levels in",
        "every copy.",
        "",
    ]
    lines += textwrap.fill("The budgets below are read from ``%s``, which sets them for the slice flow and "
                           "sign-off." % args.slice_sdc, 78).split("\n") + [""]
    body = []
    for group in dict.fromkeys(row["group"] for row in rows):
        cells = []
        for delay in ("max", "min"):
            values = set().union(*(row.get("budgets", set()) for row in rows
                                   if row["group"] == group and row["delay"] == delay))
            cells.append("/".join(figure(value) for value in sorted(values)) or "no path")
        body.append([group] + cells)
    lines += table(["Group", "Setup (ps)", "Hold (ps)"], body)
    lines += [
        "This note is generated by ``scripts/port_budgets.py`` (``make",
        "port-budgets``) from the layouts below, and is written again by that",
        "command after any layout change.",
        "",
    ]
    lines += table(["Input", "File", "Written"], [[label, "``%s``" % path, when] for label, path, when in sources])
    lines += [
        "Method",
        "------",
        "",
        "Both levels are timed flat as in ``make flat-timing``: the top's netlist and",
        "extraction, each slice copy with the slice's own extraction, the top's",
        "``func`` SDC with its derates and uncertainty, and the clock trees as built.",
        "Setup is taken at SS and hold at FF. A slice pin has no timing point of its",
        "own, so its arrival and slack are taken at the slice's cells next to it: the",
        "loads of the port net inside on an input, its driver inside on an output.",
        "The net that crosses the pin therefore counts to the top. Both figures are",
        "turned into a port delay from the copy's own mean register clock arrival:",
        "",
        "- *top* is the delay that the top actually uses (setup) or gives at least",
        "  (hold). On an input it is the arrival at the pin; on an output it is the",
        "  time the top's path needs from the pin to its capture register, uncertainty",
        "  included.",
        "- *slice* is the largest delay that the slice meets (setup) or the least",
        "  delay that it needs (hold), from its own path between pin and register.",
        "- The flat slack is *slice* minus *top* for setup and *top* minus *slice* for",
        "  hold, taken at the worst pin of the group.",
        "",
        "The copies' mean register clock arrivals, from the top's clock pin, are:",
        "",
    ]
    lines += table(["Copy", "SS (ps)", "FF (ps)"], [["``%s`` (%s)" % (instance, POSITIONS[instance])] + [
        "%.1f" % sessions[key]["means"][instance] for key in SESSIONS] for instance in INSTANCES])
    lines += [
        "The budget leaves the top its part when *top* stays within it, and the slice",
        "its part when *slice* does. A pin that no path crosses is left out, such as",
        "the unused pass-through of an outer slice. ``scan_en`` is held by case",
        "analysis in ``func``, so no path crosses it.",
        "",
    ]
    for corner, delay, title in (("SS", "max", "Setup at SS"), ("FF", "min", "Hold at FF")):
        lines += [title, "-" * len(title), ""]
        body = []
        for row in rows:
            if row["delay"] != delay:
                continue
            context = "``%s`` (%s)" % (row["instance"], POSITIONS[row["instance"]])
            if not row["timed"]:
                body.append([row["group"], context, "", "no path", "", "", "", ""])
                continue
            budget = "/".join(figure(value) for value in sorted(row["budgets"]))
            top_margin = (max(row["budgets"]) - row["used"]) if delay == "max" else (row["used"] - min(row["budgets"]))
            slice_margin = (row["allowed"] - min(row["budgets"])) if delay == "max" else (
                max(row["budgets"]) - row["allowed"])
            body.append([row["group"], context, budget, "%.1f" % row["used"], "%.1f" % row["allowed"],
                         "%+.1f" % top_margin, "%+.1f" % slice_margin,
                         "%.1f (``%s``)" % (row["slack"][0], row["slack"][1])])
        lines += table(["Group", "Copy", "Budget (ps)", "Top (ps)", "Slice (ps)", "Top margin", "Slice margin",
                        "Flat slack (ps)"], body)

    lines += ["Findings", "--------", ""]
    lines += ["The figure that the layouts support is the range of port delays that both",
              "sides meet in all four copies. For setup it runs from the largest *top* to",
              "the smallest *slice*; for hold from the largest *slice* to the smallest",
              "*top*.", ""]
    body = []
    for group, delay, verdict, budget, detail in notes:
        check = "setup" if delay == "max" else "hold"
        if verdict == "mixed":
            body.append([group, check, "", budget, ""])
            continue
        (low, high), low_instance, high_instance = detail
        body.append([group, check, figure(budget), "%.0f to %.0f (``%s``, ``%s``)" % (low, high, low_instance,
                                                                                     high_instance), verdict])
    lines += table(["Group", "Check", "Budget (ps)", "Layouts support (ps)", "Budget"], body)
    split = [note for note in notes if note[2] == "no single figure"]
    kind = [note for note in notes if note[2] == "too kind to the slice"]
    tight = [note for note in notes if note[2] == "too tight for the slice"]
    for group, delay, verdict, budget, detail in split:
        (low, high), low_instance, high_instance = detail
        if delay == "max":
            text = ("No single %s setup budget suits all four copies: the top uses %.0f ps in ``%s``, and the slice "
                    "meets only %.0f ps in ``%s``. Each copy closes on its own, and the budget of %s ps is %s." % (
                        group, low, low_instance, high, high_instance, figure(budget),
                        "too kind to the slice" if budget < low else "too tight for the slice"))
        else:
            text = ("No single %s hold budget suits all four copies: the slice needs %.0f ps in ``%s``, and the top "
                    "gives as little as %.0f ps in ``%s``. Each copy closes on its own, and the budget of %s ps is "
                    "%s." % (group, low, low_instance, high, high_instance, figure(budget),
                             "too kind to the slice" if budget > high else "too tight for the slice"))
        lines += [textwrap.fill(text, 78), ""]
    if not kind and not tight and not split:
        lines += ["Every budget lies inside the range that the layouts support, in every",
                  "copy, so each side meets its part on its own.", ""]
    for group, delay, verdict, budget, detail in kind + tight:
        (low, high), low_instance, high_instance = detail
        if delay == "max" and verdict == "too kind to the slice":
            text = ("The %s setup budget of %s ps is too kind to the slice: the top uses %.0f ps in ``%s``, and the "
                    "flat path closes only on the slice's spare time. The layouts support %.0f to %.0f ps." % (
                        group, figure(budget), low, low_instance, low, high))
        elif delay == "max":
            text = ("The %s setup budget of %s ps is too tight for the slice: it meets only %.0f ps in ``%s``. The "
                    "layouts support %.0f to %.0f ps." % (group, figure(budget), high, high_instance, low, high))
        elif verdict == "too kind to the slice":
            text = ("The %s hold budget of %s ps is too kind to the slice: the top gives as little as %.0f ps in "
                    "``%s``, so the slice's own hold margin carries the path. The layouts support %.0f to %.0f ps." % (
                        group, figure(budget), high, high_instance, low, high))
        else:
            text = ("The %s hold budget of %s ps is too tight for the slice: it needs %.0f ps in ``%s``. The layouts "
                    "support %.0f to %.0f ps." % (group, figure(budget), low, low_instance, low, high))
        lines += [textwrap.fill(text, 78), ""]
    with open(args.document, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="plaster_rdt")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--sdc", default="constraints/plaster_rdt.func.sdc")
    parser.add_argument("--slice-sdc", default="constraints/rdt_slice.func.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--document", required=True)
    parser.add_argument("--results", help="take the sessions from this folder instead of running them")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    try:
        inputs = [("top netlist", args.top_netlist), ("slice netlist", args.block_netlist), ("top SPEF", args.top_spef),
                  ("slice SPEF", args.block_spef), ("top SDC", args.sdc), ("slice SDC", args.slice_sdc)]
        missing = [path for _, path in inputs if not os.path.isfile(path)]
        if missing:
            raise BudgetError("missing input: %s" % ", ".join(missing))
        if not args.results and "PNR" not in os.environ:
            raise BudgetError("PNR names no router command")
        uncertainty = clock_uncertainty(args.sdc)
        budget_of = slice_budgets(args.slice_sdc)
        sources = [(label, path, time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path))))
                   for label, path in inputs[:4]]

        sessions = {}
        if args.results:
            paths = {key: os.path.join(args.results, "%s_%s.txt" % key) for key in SESSIONS}
        else:
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                jobs = {key: pool.submit(run_session, args, *key) for key in SESSIONS}
                paths = {key: job.result() for key, job in jobs.items()}
        for key, path in paths.items():
            if not os.path.isfile(path):
                raise BudgetError("missing input: %s" % path)
            sessions[key] = read_session(path)

        rows, found = group_rows(args, sessions, uncertainty, budget_of)
        failures += found
        notes = findings(rows)
        write_document(args, rows, notes, sources, sessions)
        for group, delay, verdict, budget, detail in notes:
            if verdict == "mixed":
                print("%-22s %-5s %s" % (group, delay, budget))
                continue
            (low, high), _, _ = detail
            print("%-22s %-5s budget %5.0f  layouts %6.1f to %6.1f  %s" % (group, "setup" if delay == "max" else "hold",
                                                                         budget, low, high, verdict))
    except (BudgetError, OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print("FAIL %s" % failure)
    print("wrote %s" % args.document if not failures else "%d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
