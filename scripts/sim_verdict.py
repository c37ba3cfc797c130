#!/usr/bin/env python3
import argparse
import re
import sys

SLICES = 4
LATENCY_BOUND = 15


def read_run(log, status_file):
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    with open(status_file) as handle:
        status = int(handle.read().strip() or "-1")
    last = next((line for line in reversed(lines) if line.strip()), "")
    return lines, status, last


# RESET
def judge_reset(args):
    lines, status, last = read_run(args.log, args.status)
    failures = []
    summary = [line for line in lines if line.startswith("RESET unknown_outputs")]
    if len(summary) != 1:
        failures.append("the run printed %d summary lines" % len(summary))
    else:
        values = dict(re.findall(r"(\w+) (-?\d+)", summary[0][len("RESET "):]))
        first = values.get("first_unknown", "-1")
        print("control outputs unknown in %s cycles after the reset acted%s, high in reset %s, hdr_ready after %s "
              "cycles, %s headers, %s verdicts, %s acknowledgments" % (
                  values.get("unknown_outputs"), "" if first == "-1" else " (first at cycle %s)" % first,
                  values.get("high_in_reset"), values.get("ready_wait"), values.get("headers"), values.get("verdicts"),
                  values.get("acks")))
        if "early_acks" in values:
            print("%s duplicates, %s stale, %s early acknowledgments, %s released after ACK_CONTROL" % (
                values.get("duplicates"), values.get("stale"), values.get("early_acks"), values.get("released_acks")))
        if values.get("unknown_outputs") != "0":
            failures.append("a control output was unknown after the reset acted")
        if values.get("high_in_reset") != "0":
            failures.append("a control output was high during the reset")
        for figure, wanted in args.require:
            if values.get(figure) != wanted:
                failures.append("%s is %s, not %s" % (figure, values.get(figure, "missing"), wanted))
    if last != "RESET PASS":
        failures.append("the last line is %r" % last[:80])
    if status != 0:
        failures.append("the simulator ended with exit %d%s" % (status, first_errors(lines)))
    return failures


def first_errors(lines):
    errors = [line.strip() for line in lines if re.match(r"^(ERROR|%Error|Error)", line)]
    return "" if not errors else ": " + "; ".join(errors[:2])


# LATENCY
def judge_latency(args):
    lines, status, last = read_run(args.log, args.status)
    failures = []
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE verdict_latency_slice(\d+) (\d+)\s*$", line)
        if match:
            figures[int(match.group(1))] = int(match.group(2))
    print("verdict latency on the %s netlists (cycles from acceptance to the receive buffer's sampling edge)" % args.stage)
    for slice_index in range(SLICES):
        if slice_index not in figures:
            failures.append("no figure for u_slice%d" % slice_index)
            continue
        latency = figures[slice_index]
        print("  u_slice%d %d" % (slice_index, latency))
        if latency > LATENCY_BOUND:
            failures.append("u_slice%d takes %d cycles, more than %d" % (slice_index, latency, LATENCY_BOUND))
    if last != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        failures.append("the latency run did not pass (last line %r)" % last[:80])
    if status != 0:
        failures.append("the simulator ended with exit %d%s" % (status, first_errors(lines)))
    if args.stage != "routed":
        failures.append("measured on the %s netlists, not on the routed netlists of both levels" % args.stage)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", choices=("reset", "latency"))
    parser.add_argument("log")
    parser.add_argument("--status", help="file with the simulator's exit status; default LOG.status")
    parser.add_argument("--stage", default="routed")
    parser.add_argument("--require", action="append", default=[], type=lambda word: tuple(word.split("=", 1)),
                        help="FIGURE=VALUE that the reset run's summary must hold")
    args = parser.parse_args()
    args.status = args.status or args.log + ".status"
    try:
        failures = judge_reset(args) if args.run == "reset" else judge_latency(args)
    except (OSError, ValueError) as error:
        failures = ["cannot read the run: %s" % error]
    for failure in failures:
        print("FAIL %s" % failure)
    print("%s %s" % ("FAIL" if failures else "PASS", args.run))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
