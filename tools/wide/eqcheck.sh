#!/bin/bash
set -euo pipefail

top=$DESIGN_NAME
libs=$(ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_SLVT_SS_nldm_2*.lib*)
libs="$libs $PLATFORM_DIR/lib/NLDM/fakeram7_256x256.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib"

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real folder with the inputs one below.
run=$(realpath -m "$EQCHECK_DIR")
rm -rf "$run"
mkdir -p "$run/in"

# REFERENCE
ref_args=()
for lib in $libs; do
    ref_args+=(--lib "$lib")
done
if [ -n "${SCAN_OUTPUTS:-}" ]; then
    ref_args+=(--remove-port "$SCAN_OUTPUTS")
fi
for box in ${BLACKBOXES:-}; do
    ref_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${ref_args[@]}" --findings "$run/in/ref.findings" -o "$run/in/ref.v" $VERILOG_FILES

# NETLIST
# Scan outputs exist only in the netlist, so a copy turns them into plain wires before the comparison.
if [ -n "${SCAN_OUTPUTS:-}" ]; then
    python3 - "$NETLIST" "$run/in/net.v" "$top" "$SCAN_OUTPUTS" <<'PY'
import re, sys
source, target, top, port = sys.argv[1:]
text = open(source).read()
head = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
ports = [name for name in re.split(r"\s*,\s*", head[1].strip()) if name != port]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{port}\s*;", lambda m: f"wire {m[1] or ''}{port};", text, count=1)
if count != 1:
    sys.exit(f"no output {port} in {source}")
open(target, "w").write(text)
PY
else
    cp "$NETLIST" "$run/in/net.v"
fi
cp -r "$STAGES_DIR" "$run/in/stages"

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    if [ -n "${SCAN_OUTPUTS:-}" ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $EQCHECK_THREADS"
    echo "budget_wall_s: $EQCHECK_WALL_S"
} > "$run/job.yaml"

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference.
cd "$run"
eqcheck --config job.yaml
