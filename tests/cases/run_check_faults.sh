#!/usr/bin/env bash
# ============================================================================
# run_check_faults.sh
# Each project check against its bad case
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
out=${CHECK_FAULTS_DIR:-$root/build/checks/faults}
sta="sta -no_init -exit"
mkdir -p "$out"
cd "$root"

passed=0
failed=0

# expect NAME CODES COMMAND...: the command must exit with one of CODES
expect() {
  local name=$1 codes=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^check_[a-z_]+: ' "$out/$name.log" | tail -1)
  if [[ " $codes " == *" $status "* ]]; then
    passed=$((passed + 1))
    printf '%-24s ok    exit %d  %s\n' "$name" $status "$verdict"
  else
    failed=$((failed + 1))
    printf '%-24s WRONG exit %d, wanted %s  %s\n' "$name" $status "$codes" "$verdict"
  fi
}


# ----------------------------------------------------------------------------
# Timing checks on the small two-level case
# ----------------------------------------------------------------------------

port="CHECK_TOP=swc_port CHECK_SDC=$cases/timing/port.func.sdc CHECK_BUSES=2"
top="CHECK_TOP=swc_top CHECK_BLOCKS=swc_port=$cases/timing/port"

expect gray_good        0 env $port CHECK_TOP_DIR=$cases/timing/port $sta scripts/check_gray.tcl
expect gray_slow_bit    1 env $port CHECK_TOP_DIR=$cases/timing/bad_gray $sta scripts/check_gray.tcl
expect gray_no_spef     2 env $port CHECK_TOP_DIR=$cases/timing/port CHECK_CORNER=TT $sta scripts/check_gray.tcl

expect clock_good       0 env $top CHECK_TOP_DIR=$cases/timing/top CHECK_SDC=$cases/timing/top.func.sdc $sta scripts/check_clock_tree.tcl
expect clock_late_port  1 env $top CHECK_TOP_DIR=$cases/timing/bad_clock CHECK_SDC=$cases/timing/top.func.sdc $sta scripts/check_clock_tree.tcl
expect clock_late_ff    1 env $top CHECK_TOP_DIR=$cases/timing/bad_clock CHECK_SDC=$cases/timing/top.func.sdc CHECK_CORNER=FF $sta scripts/check_clock_tree.tcl
expect clock_no_register 1 env $top CHECK_TOP_DIR=$cases/timing/no_register CHECK_SDC=$cases/timing/top.func.sdc $sta scripts/check_clock_tree.tcl

expect flat_good_ss     0 env $top CHECK_TOP_DIR=$cases/timing/top CHECK_EXTRA_SDC=$cases/timing/top.flat.sdc CHECK_SDC=$cases/timing/top.func.sdc $sta scripts/check_flat_timing.tcl
expect flat_good_ff     0 env $top CHECK_TOP_DIR=$cases/timing/top CHECK_EXTRA_SDC=$cases/timing/top.flat.sdc CHECK_SDC=$cases/timing/top.scan.sdc CHECK_CORNER=FF $sta scripts/check_flat_timing.tcl
expect flat_fast_clock  1 env $top CHECK_TOP_DIR=$cases/timing/top CHECK_EXTRA_SDC=$cases/timing/top.flat.sdc CHECK_SDC=$cases/timing/top.fast.sdc $sta scripts/check_flat_timing.tcl
expect flat_no_block    2 env CHECK_TOP=swc_top CHECK_TOP_DIR=$cases/timing/top CHECK_SDC=$cases/timing/top.func.sdc $sta scripts/check_flat_timing.tcl
expect flat_no_extra    2 env $top CHECK_TOP_DIR=$cases/timing/top CHECK_SDC=$cases/timing/top.func.sdc $sta scripts/check_flat_timing.tcl

# ----------------------------------------------------------------------------
# Counts and sums
# ----------------------------------------------------------------------------

expect slvt_heavy       1 python3 scripts/check_slvt.py swc_port=$cases/slvt/heavy.v
expect slvt_missing     2 python3 scripts/check_slvt.py swc_port=$cases/slvt/absent.v
expect ir_good          0 python3 scripts/check_ir_sum.py $cases/ir/port.json $cases/ir/top.json
expect ir_over          1 python3 scripts/check_ir_sum.py $cases/ir/port.json $cases/ir/top_over.json
expect ir_not_run       2 python3 scripts/check_ir_sum.py $cases/ir/port_no_ir.json $cases/ir/top.json

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

expect scan_good        0 scripts/check_scan_shift.sh --top swc_port --out "$out/scan_good" $cases/scan/chains.v
expect scan_stuck_se    1 scripts/check_scan_shift.sh --top swc_port --out "$out/scan_bad" $cases/scan/chains_bad.v
expect scan_inverted    1 scripts/check_scan_shift.sh --top swc_port --out "$out/scan_inverted" $cases/scan/chains_inverted.v
expect scan_timeout     2 env SCAN_COMPILE_TIMEOUT=0.001 scripts/check_scan_shift.sh --top swc_port --out "$out/scan_slow" $cases/scan/chains.v

scan_top="scripts/check_scan_shift.sh --top swc_top --abstract swc_port"
expect scan_top_good    0 $scan_top --out "$out/scan_top_good" $cases/scan/top.v $cases/scan/chains.v
expect scan_top_cut     1 $scan_top --out "$out/scan_top_cut" $cases/scan/top_cut.v $cases/scan/chains.v
expect scan_top_invert  1 $scan_top --out "$out/scan_top_invert" $cases/scan/top_inverted.v $cases/scan/chains.v
expect scan_top_se_low  1 $scan_top --out "$out/scan_top_se_low" $cases/scan/top_scan_en_low.v $cases/scan/chains.v
expect scan_top_no_port 2 $scan_top --out "$out/scan_top_no_port" $cases/scan/top.v

expect x_reset_unreset  1 scripts/check_x_reset.sh "$out/unreset.sim.log" -- bash -c "iverilog -g2012 -o $out/unreset.vvp $cases/x_reset/unreset_tb.sv && vvp -n $out/unreset.vvp"
expect x_reset_no_sim   2 scripts/check_x_reset.sh "$out/none.sim.log" --
expect latency_slow     1 scripts/check_latency.sh "$out/slow.sim.log" -- bash -c "iverilog -g2012 -o $out/slow.vvp $cases/latency/slow_tb.sv && vvp -n $out/slow.vvp"
expect latency_missing  2 scripts/check_latency.sh "$out/silent.sim.log" -- bash -c "iverilog -g2012 -o $out/silent.vvp $cases/latency/silent_tb.sv && vvp -n $out/silent.vvp"

echo "check faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
