#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each and then the
# project's own checks. Every step runs; the exit status is that of the worst.
# Steps that do not read each other's results run side by side: the tile's
# sign-off beside the cluster's layout, and the cluster's sign-off beside the
# own simulations and checks. Each step's output goes to build/signoff_logs.
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
LOGS=build/signoff_logs
mkdir -p "$LOGS"
RESULTS=$LOGS/results
: > "$RESULTS"

# One step: its command's output goes to its own log, its verdict to the
# results file.
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "$name passed $((SECONDS - start))" >> "$RESULTS"
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    echo "$name FAILED $((SECONDS - start))" >> "$RESULTS"
    echo "=== $name FAILED in $((SECONDS - start)) s (log $LOGS/$name.log)"
  fi
}

failed_steps() {
  awk '$2 == "FAILED" {print $1}' "$RESULTS" | tr '\n' ' '
}

summary() {
  echo
  local failed
  failed=$(failed_steps)
  if [ -n "$failed" ]; then
    echo "failed: $failed"
  fi
  echo "signoff: $(awk '$2 == "passed"' "$RESULTS" | wc -l) passed, $(awk '$2 == "FAILED"' "$RESULTS" | wc -l) failed"
  [ -z "$failed" ]
}

# LAYOUT
# The cluster needs the tile's views, so a tile that does not build stops here.
step tile make tile-final tile-views
if [ -n "$(failed_steps)" ]; then
  summary
  exit 1
fi

# The tile's sign-off run stays under build/signoff, where the cluster's
# levels check looks for it. SIGNOFF OPEN exits 0: its open items are in
# signoff/pending. The four-state checks take a minute and run here too.
(step signoff-tile signoff run signoff/ldpc_tile.toml -j "$THREADS" --record) &
tile_signoff=$!
step cluster make cluster-final
step xcheck make xcheck
step xcheck-fault make xcheck-fault
wait $tile_signoff
if grep -q "^cluster FAILED" "$RESULTS"; then
  summary
  exit 1
fi

# SIGN-OFF OF THE CLUSTER AND OWN CHECKS
# The simulations come before the checks, since the drop check reads the
# workload's activity from them.
(step signoff-cluster signoff run signoff/ldpc_cluster.toml -j "$THREADS" --record) &
cluster_signoff=$!
step own-sims make -k own-sims
step own-checks make own-checks
step own-checks-fault make own-checks-fault
wait $cluster_signoff

summary
