#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/num_cores}
mkdir -p "$build"
rtl="rtl/hpe_pkg.sv $(ls rtl/*.sv | grep -v '/hpe_pkg.sv$')"
models="macros/fakeram7_64x256.v macros/fakeram7_128x64.v macros/fakeram7_256x32.v macros/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.v"
status=0

for n in 2 5; do
  verilator --binary --timing -Wno-fatal --top-module hpe_num_cores_tb --timescale 1ns/1ps -j 4 \
    -GN=$n --Mdir "$build/n$n" -o sim $rtl $models tb/hpe_tb_ring.sv tests/num_cores/hpe_num_cores_tb.sv \
    > "$build/n$n.build.log" 2>&1 || { echo "N = $n: build failed, see $build/n$n.build.log"; status=1; continue; }
  "$build/n$n/sim" | tee "$build/n$n.log" | grep -E "^N = |ERROR"
  tail -n 5 "$build/n$n.log" | grep -q '^PASS$' || status=1
done

[ $status -eq 0 ] && echo "num_cores: 2 passed, 0 failed" || echo "num_cores: failed"
exit $status
