#!/bin/bash
# usage: scripts/signoff.sh THREADS
set -u
cd "$(dirname "$0")/.."
threads=${1:-8}
rm -rf build/signoff_own
mkdir -p build/signoff_own
failed=0

# SIGN-OFF COMMAND
# One whole run, after the views and the GDS are built.
signoff run signoff/hpe.toml -j "$threads" --out build/signoff/hpe > build/signoff_own/signoff.log 2>&1
verdict=$(tail -1 build/signoff_own/signoff.log)
echo "$verdict"
case "$verdict" in
  "SIGNOFF PASS"*) ;;
  *) failed=$((failed + 1)) ;;
esac

# OWN SCRIPTS
for target in scan-shift reset-x check-slvt check-floorplan clock-report; do
  if make "$target" THREADS="$threads" > "build/signoff_own/$target.log" 2>&1; then
    echo "PASS $target"
  else
    echo "FAIL $target, last lines of build/signoff_own/$target.log:"
    tail -10 "build/signoff_own/$target.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

echo "$failed failing"
[ "$failed" -eq 0 ]
