#!/usr/bin/env bash
# ============================================================================
# check_latency.sh
# First-word latency against the 13-cycle bound
# ============================================================================

set -u -o pipefail

name=check_latency
usage="usage: $0 LOG -- SIMULATION COMMAND..."
limit=${LATENCY_LIMIT:-13}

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

timeout "${LATENCY_TIMEOUT:-900}" "$@" > "$log" 2>&1
status=$?
[ $status -ne 124 ] || cannot_run "simulation timed out, see $log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The bench's own verdict is not trusted alone: the figure must be there
# and within the bound.
figures=$(grep -c '^FIGURE first_word_latency_cycles ' "$log")
[ "$figures" -eq 1 ] || cannot_run "$figures latency figures in $log (simulator exit $status)"
cycles=$(sed -n 's/^FIGURE first_word_latency_cycles \([0-9][0-9]*\)$/\1/p' "$log")
[ -n "$cycles" ] || cannot_run "unparsed figure: $(grep '^FIGURE first_word_latency_cycles' "$log")"

if [ "$cycles" -le "$limit" ] && [ $status -eq 0 ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "$name: PASS first word in $cycles core cycles (limit $limit)"
  exit 0
fi
grep -m3 'BENCH FAIL\|rror' "$log"
echo "$name: FAIL first word in $cycles core cycles (limit $limit, simulator exit $status)"
exit 1
