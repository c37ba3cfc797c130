#!/usr/bin/env python3
"""Print sign-off's power figures of several runs side by side.

Each --run is LABEL=REPORT, a sign-off report.json. A run whose power check did not pass, or whose report lacks a
figure, fails the table: a missing figure is never printed as zero.
"""
import argparse
import json
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]


def read_run(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if power is None:
        raise ValueError(f"{path}: no power check")
    if power.get("status") != "pass":
        raise ValueError(f"{path}: the power check is {power.get('status')}")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None:
        raise ValueError(f"{path}: the power check has no total item")
    figures = {}
    for name in FIGURES:
        figure = power.get("figures", {}).get(name)
        if figure is None or not isinstance(figure.get("value"), (int, float)):
            raise ValueError(f"{path}: no figure {name}")
        figures[name] = figure["value"]
    return figures, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, help="LABEL=REPORT")
    args = parser.parse_args()
    runs = []
    for run in args.run:
        label, sep, path = run.partition("=")
        if not sep:
            print(f"FAIL --run {run} is not LABEL=REPORT")
            return 1
        try:
            figures, total = read_run(path)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            print(f"FAIL {error}")
            return 1
        runs.append((label, path, figures, total))
    width = max(len(label) for label, *_ in runs)
    print(f"{'figure':24s}" + "".join(f"{label:>{width + 2}s}" for label, *_ in runs))
    for name in FIGURES:
        print(f"{name:24s}" + "".join(f"{figures[name]:>{width + 2}.3f}" for _, _, figures, _ in runs))
    for label, path, _, total in runs:
        print(f"{label}: {total} ({path})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
