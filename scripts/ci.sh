#!/bin/bash
# usage: scripts/ci.sh THREADS
set -u
cd "$(dirname "$0")/.."
threads=${1:-8}
rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > build/ci/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee build/ci/$name.result
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
      tail -15 build/ci/$name.log | sed 's/^/    /'
    } | tee build/ci/$name.result
  fi
}

# FUNCTION
# The bench, its coverage and mutants run beside the flow, on four threads.
(
  step bench make bench THREADS=4
  step bench-b1 make bench-b1 THREADS=4
  step b1-cases-on-a0 make b1-cases-on-a0 THREADS=4
  step b1-cases-on-a0-bad make b1-cases-on-a0-bad THREADS=4
  step reset-x make reset-x THREADS=4
  step num-cores make num-cores
  step flow-table-tests make flow-table-tests THREADS=4
) &
function_group=$!

# FLOW AT FULL SIZE
step route make route THREADS=$threads
step check-route make check-route THREADS=$threads
step check-route-bad make check-route-bad
step equivalence make equivalence-routed THREADS=$threads
step early make early
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step check-slvt make check-slvt
step check-slvt-bad make check-slvt-bad
step scan-shift make scan-shift THREADS=$threads
step scan-shift-bad make scan-shift-bad THREADS=$threads
step cell-classes-bad make cell-classes-bad
step spare-reach make spare-reach
step spare-reach-bad make spare-reach-bad

# SECOND REVISION
# The hold and slew change order on the routed database, its limits and its
# equivalence to the RTL
step b0 make b0 THREADS=$threads
step eco-report make eco-report
step eco-report-bad make eco-report-bad
step equivalence-b0 make equivalence-b0 THREADS=$threads

# THIRD REVISION
# The metal-only change of function on the second revision, its masks and
# its equivalence to its patched RTL
step b1 make b1 THREADS=$threads
step m1-vias make m1-vias
step scan-shift-b1 make scan-shift NETLIST=build/hpe/b1/hpe.v SCAN_SHIFT=build/hpe/scan_shift_b1 THREADS=$threads
step m1-vias-bad make m1-vias-bad
step equivalence-b1 make equivalence-b1 THREADS=$threads

wait $function_group

# SUMMARY
passed=$(grep -l "^PASS" build/ci/*.result | wc -l)
failed=$(grep -l "^FAIL" build/ci/*.result | wc -l)
echo "failed steps: $(grep -l "^FAIL" build/ci/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
