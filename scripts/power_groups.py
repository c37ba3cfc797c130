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

# The wide-tag derivative keeps the four ways' tags in one macro behind one gate; its other banks are 2.0's. Each
# row names the bank of the baseline that it compares with.
WIDE_BANKS = [
    ("SRAM tag macro (1, 256x256)", r"u_pipeline\.u_tag_store\.u_tag\.u_macro$", "SRAM tag macros (4)"),
    ("SRAM bitmap macros (4)", r"u_pipeline\.g_way\[\d\]\.u_bitmap\.u_macro$", "SRAM bitmap macros (4)"),
    ("SRAM clock gates (5)", r"u_pipeline\.(g_way\[\d\]\.u_bitmap|u_tag_store\.u_tag)\.u_gate\.", "SRAM clock gates (8)"),
    ("SRAM clock buffers (5)", r"^sram_clock_buffer_\d+$", "SRAM clock buffers (8)"),
] + [(name, pattern, name) for name, pattern in BANKS[4:]]
VARIANTS = {
    "2.0": {"banks": [(name, pattern, name) for name, pattern in BANKS], "macros": 8, "tag": "fakeram_256x64",
            "tag_label": "256x64 (tags)", "tags": 4, "allowance_source": "specification's SRAM figures"},
    "wide": {"banks": WIDE_BANKS, "macros": 5, "tag": "fakeram7_256x256", "tag_label": "256x256 (tags)", "tags": 1,
             "allowance_source": "SRAM figures of its limits (the 256x256 one derived, doc/plan.rst)"},
}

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


def read_banks(run, banks=None):
    banks = banks or [(name, pattern, name) for name, pattern in BANKS]
    table = Path(run) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"error: no instance table at {table}")
    totals = {name: 0.0 for name, _, _ in banks}
    counts = {name: 0 for name, _, _ in banks}
    rows = table.read_text().splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        sys.exit(f"error: {table} has no header line")
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"error: {table}: unparsed line: {line}")
        name = fields[0]
        for bank, pattern, _ in banks:
            if re.search(pattern, name):
                totals[bank] += float(fields[5]) * 1e3
                counts[bank] += 1
                break
    return totals, counts


def read_duty(run, expected=8):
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
    if not clock or len(macros) != expected:
        sys.exit(f"error: {activity} gives the clock and {len(macros)} of {expected} macro clock pins")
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
    variant = VARIANTS[args.variant]
    totals, counts = read_banks(args.slice, variant["banks"])
    duty = read_duty(args.slice, variant["macros"])

    def old(level, kind, name):
        key = (level, kind, name)
        if key not in baseline:
            sys.exit(f"error: {args.baseline} has no {key}")
        return baseline[key]

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if "fakeram_256x128" not in macro_mw or variant["tag"] not in macro_mw:
        sys.exit(f"error: {args.limits} sets no power.macro_mw of both SRAMs")
    wide, narrow = macro_mw["fakeram_256x128"], macro_mw[variant["tag"]]
    allowance = 4 * wide + variant["tags"] * narrow

    lines = [
        "Power by group",
        "==============",
        "",
        "This note is generated by ``scripts/power_groups.py`` (``make power-groups``)",
        "from sign-off's power reports of the runs named below, beside the figures",
        f"of release {args.baseline_release} saved in ``{args.baseline}``. Sign-off's power check runs",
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
    for kind, label in (("tag", variant["tag_label"]), ("bitmap", "256x128 (bitmaps)")):
        low, high, mean = duty[kind]
        lines += [f"   * - {label}", f"     - {low:.1%}", f"     - {high:.1%}", f"     - {mean:.1%}"]
    lines += ["", "Figures by level", "----------------", "",
              f"Sign-off's figures in mW. Release {args.release}'s slice IR run adds the",
              variant["allowance_source"] + f" at its clock, {wide:g} mW to each 256x128 and",
              f"{narrow:g} mW to each {variant['tag_label'].split()[0]} macro ({allowance:.2f} mW a slice, from",
              f"``{args.limits}``), and that allowance is part of sign-off's total",
              "and macro figures. The workload row takes it out again, so that it",
              f"compares with release {args.baseline_release}.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Group", f"     - Slice {args.baseline_release}", f"     - Slice {args.release}",
              f"     - Top {args.baseline_release}",
              f"     - Top {args.release}"]
    for name, label in FIGURES:
        lines += [f"   * - {label}",
                  f"     - {old('rdt_slice', 'figure', name):.2f}", f"     - {slice_figures[name]:.2f}",
                  f"     - {old('plaster_rdt', 'figure', name):.2f}", f"     - {top_figures[name]:.2f}"]
    slice_workload = slice_figures["power_mw"] - allowance
    top_workload = top_figures["power_mw"] - 4 * allowance
    base = args.baseline_allowance
    lines += ["   * - Workload power, without the IR allowance",
              f"     - {old('rdt_slice', 'figure', 'power_mw') - base:.2f}", f"     - {slice_workload:.2f}",
              f"     - {old('plaster_rdt', 'figure', 'power_mw') - 4 * base:.2f}", f"     - {top_workload:.2f}"]
    lines += ["", "Gated banks of the slice", "------------------------", "",
              "Each bank's registers and gate, from the instance tables (mW). The SRAM",
              "rows hold each macro's own power from its view, without the IR allowance.",
              "The request input and the three pass-through stations stay ungated",
              "(doc/plan.rst, RTL freeze) and are listed for comparison.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Bank", f"     - Release {args.baseline_release}", f"     - Release {args.release}", "     - Saved"]
    for bank, _, key in variant["banks"]:
        before = old("rdt_slice", "bank", key)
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
    reporting.add_argument("--baseline-release", default="1.0", help="the release of the baseline figures")
    reporting.add_argument("--baseline-allowance", type=float, default=0.0,
                           help="the SRAM allowance a slice in the baseline's power figures, in mW")
    reporting.add_argument("--variant", default="2.0", choices=sorted(VARIANTS), help="the SRAM organization of the runs")
    args = parser.parse_args()
    save(args) if args.command == "save" else report(args)


if __name__ == "__main__":
    main()
