#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci_steps.sh  Run the CI steps and count them
# ------------------------------------------------------------------

set -u
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0

for step in "$@"; do
    echo "=== $step"
    start=$(date +%s)
    if make "$step" > "$build/ci/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    tail -25 "$build/ci/$step.log"
    echo "$result  $step  $(( $(date +%s) - start )) s"
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
