#!/bin/sh
# Run one Murphi model
#
# check.sh NAME SOURCE BUILD_DIR EXPECT DEADLOCK [SED_SCRIPT]
# EXPECT is "pass", or the text of the error that the run must end with.
set -u

name=$1
source=$2
build=$3
expect=$4
deadlock=$5
edit=${6:-}
limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$build"
model="$build/$name.m"
log="$build/$name.log"

# apply the variant's edit and make sure it changed the model
if [ -n "$edit" ]; then
    sed "$edit" "$source" > "$model"
    if cmp -s "$source" "$model"; then
        echo "$name: FAIL, the edit '$edit' matched nothing"
        exit 1
    fi
else
    cp "$source" "$model"
fi

echo "$name: generating and compiling"
rumur --quiet --threads 2 --pack-state off --deadlock-detection "$deadlock" \
    --colour off --output "$build/$name.c" "$model" || { echo "$name: FAIL, rumur"; exit 1; }
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: FAIL, gcc"; exit 1; }

echo "$name: checking (limit ${limit} s)"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, timed out after ${limit} s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
        echo "$name: PASS, ${states} states in ${seconds} s"
        exit 0
    fi
    grep -m1 -A2 "error trace for" "$log"
    echo "$name: FAIL, see $log"
    exit 1
fi

# a variant must fail, and with the expected error
if [ "$status" -ne 0 ] && grep -A2 "error trace for" "$log" | grep -q "$expect"; then
    echo "$name: FAILS AS EXPECTED ($expect) after ${states:-?} states in ${seconds} s"
    exit 0
fi
grep -m1 -A2 "error trace for" "$log"
echo "$name: FAIL, expected the error '$expect', see $log"
exit 1
