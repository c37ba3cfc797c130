#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
INSTANCES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
SESSION_LIMIT_S = 1800

# HOP CLASSES
# Every class must have a hop in each session. A hop through a station is pass-through, whatever its bus.
CLASSES = ("header", "request", "result", "acknowledgment", "pass-through", "scan", "ack_ready", "verdict")
BUS_CLASSES = {"header": "header", "header_ready": "header", "req": "request", "req_credit": "request",
               "res": "result", "ack": "acknowledgment", "ack_credit": "acknowledgment", "scan": "scan",
               "ack_ready": "ack_ready", "verdict": "verdict"}

SLACK = r"(-?\d+\.\d+) (\S+) (\S+)"
LINES = {
    "session": re.compile(r"^session corner (\S+) mode (\S+) clock_tree_built ([01])$"),
    "clock": re.compile(r"^clock (\S+) period (\d+\.\d+)$"),
    "annotation": re.compile(r"^annotation (unannotated|partial) (\d+)$"),
    "driver": re.compile(r"^driver (unannotated|partial) (\S+) loads (\d+|unknown) paths (\d+|unknown)$"),
    "design": re.compile(r"^design (setup|hold) (?:none|%s)$" % SLACK),
    "hop": re.compile(r"^hop (\S+) (\S+) (\S+) pins (\d+)(?: (setup|hold) (?:none|%s))?$" % SLACK),
    "end": re.compile(r"^end$"),
}


class FlatError(Exception):
    pass


# SESSIONS
def mode_file(pattern, mode):
    return pattern.replace("MODE", mode)


# The SDC's own period of clk, through any file that it sources
def sdc_text(path):
    with open(path) as handle:
        text = handle.read()
    return re.sub(r"^source (\S+)$", lambda match: sdc_text(match.group(1)) if os.path.isfile(match.group(1)) else "",
                  text, flags=re.M)


def sdc_period(path):
    found = set(re.findall(r"^create_clock\s.*-name clk\s.*-period\s+([\d.]+)", sdc_text(path), re.M))
    if len(found) != 1:
        raise FlatError("%s: expected one period of clk, found %s" % (path, sorted(found) or "none"))
    return float(found.pop())


def hop_class(bus, start, end):
    if start.endswith(".station") or end.endswith(".station"):
        return "pass-through"
    return BUS_CLASSES.get(bus, bus)


def run_session(args, corner, mode, spefs):
    name = "%s_%s" % (corner, mode)
    result = os.path.join(args.out, name + ".txt")
    if os.path.exists(result):
        os.remove(result)
    if not os.path.isfile(mode_file(args.sdc, mode)):
        raise FlatError("missing input: %s" % mode_file(args.sdc, mode))
    environment = dict(os.environ)
    environment.update({
        "CORNER": corner,
        "MODE": mode,
        "SDC_FILE": mode_file(args.sdc, mode),
        "TOP": args.top,
        "TOP_NETLIST": args.top_netlist,
        "BLOCK_NETLIST": args.block_netlist,
        "TOP_SPEF": spefs[("top", corner)],
        "BLOCK_SPEF": spefs[("block", corner)],
        "BLOCK_INSTANCES": " ".join(INSTANCES),
        "CLOCK_TREE_BUILT": "1" if args.clock_tree_built else "0",
        "RESULT_FILE": result,
        "PATHS_FILE": os.path.join(args.out, name + ".paths"),
    })
    command = shlex.split(environment["PNR"]) + ["-log", os.path.join(args.out, name + ".log"), "scripts/flat_timing.tcl"]
    try:
        status = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=SESSION_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise FlatError("%s: no result after %d s" % (name, SESSION_LIMIT_S))
    if status != 0:
        raise FlatError("%s: the timing session ended with exit %d (see %s.log)" % (name, status, name))
    return result


