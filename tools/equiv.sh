#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

top=$1
work=$2
netlist=$3
stages=$4
clocks=$5
shift 5
sources=("$@")

# Run in the real folder, with the inputs one folder below it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"

# Take the scan outputs off a copy of a netlist with stitched chains
# The reference ties them low, and the chains only shift while scan_en is high.
remove_ports=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
    remove_ports+=(--remove-port "$port")
    python3 - "$work/in/netlist.v" "$port" <<'PYTHON'
import re
import sys

path, port = sys.argv[1:]
text = open(path).read()
text = re.sub(rf"(module\s+\w+\s*\([^;]*?)\b{re.escape(port)}\b\s*,?", r"\1", text, count=1)
text = re.sub(r",(\s*)\);", r"\1);", text, count=1)
text = re.sub(rf"^(\s*)output(\s+(\[[^]]*\])?\s*{re.escape(port)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
open(path, "w").write(text)
PYTHON
done
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

# Write the reference from the RTL
libraries=$(tclsh <<<'source flow/platform.tcl; puts [join $liberty_files(SS) " "]')
lib_flags=()
for lib in $libraries; do
    lib_flags+=(--lib "$lib")
done
echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" "${lib_flags[@]}" "${remove_ports[@]}" --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"
touch "$work/in/ref.v.boxes"

# Write the job
clock_list=$(sed "s/\([^,]*\)/'\1'/g" <<<"$clocks")
lib_list=$(sed "s/\([^ ]*\)/'\1'/g; s/ /, /g" <<<"$libraries")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clock_list]"
    if [[ "$clocks" == *,* ]]; then
        echo "control_rule: off"
    fi
    if [ -n "${EQUIV_CONSTANTS:-}" ]; then
        echo "constants: {$EQUIV_CONSTANTS}"
    fi
    if [ -d "$work/in/stages" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "threads: $THREADS"
    echo "budget_wall_s: ${EQUIV_BUDGET_S:-1800}"
    echo "report_json: report.json"
} > "$work/job.yaml"

# Prove
echo "equiv: proving $netlist against the RTL of $top"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, eqcheck ended with $status (0 is the only pass)"
    exit 1
fi
echo "equiv: PASS"
