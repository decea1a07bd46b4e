#!/bin/bash
# usage: scripts/ci.sh THREADS
set -u
cd "$(dirname "$0")/.."
threads=${1:-8}
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -15 build/ci/$name.log | sed 's/^/    /'
  fi
}

# FUNCTION
step bench make bench THREADS=$threads
step reset-x make reset-x THREADS=$threads
step num-cores make num-cores
step flow-table-tests make flow-table-tests THREADS=4

# FLOW AT FULL SIZE
step place make place THREADS=$threads
step equivalence make equivalence-placed THREADS=$threads
step early make early
step check-slack make check-slack
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step check-slvt make check-slvt
step check-slvt-bad make check-slvt-bad

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
