#!/bin/bash
# Test of the flat session's items (scripts/kit_timing.tcl) on four cells
# behind a clock gate in the shift mode. Each case must give the items named:
#   gate:          the first flop's hold miss is seen (-61.9 ps); every
#                  register and endpoint timed.
#   gate, shipped: with the kit's SEQ view as shipped, no rising edge passes
#                  the gate, hold shows only the gate's enable (+6.1 ps), and
#                  the register and endpoint items fail.
#   margin:        with 100 ps of minimum input delay on scan_in and d, all
#                  pass.
# Run from the repository's root. OUT defaults to build/checks/gated_scan.
set -u
OUT=${OUT:-build/checks/gated_scan}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$OUT"
mkdir -p "$OUT"
failed=0
run() {
  local name=$1 case=$2 condition=$3 want=$4
  shift 4
  GATED_CASE=$case GATED_OUT=$OUT/$name KIT_ICG_CONDITION=$condition \
    sta -no_init -no_splash -exit tests/flat_timing/gated_scan.tcl > "$OUT/$name.log" 2>&1
  local status=$?
  if [ "$status" != "$want" ]; then
    echo "FAIL  $name: exit $status, $want wanted"; failed=1
  fi
  for pattern in "$@"; do
    if ! grep -qE "$pattern" "$OUT/$name.log"; then
      echo "FAIL  $name: no line matches '$pattern'"; failed=1
    fi
  done
  if [ "$(grep -cE '^(PASS|FAIL)  (clocks|endpoints|setup|hold) ' "$OUT/$name.log")" != 4 ]; then
    echo "FAIL  $name: not four items"; failed=1
  fi
  grep -E '^(PASS|FAIL)  ' "$OUT/$name.log" | sed "s/^/$name: /"
}
run gate gate mended 1 \
  '^PASS  clocks shift fast: 0 of 2 registers' \
  '^PASS  endpoints shift fast: 0 register clock pins without a clock, 0 endpoints' \
  '^FAIL  hold shift fast: WNS -61\.[0-9] ps'
run gate_shipped gate kept 1 \
  '^FAIL  clocks shift fast: 2 of 2 registers with no timed data pin' \
  '^FAIL  endpoints shift fast: 0 register clock pins without a clock, 2 endpoints without a constraint' \
  '^PASS  hold shift fast: WNS 6\.[0-9] ps'
run margin margin mended 0 \
  '^PASS  clocks shift fast: 0 of 2 registers' \
  '^PASS  endpoints shift fast' \
  '^PASS  hold shift fast: WNS [0-9]+\.[0-9] ps'
if [ "$failed" != 0 ]; then
  echo "gated-scan test: FAIL"
  exit 1
fi
echo "gated-scan test: PASS"
