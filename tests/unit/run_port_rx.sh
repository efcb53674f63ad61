#!/bin/sh
# Port receive side unit test
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rx/port_rx}
eb_depth=${EB_DEPTH:-8}
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module swc_port_rx_tb -GEB_DEPTH=$eb_depth \
  --Mdir "$build/obj" -o sim \
  "$root/rtl/common/swc_pkg.sv" "$root/rtl/common/swc_sync2.sv" \
  "$root/rtl/common/swc_reset_sync.sv" "$root/rtl/common/swc_clock_gate.sv" \
  "$root/tests/unit/icg_model.sv" \
  "$root/rtl/port/swc_elastic_buffer.sv" "$root/rtl/port/swc_lane_rx.sv" \
  "$root/rtl/port/swc_lane_align.sv" "$root/rtl/port/swc_rx_link.sv" \
  "$root/rtl/port/swc_route_lookup.sv" "$root/rtl/port/swc_ingress_ctrl.sv" \
  "$root/rtl/port/swc_port_rx.sv" "$root/tests/unit/swc_port_rx_tb.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/obj/sim" +seed=${SEED:-1} > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "PORT RX TEST PASS" "$build/run.log" && ! grep -q -E "%Error|Assertion failed" "$build/run.log"
