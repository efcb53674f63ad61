#!/bin/sh
# Elastic buffer unit test at every accepted depth
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rx/eb}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"
status=0
for depth in 6 8 10 12; do
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module swc_elastic_buffer_tb -GDEPTH=$depth \
    --Mdir "$build/obj_$depth" -o sim \
    "$root/rtl/common/swc_pkg.sv" "$root/rtl/common/swc_sync2.sv" \
    "$root/rtl/common/swc_clock_gate.sv" "$root/tests/unit/icg_model.sv" \
    "$root/rtl/port/swc_elastic_buffer.sv" "$root/tests/unit/swc_elastic_buffer_tb.sv" \
    > "$build/build_$depth.log" 2>&1
  for seed in $seeds; do
    log="$build/run_${depth}_$seed.log"
    "$build/obj_$depth/sim" +seed=$seed > "$log" 2>&1 || true
    if grep -q "EB TEST PASS" "$log" && ! grep -q -E "%Error|Assertion failed" "$log"; then
      echo "depth $depth seed $seed: pass ($(grep '^DEPTH' "$log"))"
    else
      echo "depth $depth seed $seed: FAIL (see $log)"
      status=1
    fi
  done
done
exit $status
