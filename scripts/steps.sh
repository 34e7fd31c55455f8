# Step runner for the CI and sign-off scripts

# Run from the project's root, with the logs in build/$run_name
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."
mkdir -p "build/$run_name"

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "== $run_name: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $run_name: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $run_name: $name FAILED after $((SECONDS - start)) s"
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

# Print the failed steps and the count, and fail if any step failed
summarize() {
    local name
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$run_name: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
