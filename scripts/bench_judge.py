#!/usr/bin/env python3
import argparse
import re
import sys

THROUGHPUT_GOAL = 995
LATENCY_BOUND = 15


# Verilator closes a run with its own report lines, which begin with "- ".
def read_run(log, status_file):
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    with open(status_file) as handle:
        status = int(handle.read().strip() or "-1")
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    last = own[-1] if own else ""
    return lines, status, last


def first_errors(lines):
    errors = [line.strip() for line in lines if re.match(r"^(ERROR|%Error|Error|BENCH FAIL)", line)]
    return "" if not errors else ": " + "; ".join(error[:160] for error in errors[:2])


# BENCH RUN
def judge_run(lines, status, last):
    failures = []
    if last != "BENCH PASS":
        failures.append("the last line is %r%s" % (last[:80], first_errors(lines)))
    if any("BENCH FAIL" in line for line in lines):
        failures.append("the run printed BENCH FAIL")
    if any(re.match(r"^%Error", line) or "ssertion failed" in line for line in lines):
        failures.append("the simulator reported an error or a failed assertion%s" % first_errors(lines))
    if status != 0:
        failures.append("the simulator ended with exit %d" % status)
    return failures


# WORKLOAD WITH DUP_RELEASE SET
def judge_workload(lines, status, last):
    failures = judge_run(lines, status, last)
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\d+)\s*$", line)
        if match:
            figures.setdefault(match.group(1), int(match.group(2)))
    for name in ("headers_per_kcycle", "workload_contended_latency_max", "verdict_latency_max"):
        if name in figures:
            print("FIGURE %s %d" % (name, figures[name]))
        else:
            failures.append("the run printed no figure %s" % name)
    if figures.get("headers_per_kcycle", THROUGHPUT_GOAL) < THROUGHPUT_GOAL:
        failures.append("%d headers per 1000 cycles, fewer than %d" % (figures["headers_per_kcycle"], THROUGHPUT_GOAL))
    if figures.get("verdict_latency_max", 0) > LATENCY_BOUND:
        failures.append("a verdict took %d cycles, more than %d" % (figures["verdict_latency_max"], LATENCY_BOUND))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("run", "workload"))
    parser.add_argument("log")
    parser.add_argument("--status", help="file with the simulator's exit status; default LOG.status")
    parser.add_argument("--name", default="")
    args = parser.parse_args()
    args.status = args.status or args.log + ".status"
    try:
        lines, status, last = read_run(args.log, args.status)
        failures = (judge_run if args.kind == "run" else judge_workload)(lines, status, last)
    except (OSError, ValueError) as error:
        failures = ["cannot read the run: %s" % error]
    name = args.name or args.kind
    for failure in failures:
        print("FAIL %s: %s" % (name, failure))
    if not failures:
        print("PASS %s" % name)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
