#!/usr/bin/env bash
# make signoff: builds every level from RTL to GDS with both ECOs (the tile,
# the released cluster, ECO 1 and ECO 2), runs the sign-off command on every
# configuration in signoff/, and our own checks and simulations on the tile
# and on ECO 2's cluster. Every step runs that its inputs allow; the exit
# status is that of the worst.
# Steps that do not read each other's results run side by side: each
# configuration's sign-off beside the next level's layout, and ECO 2's beside
# the own simulations and checks. A cluster configuration's sign-off starts
# only once the tile's has ended, since its levels check reads the tile's
# report. Each step's output goes to build/signoff_logs, and each sign-off
# run writes its own folder, build/signoff/NAME.
# SIGNOFF_FLAGS (default --release) is given to every sign-off run;
# SIGNOFF_JOBS (default 3) is each run's -j.
# The whole script is read before it runs, so that a change to this file
# while it runs does not reach the running copy.
set -uo pipefail
cd "$(dirname "$0")/.."

main() {
  export THREADS=${THREADS:-8}
  local flags=${SIGNOFF_FLAGS---release}
  local jobs=${SIGNOFF_JOBS:-3}
  LOGS=build/signoff_logs
  mkdir -p "$LOGS"
  RESULTS=$LOGS/results
  : > "$RESULTS"

  # LAYOUT OF THE TILE
  # The cluster needs the tile's views, so a tile that does not build stops
  # here.
  step tile make tile-final tile-views
  if [ -n "$(failed_steps)" ]; then
    summary
    return 1
  fi

  # The tile's sign-off beside the released cluster's layout. The four-state
  # checks take a minute and run here too.
  (signoff_step ldpc_tile "$flags" "$jobs") &
  local tile_signoff=$!
  step cluster make cluster-final
  step xcheck make xcheck
  step xcheck-fault make xcheck-fault
  wait $tile_signoff
  if grep -q "^cluster FAILED" "$RESULTS"; then
    summary
    return 1
  fi

  # Release 1.1's sign-off beside ECO 1's layout, ECO 1's beside ECO 2's.
  local pids=()
  (signoff_step ldpc_cluster "$flags" "$jobs") &
  pids+=($!)
  step eco1 make eco
  if ! grep -q "^eco1 FAILED" "$RESULTS"; then
    (signoff_step ldpc_cluster_eco1 "$flags" "$jobs") &
    pids+=($!)
    step eco2 make eco2
  fi

  # ECO 2's sign-off beside our own simulations and checks on the tile and
  # on ECO 2's cluster. The simulations come before the checks, since the
  # drop check reads the workload's activity from them.
  if grep -q "^eco2 passed" "$RESULTS"; then
    (signoff_step ldpc_cluster_eco2 "$flags" "$jobs") &
    pids+=($!)
    step eco2-coupling make eco2-coupling eco2-coupling-fault
    step eco2-clock-typical make eco2-clock-typical
    step own-sims make -k eco2-sims
    step own-checks make eco2-checks
    step own-checks-fault make eco2-checks-fault
    step handoff make eco2-handoff-check
  fi
  wait "${pids[@]}"

  summary
}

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

# One configuration's sign-off run, in its own folder. SIGNOFF OPEN exits 0:
# its open items are in signoff/pending.
signoff_step() {
  local name=$1 flags=$2 jobs=$3
  # shellcheck disable=SC2086
  step "signoff-$name" signoff run "signoff/$name.toml" -j "$jobs" $flags --out "build/signoff/$name"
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

main "$@"
exit $?
