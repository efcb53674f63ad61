#!/bin/sh
# Switch core unit benches, first-word latency and queue model cases
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/core}
seeds=${SEEDS:-"1 2 3"}
tests=${TESTS:-"random linerate short features bound"}
cases=${CASES:-"q3 q4 q5 q6 q7 q8 q9 q10"}
mkdir -p "$build"
sources="$root/rtl/common/swc_pkg.sv $root/rtl/common/swc_bank_ram.sv $root/rtl/common/swc_slot_ram.sv
  $root/rtl/common/swc_clock_gate.sv $root/tests/unit/icg_model.sv
  $root/rtl/macros/fakeregfile_128x64.sv $root/rtl/macros/fakeregfile_64x64.sv
  $root/rtl/top/swc_pipe_reg.sv $root/rtl/top/swc_bank_sched.sv $root/rtl/top/swc_write_xbar.sv
  $root/rtl/top/swc_read_xbar.sv $root/rtl/top/swc_skid.sv $root/rtl/top/swc_admission.sv
  $root/rtl/top/swc_free_map.sv $root/rtl/top/swc_write_port.sv $root/rtl/top/swc_read_port.sv
  $root/rtl/top/swc_queue_mgr.sv $root/rtl/top/swc_switch_core.sv"
status=0

check() {
  if grep "BENCH" "$1" | tail -n 1 | grep -q "BENCH PASS" && ! grep -q -E "BENCH FAIL|%Error" "$1"; then
    echo "$2: pass"
  else
    echo "$2: FAIL (see $1)"
    status=1
  fi
}

for bench in swc_latency_tb swc_switch_core_tb swc_queue_cases_tb; do
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module $bench --Mdir "$build/obj_$bench" -o sim \
    $sources "$root/tests/unit/$bench.sv" > "$build/build_$bench.log" 2>&1
done

log="$build/run_swc_latency_tb.log"
"$build/obj_swc_latency_tb/sim" > "$log" 2>&1 || true
grep '^FIGURE' "$log" || true
check "$log" "swc_latency_tb"

for test in $tests; do
  for seed in $seeds; do
    log="$build/run_${test}_$seed.log"
    "$build/obj_swc_switch_core_tb/sim" +verilator+seed+$seed +test=$test +seed=$seed > "$log" 2>&1 || true
    grep '^FIGURE' "$log" | tr '\n' ';' || true
    echo
    check "$log" "swc_switch_core_tb $test seed $seed"
  done
done

for case in $cases; do
  log="$build/run_case_$case.log"
  "$build/obj_swc_queue_cases_tb/sim" +test=$case > "$log" 2>&1 || true
  grep '^FIGURE' "$log" | tr '\n' ';' || true
  echo
  check "$log" "swc_queue_cases_tb $case"
done
exit $status