def read_sessions(path):
    sessions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if line.startswith("session ") or not sessions:
                sessions.append({"hops": {}, "drivers": [], "annotation": {}, "design": {}, "ended": False})
            session = sessions[-1]
            kind = next((k for k, pattern in LINES.items() if pattern.match(line)), None)
            if kind is None:
                raise FlatError("%s:%d: unparsed line %r" % (path, number, line[:80]))
            match = LINES[kind].match(line)
            if kind == "session":
                session["corner"], session["mode"] = match.group(1), match.group(2)
                session["clock_tree_built"] = match.group(3) == "1"
            elif kind == "clock":
                session["period"] = float(match.group(2))
            elif kind == "annotation":
                session["annotation"][match.group(1)] = int(match.group(2))
            elif kind == "driver":
                session["drivers"].append(match.groups())
            elif kind == "design":
                session["design"][match.group(1)] = match.groups()[1:] if match.group(2) else None
            elif kind == "hop":
                key = match.groups()[:3]
                hop = session["hops"].setdefault(key, {"pins": int(match.group(4))})
                if match.group(5):
                    hop[match.group(5)] = match.groups()[5:] if match.group(6) else None
            else:
                session["ended"] = True
    return sessions


# JUDGE
def judge(args, sessions):
    failures = []
    rows = []
    for (corner, mode), session in sorted(sessions.items()):
        label = "%s %s" % (corner, mode)
        if not session["ended"]:
            failures.append("%s: the result ends early" % label)
        if "period" not in session:
            failures.append("%s: no clock period reported" % label)
        elif mode in args.periods and abs(session["period"] - args.periods[mode]) > 0.01:
            failures.append("%s: timed at a period of %.3f ps, and the SDC sets %.3f ps" % (
                label, session["period"], args.periods[mode]))
        if set(session["annotation"]) != {"unannotated", "partial"}:
            failures.append("%s: no annotation report" % label)
        counted = sum(session["annotation"].values())
        if counted != len(session["drivers"]):
            failures.append("%s: %d drivers counted without parasitics, %d listed" % (label, counted, len(session["drivers"])))
        timed = [d for d in session["drivers"] if d[2] != "0" and d[3] != "0"]
        if timed:
            failures.append("%s: %d timed drivers without full parasitics, first %s (%s)" % (
                label, len(timed), timed[0][1], timed[0][0]))
        for check in ("setup", "hold"):
            worst = session["design"].get(check)
            if worst is None:
                failures.append("%s: no %s path in the design" % (label, check))
            elif float(worst[0]) < 0:
                failures.append("%s: %s slack %s ps, %s to %s" % (label, check, worst[0], worst[1], worst[2]))
        if not session["hops"]:
            failures.append("%s: no hop reported" % label)
        present = {hop_class(*key) for key in session["hops"]}
        failures += ["%s: no %s hop reported" % (label, name) for name in CLASSES if session["hops"] and name not in present]
        for (bus, start, end), hop in session["hops"].items():
            kind = hop_class(bus, start, end)
            row = {"corner": corner, "mode": mode, "class": kind, "bus": bus, "from": start, "to": end,
                   "pins": hop["pins"]}
            for check in ("setup", "hold"):
                found = hop.get(check)
                if hop["pins"] == 0:
                    failures.append("%s: %s hop %s %s -> %s matches no pin" % (label, kind, bus, start, end))
                    break
                if found is None:
                    failures.append("%s: %s hop %s %s -> %s has no %s path" % (label, kind, bus, start, end, check))
                    row[check + "_ps"] = ""
                    continue
                row[check + "_ps"] = found[0]
                row[check + "_path"] = "%s -> %s" % (found[1], found[2])
                if float(found[0]) < 0:
                    failures.append("%s: %s hop %s %s -> %s %s slack %s ps" % (label, kind, bus, start, end, check,
                                                                               found[0]))
            rows.append(row)
    return failures, rows


