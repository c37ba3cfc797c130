#!/usr/bin/env python3
"""Write a short excerpt of one sign-off run for doc/signoff/."""

import argparse
import csv
import json
import os
import pathlib
import sys

FIGURES = [
    "setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns",
    "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps",
    "synth_cells", "registers", "placed_cells", "die_width_um", "die_height_um", "utilisation_pct",
    "wire_length_um", "router_violations", "drc_violations", "drc_stock_markers",
    "power_mw", "macro_power_mw", "leakage_power_mw", "ir_drop_pct", "ir_drop_mv",
    "bench_headers_per_kcycle", "bench_verdict_latency_max", "lines_percent", "branches_percent",
    "mutants_percent", "control_mutants_percent", "all_levels_cells",
]

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off output folder, holding report.json")
parser.add_argument("--commit", required=True, help="commit the run was made from")
arguments = parser.parse_args()

run = pathlib.Path(arguments.run)
try:
    report = json.loads((run / "report.json").read_text())
except (OSError, ValueError) as error:
    sys.exit(f"FAIL no readable report.json in {run}: {error}")

lines = [
    f"Excerpt of the sign-off run of {report['name']} on the tree of commit {arguments.commit}, written by",
    "scripts/signoff_excerpt.py from the run's report.json.",
    "",
    f"verdict {report['verdict']}",
    "",
    "CHECKS",
]
# Power, IR and levels print every item and note, since they show how the hardened blocks were counted.
SHOWN_WHOLE = ("power", "ir", "levels")
for name, check in report["checks"].items():
    shown = [item for item in check["items"] if name in SHOWN_WHOLE or item["status"] not in ("pass", "n/a")]
    lines.append(f"{check['status']:<6} {name}")
    for item in shown:
        lines.append(f"         {item['status']} {item['name']}: {item.get('text', '')}")
    if name in SHOWN_WHOLE:
        lines += [f"         note: {note}" for note in check.get("notes", [])]
if report.get("not_run"):
    lines.append(f"not run: {', '.join(report['not_run'])}")

lines += ["", "FIGURES"]
figures = report.get("figures", {})
for name in FIGURES:
    if name in figures:
        value = figures[name]
        lines.append(f"{name:<28} {value:.6g}" if isinstance(value, float) else f"{name:<28} {value}")

# The worst path of each timing report that decides the slack figures.
for mode, corner, kind in (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")):
    report_file = run / "timing" / mode / corner / f"{kind}.rpt"
    if not report_file.exists():
        lines += ["", f"WORST {kind.upper()} PATH, {mode} {corner}: no report"]
        continue
    path = [line.strip() for line in report_file.read_text().splitlines()
            if line.startswith(("Startpoint", "Endpoint")) or line.strip().endswith(("(MET)", "(VIOLATED)"))]
    lines += ["", f"WORST {kind.upper()} PATH, {mode} {corner}"] + path[:3]

# The SRAMs' share of the power, per macro, since the specification states its own figures for them.
instances = run / "power" / "instances.tsv"
if instances.exists():
    macros = {}
    with instances.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith("fakeram"):
                macros.setdefault(row["cell"], []).append(float(row["total_w"]) * 1000)
    if macros:
        lines += ["", "SRAM POWER (mW per macro, from the macros' typical-only Liberty)"]
        for cell, values in sorted(macros.items()):
            lines.append(f"{cell:<28} {len(values)} macros, {min(values):.3f} to {max(values):.3f}")

# Paths through the build link are shown as the project sees them.
text = "\n".join(lines).replace(os.path.realpath("build") + "/", "build/")
print(text)
