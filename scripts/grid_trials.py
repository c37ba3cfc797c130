#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

# TRIALS
# Each trial is a list of exact edits to flow/top/grid.tcl. An edit that no longer matches stops the run, so a trial
# never silently falls back to the shipped grid.
M9_SHIPPED = """add_pdn_stripe -grid core -layer M9 -width $UPPER_STRAP_WIDTH \\
  -spacing [expr {$upper_pitch / 2 - $UPPER_STRAP_WIDTH}] \\
  -pitch $upper_pitch -offset 2.0 -extend_to_boundary"""
M8_SHIPPED = """add_pdn_stripe -grid core -layer M8 -width $UPPER_STRAP_WIDTH \\
  -spacing [expr {$upper_pitch / 2 - $UPPER_STRAP_WIDTH}]"""
FEED_WIDTH = "set strap_width [ord::microns_to_dbu $UPPER_STRAP_WIDTH]"
FEED_X = "      set x [ord::dbu_to_microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]\n"

# With M9 at one slice strap pitch, only every other strap of each net gets feed points, so the chip's feed pitch
# stays what the shipped grid assumes.
FEED_EVERY_OTHER = FEED_X + """      set column [expr {round(($x - 2.0 - ($net_name eq "VSS" ? $m9_pitch / 2 : 0)) / $m9_pitch)}]
      if {$column % 2 != 0} continue
"""


def m9_at_strap_pitch(width):
    return [
        (M9_SHIPPED, f"""set m9_pitch [ord::dbu_to_microns $m6_pitch]
add_pdn_stripe -grid core -layer M9 -width {width} \\
  -spacing [expr {{$m9_pitch / 2 - {width}}}] \\
  -pitch $m9_pitch -offset 2.0 -extend_to_boundary"""),
        (FEED_WIDTH, f"set strap_width [ord::microns_to_dbu {width}]"),
        (FEED_X, FEED_EVERY_OTHER),
    ]


def m8_width(width):
    return [(M8_SHIPPED, f"""add_pdn_stripe -grid core -layer M8 -width {width} \\
  -spacing [expr {{$upper_pitch / 2 - {width}}}]""")]


def m9_width(width):
    return [
        (M9_SHIPPED, M9_SHIPPED.replace("$UPPER_STRAP_WIDTH", str(width))),
        (FEED_WIDTH, f"set strap_width [ord::microns_to_dbu {width}]"),
    ]


TRIALS = {
    "shipped": [],
    "m9_strap_pitch": m9_at_strap_pitch(1.6),
    "wide_straps": m8_width(2.0) + m9_width(2.0),
    "m9_strap_pitch_wide": m8_width(2.0) + m9_at_strap_pitch(1.7),
}


def make_flow(flow, out, edits):
    copy = out / "flow"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(flow, copy)
    grid = copy / "top" / "grid.tcl"
    text = grid.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"FAIL {out.name}: an edit matches {text.count(old)} places of flow/top/grid.tcl:\n{old}")
        text = text.replace(old, new)
    grid.write_text(text)
    return grid


def run(command, env, log):
    with open(log, "w") as output:
        return subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="the top's floorplan database")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ir-env", action="append", default=[], help="NAME=VALUE for scripts/ir_top.tcl")
    parser.add_argument("trials", nargs="*", default=list(TRIALS))
    args = parser.parse_args()

    pnr = os.environ["PNR"].split()
    root = pathlib.Path(args.out)
    results = []
    for name in args.trials:
        out = root / name
        out.mkdir(parents=True, exist_ok=True)
        for stale in ("ir_top.txt", "power_sources.toml", "plaster_rdt.def"):
            (out / stale).unlink(missing_ok=True)
        grid = make_flow(pathlib.Path(args.flow), out, TRIALS[name])

        env = dict(os.environ, INPUT_DB=args.floorplan, RESULTS_DIR=str(out))
        status = run(pnr + ["-log", str(out / "grid.log"), str(grid)], env, out / "grid.txt")
        if status != 0 or not (out / "plaster_rdt.def").exists():
            sys.exit(f"FAIL {name}: the grid stage stopped (status {status}), see {out / 'grid.log'}")

        env = dict(os.environ, DEF_FILE=str(out / "plaster_rdt.def"), SOURCES_FILE=str(out / "power_sources.toml"),
                   OUT_DIR=str(out), LOADS="abstract", POWER_MAP="none", SLICE_POWER_SCALE="1")
        env.update(item.split("=", 1) for item in args.ir_env)
        command = ["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", "-log", str(out / "ir_top.log"),
                   "scripts/ir_top.tcl"]
        status = run(["timeout", "1800"] + command, env, out / "output.txt")
        verdict = out / "ir_top.txt"
        if not verdict.exists():
            sys.exit(f"FAIL {name}: the IR run stopped (status {status}), see {out / 'output.txt'}")
        figures = dict(re.findall(r"^\S+ (VDD|VSS) drop [0-9.]+ mV, ([0-9.]+) %", verdict.read_text(), re.M))
        if set(figures) != {"VDD", "VSS"}:
            sys.exit(f"FAIL {name}: {verdict} holds no drop for each net")
        feeds = len(re.findall(r'\["M9"', (out / "power_sources.toml").read_text()))
        results.append((name, figures["VDD"], figures["VSS"], feeds))

    print(f"{'trial':22} {'VDD %':>8} {'VSS %':>8} {'feeds':>6}")
    for name, vdd, vss, feeds in results:
        print(f"{name:22} {vdd:>8} {vss:>8} {feeds:>6}")


if __name__ == "__main__":
    main()
