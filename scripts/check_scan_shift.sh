#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh
# Scan shift simulation through every chain
# ============================================================================

set -u -o pipefail

name=check_scan_shift
here=$(cd "$(dirname "$0")" && pwd)

usage="usage: $0 --top MODULE --out FOLDER [--model FILE]... [--abstract MODULE]... NETLIST..."
top=""
out=""
extra=()
abstract=()
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top)      top=$2; shift 2 ;;
    --out)      out=$2; shift 2 ;;
    --model)    extra+=("$2"); shift 2 ;;
    --abstract) abstract+=(--abstract "$2"); shift 2 ;;
    -*)         echo "$usage" >&2; echo "$name: FAIL (cannot run) unknown option $1"; exit 2 ;;
    *)          netlists+=("$1"); shift ;;
  esac
done

cannot_run() {
  echo "$name: FAIL (cannot run) $1"
  exit 2
}

[ -n "$top" ] && [ -n "$out" ] && [ ${#netlists[@]} -gt 0 ] || { echo "$usage" >&2; cannot_run "missing arguments"; }
for file in "${netlists[@]}" ${extra[@]+"${extra[@]}"}; do
  [ -s "$file" ] || cannot_run "missing or empty file $file"
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || cannot_run "$tool not found"
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Chains and bench
# ----------------------------------------------------------------------------

python3 "$here/scan_bench.py" --top "$top" --out "$out" ${abstract[@]+"${abstract[@]}"} "${netlists[@]}" | tee "$out/trace.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || exit $status

# ----------------------------------------------------------------------------
# Compile and shift
# ----------------------------------------------------------------------------

compile_limit=${SCAN_COMPILE_TIMEOUT:-1800}
timeout "$compile_limit" iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$out/scan_shift_tb.v" $(cat "$out/sources.f") ${extra[@]+"${extra[@]}"} $(cat "$out/models.f") \
  > "$out/compile.log" 2>&1
status=$?
[ $status -ne 124 ] || cannot_run "compile timed out after $compile_limit s"
[ $status -eq 0 ] || { tail -5 "$out/compile.log"; cannot_run "compile failed, see $out/compile.log"; }

run_limit=${SCAN_RUN_TIMEOUT:-3600}
timeout "$run_limit" vvp -n "$out/scan_shift.vvp" > "$out/shift.log" 2>&1
status=$?
[ $status -ne 124 ] || cannot_run "simulation timed out after $run_limit s"
[ $status -eq 0 ] || cannot_run "simulation exited with $status, see $out/shift.log"

grep -E '^chain .*: [1-9][0-9]* mismatches|step' "$out/shift.log" | head -20
result=$(grep -E '^SCAN (PASS|FAIL)' "$out/shift.log" | tail -1)
case "$result" in
  "SCAN PASS"*) echo "$name: PASS $top ${result#SCAN PASS }"; exit 0 ;;
  "SCAN FAIL"*) echo "$name: FAIL $top ${result#SCAN FAIL }"; exit 1 ;;
  *)            cannot_run "no verdict in $out/shift.log" ;;
esac
