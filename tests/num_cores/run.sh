#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/num_cores}
mkdir -p "$build"
rtl=${RTL:-"rtl/hpe_pkg.sv $(ls rtl/*.sv | grep -v '/hpe_pkg.sv$')"}
models="macros/fakeram7_64x256.v macros/fakeram7_128x64.v macros/fakeram7_256x32.v macros/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.v"
bench="model/hpe_model_pkg.sv tb/hpe_tb_pkg.sv tb/hpe_tb_ring.sv"
passed=0
failed=0

for n in 2 5; do
  verilator --binary --timing -Wno-fatal --top-module hpe_num_cores_tb --timescale 1ns/1ps -j 4 \
    -GN=$n --Mdir "$build/n$n" -o sim $rtl $models tb/hpe_tb_ring.sv tests/num_cores/hpe_num_cores_tb.sv \
    > "$build/n$n.build.log" 2>&1 || { echo "N = $n: build failed, see $build/n$n.build.log"; failed=$((failed + 1)); continue; }
  "$build/n$n/sim" | tee "$build/n$n.log" | grep -E "^N = |ERROR"
  if tail -n 5 "$build/n$n.log" | grep -q '^PASS$'; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

# The project's bench at N = 2, for the runs that do not assume four cores.
# Its engine is instantiated with the default core count, so a copy of the
# bench passes its own NUM_CORES on. The bench is built without optimization,
# which builds in a seventh of the time and costs little in these short runs.
n=2
sed 's/^  hpe dut (/  hpe #(.NUM_CORES(NUM_CORES)) dut (/' tb/hpe_tb.sv > "$build/hpe_tb.sv"
if ! grep -q 'hpe #(.NUM_CORES(NUM_CORES)) dut' "$build/hpe_tb.sv"; then
  echo "N = $n: the engine's instance was not found in tb/hpe_tb.sv"
  failed=$((failed + 1))
elif ! verilator --binary --timing -Wno-fatal --top-module hpe_tb --timescale 1ns/1ps -j 4 -CFLAGS -O0 \
    -GNUM_CORES=$n --Mdir "$build/tb_n$n" -o sim $rtl $models $bench "$build/hpe_tb.sv" \
    > "$build/tb_n$n.build.log" 2>&1; then
  echo "N = $n: bench build failed, see $build/tb_n$n.build.log"
  failed=$((failed + 1))
else
  for test in reset_edges jumps; do
    "$build/tb_n$n/sim" +test=$test > "$build/tb_n$n.$test.log" 2>&1 || true
    result=$(grep -v '^- ' "$build/tb_n$n.$test.log" | tail -n 1)
    echo "N = $n, +test=$test: $result"
    if [ "$result" = "BENCH PASS" ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done
fi

echo "num_cores: $passed passed, $failed failed"
[ $failed -eq 0 ]
