#!/bin/bash
# Model-check the refill protocol and the engine pipeline (make model)

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/model}
threads=${THREADS:-4}
limit=300

if ! command -v rumur > /dev/null; then
  echo "rumur is not installed (Debian package rumur)"
  exit 1
fi

mkdir -p "$build"
failed=0

check() {
  local name=$1
  shift
  local log=$build/$name.log

  if ! rumur --quiet --colour off --threads "$threads" "$@" \
         --output "$build/$name.c" "$here/$name.m"; then
    echo "$name: FAIL, rumur could not translate the model"
    failed=1
    return
  fi

  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"; then
    echo "$name: FAIL, the checker did not compile"
    failed=1
    return
  fi

  timeout --kill-after=10 "$limit" "$build/$name" > "$log" 2>&1
  local status=$?

  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "$name: FAIL, no result within $limit s (log in $log)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "$name: FAIL, exit status $status (log in $log)"
    grep -E "failed|violated|deadlock|not hit|error" "$log" | head -5
    failed=1
  else
    echo "$name: pass, $(grep -E '^[[:space:]]*[0-9]+ states' "$log" | sed 's/^[[:space:]]*//')"
  fi
}

# The pipeline's liveness is stated per search, which symmetry reduction
# would not carry from one state to its successor, so it runs unreduced.
check pipeline --symmetry-reduction off
check refill

exit $failed
