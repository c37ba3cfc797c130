#!/bin/bash
set -uo pipefail

top=$DESIGN_NAME
libs=$(ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_SLVT_SS_nldm_2*.lib*)
libs="$libs $PLATFORM_DIR/lib/NLDM/fakeram7_256x256.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib"

run=$(realpath -m "$EQCHECK_DIR")
rm -rf "$run"
mkdir -p "$run/in"
cp "$REFERENCE" "$run/in/reference.v" || { echo "FAIL missing input: $REFERENCE"; exit 1; }
cp "$CANDIDATE" "$run/in/candidate.v" || { echo "FAIL missing input: $CANDIDATE"; exit 1; }

# JOB
# Registers are paired by name and compared from the first frame.
{
    echo "input_paths: ['in/reference.v', 'in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "registers: paired"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $EQCHECK_THREADS"
    echo "budget_wall_s: $EQCHECK_WALL_S"
} > "$run/job.yaml"

# PROOF
cd "$run"
start=$(date +%s)
timeout $((EQCHECK_WALL_S + 60)) eqcheck --config job.yaml
status=$?
echo "checker exit $status after $(( $(date +%s) - start )) s"

# Only exit 0 is a proof. Exit 2 (no answer) and a time-out fail like a difference.
case $status in
    0) echo "PROOF equal" ;;
    1) echo "FAIL the netlists differ"; exit 1 ;;
    *) echo "FAIL no proof (checker exit $status)"; exit 1 ;;
esac
