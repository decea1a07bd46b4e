#!/bin/bash
# usage: scripts/signoff.sh JOBS [--record] [--release]
set -u
cd "$(dirname "$0")/.."
threads=${1:-8}
shift
flags="$*"
rm -rf build/signoff_own
mkdir -p build/signoff_own
failed=0

# SIGN-OFF COMMAND
# One whole run for each revision, one after the other, after the GDS and
# the views of all three are built.
for config in hpe hpe_b0 hpe_b1; do
  start=$SECONDS
  signoff run signoff/$config.toml -j "$threads" $flags --out build/signoff/$config \
    > build/signoff_own/$config.log 2>&1
  verdict=$(tail -1 build/signoff_own/$config.log)
  echo "$config: $verdict ($((SECONDS - start)) s)"
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

# OWN SCRIPTS
own() {
  local name=$1
  shift
  if "$@" > "build/signoff_own/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name, last lines of build/signoff_own/$name.log:"
    tail -10 "build/signoff_own/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}
for target in scan-shift reset-x check-slvt check-floorplan clock-report cell-classes; do
  own "$target" make "$target"
done
own scan-shift-b0 make scan-shift NETLIST=build/hpe/b0/hpe.v SCAN_SHIFT=build/hpe/scan_shift_b0
own check-slvt-b0 python3 scripts/check_slvt.py build/hpe/b0/hpe.def
own eco-report make eco-report
own equivalence-b0 make equivalence-b0
own scan-shift-b1 make scan-shift NETLIST=build/hpe/b1/hpe.v SCAN_SHIFT=build/hpe/scan_shift_b1
own check-slvt-b1 python3 scripts/check_slvt.py build/hpe/b1/hpe.def
own equivalence-b1 make equivalence-b1
own m1-vias make m1-vias
own spare-reach make spare-reach
own extraction-agreement make extraction-agreement
own extraction-agreement-before make extraction-agreement-before

echo "$failed failing"
[ "$failed" -eq 0 ]