def write_tables(args, sessions, rows, failures):
    columns = ["corner", "mode", "class", "bus", "from", "to", "pins", "setup_ps", "hold_ps", "setup_path",
               "hold_path"]
    with open(os.path.join(args.out, "flat_timing.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)

    lines = ["Flat timing of %s with %s parasitics" % (args.top, args.parasitics), ""]
    for label, path in [("top netlist", args.top_netlist), ("slice netlist", args.block_netlist)] + sorted(
            ("%s SPEF %s" % ("slice" if role == "block" else role, corner), path) for (role, corner), path in args.spefs.items()):
        written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path))) if os.path.isfile(path) else "missing"
        lines.append("%-14s %s (%s)" % (label, path, written))
    lines.append("")
    lines.append("%-6s %-6s %10s %12s %12s" % ("corner", "mode", "period ps", "setup ps", "hold ps"))
    for (corner, mode), session in sorted(sessions.items()):
        worst = [session["design"].get(check) for check in ("setup", "hold")]
        period = "%.1f" % session["period"] if "period" in session else "none"
        lines.append("%-6s %-6s %10s %12s %12s" % (corner, mode, period, *(w[0] if w else "none" for w in worst)))
    lines.append("")
    lines.append("Worst slack of each hop over both modes (ps)")
    lines.append("%-14s %-12s %-18s %-18s %9s %9s %9s %9s" % ("class", "bus", "from", "to", "SS setup", "FF hold",
                                                              "SS hold", "FF setup"))
    hops = {}
    for row in rows:
        key = (CLASSES.index(row["class"]) if row["class"] in CLASSES else len(CLASSES), row["class"], row["bus"],
               row["from"], row["to"])
        for check in ("setup", "hold"):
            value = row.get(check + "_ps")
            if value not in (None, ""):
                hops.setdefault(key, {}).setdefault((row["corner"], check), []).append(float(value))
    for key in sorted(hops):
        values = hops[key]
        cells = ["%.1f" % min(values[slot]) if slot in values else "none"
                 for slot in (("SS", "setup"), ("FF", "hold"), ("SS", "hold"), ("FF", "setup"))]
        lines.append("%-14s %-12s %-18s %-18s %9s %9s %9s %9s" % (key[1], key[2], key[3], key[4], *cells))
    lines.append("")
    lines.extend("FAIL %s" % failure for failure in failures)
    with open(os.path.join(args.out, "flat_timing.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def corner_files(values, role):
    found = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            raise FlatError("--%s-spef wants CORNER=FILE, got %r" % (role, value))
        found[(role, corner)] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="plaster_rdt")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--sdc", default="constraints/plaster_rdt.MODE.sdc")
    parser.add_argument("--parasitics", choices=("extracted", "estimated"), required=True)
    parser.add_argument("--clock-tree-built", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("--results", help="judge the sessions in this file instead of running them")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sessions = {}
    failures = []
    args.spefs = {}
    args.periods = {}
    try:
        spefs = corner_files(args.top_spef, "top")
        spefs.update(corner_files(args.block_spef, "block"))
        args.spefs = spefs
        needed = [args.top_netlist, args.block_netlist]
        needed += [spefs.get((role, corner), "(no %s SPEF at %s)" % (role, corner)) for role in ("top", "block")
                   for corner in CORNERS]
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise FlatError("missing input: %s" % ", ".join(missing))
        if not args.results and "PNR" not in os.environ:
            raise FlatError("PNR names no router command")
        args.periods = {mode: sdc_period(mode_file(args.sdc, mode)) for mode in MODES}
        found = []
        if args.results:
            found = read_sessions(args.results)
        else:
            for corner in CORNERS:
                for mode in MODES:
                    found += read_sessions(run_session(args, corner, mode, spefs))
        for session in found:
            key = (session.get("corner"), session.get("mode"))
            if key in sessions:
                raise FlatError("two results for %s %s" % key)
            sessions[key] = session
        for corner in CORNERS:
            for mode in MODES:
                if (corner, mode) not in sessions:
                    raise FlatError("no result for %s %s" % (corner, mode))
                if sessions[(corner, mode)]["clock_tree_built"] != args.clock_tree_built:
                    raise FlatError("%s %s was timed with %s clocks" % (
                        corner, mode, "propagated" if not args.clock_tree_built else "ideal"))
    except (FlatError, OSError, ValueError) as error:
        failures.append(str(error))

    found, rows = judge(args, sessions) if sessions else ([], [])
    failures += found
    for line in write_tables(args, sessions, rows, failures):
        print(line)
    print("%d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
