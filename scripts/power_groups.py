#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = [
    ("power_mw", "Total, as sign-off reports it"),
    ("macro_power_mw", "Macros (SRAMs at the slice, slices at the top)"),
    ("sequential_power_mw", "Registers and clock gates"),
    ("clock_power_mw", "Clock tree"),
    ("combinational_power_mw", "Logic"),
    ("leakage_power_mw", "Leakage, all cells"),
]

# Register banks and gates of the slice, by instance name. The first pattern that matches takes the instance.
BANKS = [
    ("SRAM tag macros (4)", r"u_pipeline\.g_way\[\d\]\.u_tag\.u_macro$"),
    ("SRAM bitmap macros (4)", r"u_pipeline\.g_way\[\d\]\.u_bitmap\.u_macro$"),
    ("SRAM clock gates (8)", r"u_pipeline\.g_way\[\d\]\.u_(tag|bitmap)\.u_gate\."),
    ("SRAM clock buffers (8)", r"^sram_clock_buffer_\d+$"),
    ("U window bank (u_base, u_bitmap)", r"u_pipeline\.(u_base|u_bitmap)\[|u_pipeline\.u_u_window_gate\."),
    ("U mask bank (u_psn_bit, u_upper_mask)", r"u_pipeline\.(u_psn_bit|u_upper_mask)\[|u_pipeline\.u_u_mask_gate\."),
    ("Request input station (req_data_q)", r"^req_data_q\[|^u_request_gate\."),
    ("Result word (result_word)", r"^result_word\[|^u_result_gate\."),
    ("Acknowledgment word (ack_data)", r"^ack_data\[|^u_ack_gate\."),
    ("Pass-through requests (thru_outer_req_data)", r"^thru_outer_req_data\[|^u_thru_request_gate\."),
    ("Pass-through results (thru_spine_res_data)", r"^thru_spine_res_data\[|^u_thru_result_gate\."),
    ("Pass-through acknowledgments (thru_spine_ack_data)", r"^thru_spine_ack_data\[|^u_thru_ack_gate\."),
]

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_figures(run):
    report = Path(run) / "report.json"
    if not report.is_file():
        sys.exit(f"error: no report at {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    missing = [name for name, _ in FIGURES if name not in figures]
    if missing:
        sys.exit(f"error: {report} lacks {', '.join(missing)}")
    return {name: float(figures[name]) for name, _ in FIGURES}


def read_banks(run):
    table = Path(run) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"error: no instance table at {table}")
    totals = {name: 0.0 for name, _ in BANKS}
    counts = {name: 0 for name, _ in BANKS}
    rows = table.read_text().splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        sys.exit(f"error: {table} has no header line")
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"error: {table}: unparsed line: {line}")
        name = fields[0]
        for bank, pattern in BANKS:
            if re.search(pattern, name):
                totals[bank] += float(fields[5]) * 1e3
                counts[bank] += 1
                break
    return totals, counts


def read_duty(run):
    activity = Path(run) / "activity" / "activity.tcl"
    if not activity.is_file():
        sys.exit(f"error: no activity at {activity}")
    clock = None
    macros = {}
    for line in activity.read_text().splitlines():
        match = ACTIVITY.match(line)
        if not match:
            continue
        pin = match.group(1).replace("\\", "")
        if pin == "clk":
            clock = float(match.group(2))
        elif re.search(r"u_macro\.clk$", pin):
            macros[pin] = float(match.group(2))
    if not clock or len(macros) != 8:
        sys.exit(f"error: {activity} gives the clock and {len(macros)} of 8 macro clock pins")
    duty = {}
    for kind in ("tag", "bitmap"):
        values = [rate / clock for pin, rate in macros.items() if f".u_{kind}." in pin]
        duty[kind] = (min(values), max(values), sum(values) / len(values))
    return duty


def save(args):
    figures = read_figures(args.run)
    rows = [(args.level, "figure", name, f"{value:.4f}") for name, value in figures.items()]
    if args.level == "rdt_slice":
        totals, counts = read_banks(args.run)
        rows += [(args.level, "bank", bank, f"{totals[bank]:.4f}") for bank, _ in BANKS]
    with open(args.out, "a" if Path(args.out).exists() and args.append else "w", newline="") as handle:
        writer = csv.writer(handle)
        if not args.append or handle.tell() == 0:
            writer.writerow(["level", "kind", "name", "mw"])
        writer.writerows(rows)


