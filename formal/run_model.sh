#!/bin/sh
# usage: run_model.sh MODEL VARIANT EXPECT BUILD_DIR
# EXPECT is "pass" or a text that the failure report must contain
set -u
model=$1
variant=$2
expect=$3
build=$4
threads=${THREADS:-2}
limit=${LIMIT:-300}
name=${model}_v${variant}

mkdir -p "$build"
sed "s/^  VARIANT: 0;/  VARIANT: ${variant};/" "$(dirname "$0")/${model}.m" > "$build/$name.m"
grep -q "^  VARIANT: ${variant};" "$build/$name.m" || { echo "$name: FAIL (no VARIANT line)"; exit 1; }
rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" || { echo "$name: FAIL (rumur)"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: FAIL (cc)"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL (time limit of ${limit} s)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: PASS ($states states, $seconds s)"
    exit 0
  fi
  echo "$name: FAIL (expected no error, see $build/$name.log)"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$build/$name.log" && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: PASS, fails as expected with \"$expect\" ($states states, $seconds s)"
  exit 0
fi
echo "$name: FAIL (expected an error with \"$expect\", see $build/$name.log)"
exit 1
