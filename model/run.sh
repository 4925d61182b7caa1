#!/bin/bash
# Generate, compile and run one model, then judge the result.
# Usage: run.sh NAME SOURCE EXPECT [EDIT]
# EXPECT is "pass", or a pattern (grep -E) for the error that a variant must report.
set -u
name=$1
source=$2
expect=$3
edit=${4:-}
build=${BUILD:-../build/model}
limit=${LIMIT:-300}
log=$build/$name.log

mkdir -p "$build"
if [ -n "$edit" ]; then
  sed "$edit" "$source" > "$build/$name.m"
  if cmp -s "$build/$name.m" "$source"; then
    echo "$name: FAIL, the edit '$edit' changes nothing"
    exit 1
  fi
else
  cp "$source" "$build/$name.m"
fi

rumur --quiet --threads "${THREADS:-2}" ${RUMUR_FLAGS:-} --output "$build/$name.c" "$build/$name.m" || exit 1
cc ${CFLAGS:--std=gnu11 -O2 -mcx16} -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -A2 'State Space Explored' "$log" | grep 'states' | sed 's/^[[:space:]]*//')
found=$(grep -m1 -E '^[[:space:]]*(Assertion failed|invariant .* failed|deadlock|liveness)' "$log" | sed 's/^[[:space:]]*//')

# an unfinished run never passes
if [ $status -eq 124 ] || [ -z "$explored" ]; then
  echo "$name: FAIL, no result within $limit s (see $log)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if grep -q 'not hit' "$log"; then
    echo "$name: FAIL, $(grep -m1 'not hit' "$log" | sed 's/^[[:space:]]*//')"
    exit 1
  fi
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "$name: FAIL, ${found:-exit status $status} (see $log)"
    exit 1
  fi
  echo "$name: pass, $explored (wall $seconds s)"
else
  if [ $status -eq 0 ]; then
    echo "$name: FAIL, expected '$expect' but no error was found"
    exit 1
  fi
  if ! grep -qE -- "$expect" "$log"; then
    echo "$name: FAIL, expected '$expect' but found '${found:-exit status $status}'"
    exit 1
  fi
  echo "$name: fails as expected with '$expect', $explored (wall $seconds s)"
fi
