#!/usr/bin/env bash
# ============================================================================
# check_x_reset.sh
# No unknown output after reset, four-state
# ============================================================================

set -u -o pipefail

name=check_x_reset
usage="usage: $0 LOG -- SIMULATION COMMAND..."

cannot_run() {
  echo "$name: FAIL (cannot run) $1"
  exit 2
}

[ $# -ge 3 ] && [ "$2" = "--" ] || { echo "$usage" >&2; cannot_run "missing arguments"; }
log=$1
shift 2
mkdir -p "$(dirname "$log")"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

timeout "${X_RESET_TIMEOUT:-1800}" "$@" > "$log" 2>&1
status=$?
[ $status -ne 124 ] || cannot_run "simulation timed out, see $log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep -E '^X ' "$log" | sort -u | head -20
result=$(grep -E '^X_RESET (PASS|FAIL)' "$log" | tail -1)
figure=$(sed -n 's/^FIGURE x_output_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
case "$result" in
  "X_RESET PASS"*)
    [ $status -eq 0 ] && [ "$figure" = "0" ] || cannot_run "simulator exited with $status or no figure, see $log"
    echo "$name: PASS ${result#X_RESET PASS }"
    exit 0 ;;
  "X_RESET FAIL"*)
    echo "$name: FAIL ${result#X_RESET FAIL }"
    exit 1 ;;
  *)
    cannot_run "no verdict (simulator exit $status), see $log" ;;
esac