def report(args):
    baseline = {}
    with open(args.baseline, newline="") as handle:
        for row in csv.DictReader(handle):
            baseline[(row["level"], row["kind"], row["name"])] = float(row["mw"])
    slice_figures = read_figures(args.slice)
    top_figures = read_figures(args.top)
    totals, counts = read_banks(args.slice)
    duty = read_duty(args.slice)

    def old(level, kind, name):
        key = (level, kind, name)
        if key not in baseline:
            sys.exit(f"error: {args.baseline} has no {key}")
        return baseline[key]

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if "fakeram_256x128" not in macro_mw or "fakeram_256x64" not in macro_mw:
        sys.exit(f"error: {args.limits} sets no power.macro_mw of both SRAMs")
    wide, narrow = macro_mw["fakeram_256x128"], macro_mw["fakeram_256x64"]
    allowance = 4 * wide + 4 * narrow

    lines = [
        "Power by group",
        "==============",
        "",
        "This note is generated by ``scripts/power_groups.py`` (``make power-groups``)",
        "from sign-off's power reports of the runs named below, beside the figures",
        f"of release 1.0 saved in ``{args.baseline}``. Sign-off's power check runs",
        "the bench's workload on the final netlist at TT and charges each SRAM the",
        "energy of its view for every edge at its clock pin.",
        "",
        f"- slice run: ``{args.slice}``",
        f"- top run: ``{args.top}``",
        "",
        "SRAM clock duty",
        "---------------",
        "",
        "Edges at each macro's clock pin per clock cycle in the workload:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Macro type",
        "     - Least",
        "     - Most",
        "     - Mean",
    ]
    for kind, label in (("tag", "256x64 (tags)"), ("bitmap", "256x128 (bitmaps)")):
        low, high, mean = duty[kind]
        lines += [f"   * - {label}", f"     - {low:.1%}", f"     - {high:.1%}", f"     - {mean:.1%}"]
    lines += ["", "Figures by level", "----------------", "",
              f"Sign-off's figures in mW. Release {args.release}'s slice IR run adds the",
              f"specification's SRAM figures at its clock, {wide:g} mW to each 256x128 and",
              f"{narrow:g} mW to each 256x64 macro ({allowance:.2f} mW a slice, from",
              f"``{args.limits}``), and that allowance is part of sign-off's total",
              "and macro figures. The workload row takes it out again, so that it",
              "compares with release 1.0.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Group", "     - Slice 1.0", f"     - Slice {args.release}", "     - Top 1.0",
              f"     - Top {args.release}"]
    for name, label in FIGURES:
        lines += [f"   * - {label}",
                  f"     - {old('rdt_slice', 'figure', name):.2f}", f"     - {slice_figures[name]:.2f}",
                  f"     - {old('plaster_rdt', 'figure', name):.2f}", f"     - {top_figures[name]:.2f}"]
    slice_workload = slice_figures["power_mw"] - allowance
    top_workload = top_figures["power_mw"] - 4 * allowance
    lines += ["   * - Workload power, without the IR allowance",
              f"     - {old('rdt_slice', 'figure', 'power_mw'):.2f}", f"     - {slice_workload:.2f}",
              f"     - {old('plaster_rdt', 'figure', 'power_mw'):.2f}", f"     - {top_workload:.2f}"]
    lines += ["", "Gated banks of the slice", "------------------------", "",
              "Each bank's registers and gate, from the instance tables (mW). The SRAM",
              "rows hold each macro's own power from its view, without the IR allowance.",
              "The request input and the three pass-through stations stay ungated",
              "(doc/plan.rst, RTL freeze) and are listed for comparison.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Bank", "     - Release 1.0", f"     - Release {args.release}", "     - Saved"]
    for bank, _ in BANKS:
        before = old("rdt_slice", "bank", bank)
        lines += [f"   * - {bank}", f"     - {before:.3f}", f"     - {totals[bank]:.3f}",
                  f"     - {before - totals[bank]:.3f}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}: slice {slice_workload:.2f} mW, top {top_workload:.2f} mW of workload power")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    saving = commands.add_parser("save")
    saving.add_argument("run")
    saving.add_argument("level", choices=["rdt_slice", "plaster_rdt"])
    saving.add_argument("out")
    saving.add_argument("--append", action="store_true")
    reporting = commands.add_parser("report")
    reporting.add_argument("--slice", required=True)
    reporting.add_argument("--top", required=True)
    reporting.add_argument("--baseline", required=True)
    reporting.add_argument("--out", required=True)
    reporting.add_argument("--limits", required=True, help="the slice's limits file with power.macro_mw")
    reporting.add_argument("--release", required=True, help="the release of the runs, as the tables name it")
    args = parser.parse_args()
    save(args) if args.command == "save" else report(args)


if __name__ == "__main__":
    main()
