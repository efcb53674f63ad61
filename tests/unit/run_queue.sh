#!/bin/sh
# Queue manager unit test, run from the repository root

: "${SIMULATOR:?the simulator command comes from make unit}"
log=${BUILD_DIR:-build/unit}/run_queue.log
mkdir -p "$(dirname "$log")"

$SIMULATOR sim rtl/top/swc_queue_mgr.sv tests/unit/swc_queue_mgr_tb.sv --top swc_queue_mgr_tb > "$log" 2>&1
grep -E "CHECK|BENCH" "$log"
tail -n 1 "$log" | grep -q "BENCH PASS"
