#!/bin/sh
# ------------------------------------------------------------------
# check_model.sh  Build and run one Murphi model variant
# ------------------------------------------------------------------
# usage: check_model.sh MODEL NAME EXPECT [SED_EXPRESSION ...]
# EXPECT is "pass" or the text of the error that the variant must report.

set -u
model=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-../build/model}
threads=${MODEL_THREADS:-4}
# A run that must fail stops at the first error that any thread finds, so
# with more threads it may report another error than the one expected.
# One thread searches breadth first and always finds the same one.
if [ "$expect" != pass ]; then
    threads=1
fi
limit=${MODEL_LIMIT:-300}
mkdir -p "$build"

# Variant source
cp "$model" "$build/$name.m" || exit 1
for expression in "$@"; do
    sed -i "$expression" "$build/$name.m" || exit 1
done

# Verifier
rumur --quiet --deadlock-detection off --threads "$threads" \
      --output "$build/$name.c" "$build/$name.m" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# Run
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result after $limit s"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "PASS $name: $states states, $seconds s"
        exit 0
    fi
    echo "FAIL $name: see $build/$name.log"
    exit 1
fi
if grep -q "$expect" "$build/$name.log"; then
    echo "PASS $name: counterexample found as expected ($expect), $states states, $seconds s"
    exit 0
fi
echo "FAIL $name: expected \"$expect\", see $build/$name.log"
exit 1
