#!/usr/bin/env bash
# The coupling check (flow/eco2/coupling.py) on a three-net SPEF: a signal
# net with two couplings to a clock net, one at a wire node and one at a pin
# node. Below the threshold it passes; with the couplings raised above it, it
# fails on that pair; a SPEF with an unreadable *CAP line stops it (exit 2).
# Usage: run.sh OUT_DIR
set -euo pipefail
here=$(dirname "$0")
out=$1
mkdir -p "$out"
check="python3 $here/../../flow/eco2/coupling.py"

# 0.03 + 0.04 fF: below 0.1 fF.
sed -e 's/COUPLE_A/0.00003/' -e 's/COUPLE_B/0.00004/' "$here/couple.spef" > "$out/low.spef"
$check "$out/low.spef" --nets "$here/nets.txt" --clocks "$here/clocks.txt" --threshold 0.1 > "$out/low.log"
grep -q "^coupling: 0 pairs above 0.1 fF" "$out/low.log"
grep -q "^coupling: 1 nets, 1 clock nets, 1 pairs with coupling" "$out/low.log"

# 0.06 + 0.07 fF: 0.13 fF for the pair, above 0.1 fF.
sed -e 's/COUPLE_A/0.00006/' -e 's/COUPLE_B/0.00007/' "$here/couple.spef" > "$out/high.spef"
if $check "$out/high.spef" --nets "$here/nets.txt" --clocks "$here/clocks.txt" --threshold 0.1 > "$out/high.log"; then
  echo "FAIL  coupling self-test: a pair of 0.13 fF passed"; exit 1
fi
grep -q '^above 0.1 fF: data\\\[0\\\] to clk_trunk: 0.1300 fF' "$out/high.log"

# An unreadable *CAP line.
sed -e 's/COUPLE_A/0.00003 extra/' -e 's/COUPLE_B/0.00004/' "$here/couple.spef" > "$out/bad.spef"
status=0
$check "$out/bad.spef" --nets "$here/nets.txt" --clocks "$here/clocks.txt" --threshold 0.1 > "$out/bad.log" 2>&1 || status=$?
if [ "$status" != 2 ]; then
  echo "FAIL  coupling self-test: an unreadable line gave exit $status"; exit 1
fi
echo "PASS  coupling self-test: 0.07 fF passes, 0.13 fF fails on its pair, an unreadable line stops the check"
