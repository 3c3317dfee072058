#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_verdict.sh  Chain lengths and verdict of a scan shift run
# ------------------------------------------------------------------

log=$1
trace_status=$2
sim_status=$3
failed=0

if [ "$sim_status" != 0 ] || ! grep -q '^SHIFT DONE' "$log" 2>/dev/null; then
    echo "FAIL  scan shift: the simulation did not finish (exit $sim_status), see $log"
    exit 1
fi
[ "$trace_status" = 0 ] || failed=1

chains=0
while read -r _ chain _ traced _ shifted _ inverted; do
    chains=$((chains + 1))
    echo "FIGURE scan_chain${chain}_length $shifted"
    if [ "$shifted" = 0 ]; then
        echo "FAIL  scan chain $chain: scan_out never repeats scan_in"
        failed=1
    elif [ "$shifted" != "$traced" ]; then
        echo "FAIL  scan chain $chain: shifted length $shifted, traced $traced"
        failed=1
    elif [ "$inverted" != 0 ]; then
        echo "INFO  scan chain $chain: inverting"
    fi
done < <(grep '^CHAIN ' "$log")
if [ "$chains" -ne 8 ]; then
    echo "FAIL  scan shift: $chains of 8 chains reported"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "FAIL  scan shift"
    exit 1
fi
echo "PASS  scan shift: 8 chains, each pattern read back after its traced length"
