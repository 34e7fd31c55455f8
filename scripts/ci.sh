#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
CORES=${CI_CORES:-12}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "== ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== ci: $name FAILED after $((SECONDS - start)) s"
    fi
}

# Run the sign-off command and require a verdict line that is not a failure
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ]; then
        return "$status"
    fi
    grep -q '^SIGNOFF \(PASS\|PARTIAL\)' "$log"
}

mkdir -p build/ci

step "model tests" python3 -m pytest -q model/test_model.py

step "bench and mutants of cdo_top" signoff_step build/ci/top_function.log \
    signoff/cdo_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function -j "$CORES"

step "synthesis, placement and checks of cdo_tile" make ci-flow THREADS="$THREADS"

step "scan shift and four-state runs of cdo_tile" make scan-shift-cdo_tile four-state-cdo_tile THREADS="$THREADS"

step "early sign-off of the placed cdo_tile" signoff_step build/ci/tile_early.log \
    signoff/cdo_tile.toml --early build/cdo_tile/place/cdo_tile.def --out build/signoff/ci_tile_early -j "$CORES"

step "tile views and synthesis of cdo_top" make tile-views build/cdo_top/synth/synth.v THREADS="$THREADS"

step "early sign-off of the synthesized cdo_top" signoff_step build/ci/top_early.log \
    signoff/cdo_top.toml --early build/cdo_top/synth/synth.v --out build/signoff/ci_top_early -j "$CORES"

# Summarize
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
