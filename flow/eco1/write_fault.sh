#!/bin/bash
# Usage: flow/eco1/write_fault.sh PATCHED_SOURCES OUTPUT_FOLDER
# A fault case of the patched bench: ITERATION_COUNT made writable in a copy
# of the patched RTL (a write to 0x2C stores its data, and reads return it from
# then on). The bench's registers run must fail, first where it reads every
# register after writing ones to the read-only ones, and then at its two reads
# after writes to 0x2C.
set -euo pipefail

root=$(cd "${1:?patched sources}" && pwd)
out=${2:?output folder}
rm -rf "$out"
mkdir -p "$out/source/tests"
out=$(cd "$out" && pwd)
cp -r "$root/rtl" "$root/tb" "$out/source/"
cp -r "$root/tests/cases" "$out/source/tests/"

regs=$out/source/rtl/ldpc_ahb_regs.sv
python3 - "$regs" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
read = "        ITERATION_COUNT: ahb_hrdata = iteration_count;\n"
store = """  // FAULT: ITERATION_COUNT stores written data
  logic        iteration_written;
  logic [31:0] iteration_stored;
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      iteration_written <= 1'b0;
    end else if (write_phase && (phase_register == ITERATION_COUNT)) begin
      iteration_written <= 1'b1;
      iteration_stored <= ahb_hwdata;
    end
  end

  // READ DATA
"""
if text.count(read) != 1 or text.count("  // READ DATA\n") != 1:
    print("FAIL: the writable fault matched nothing in " + path)
    sys.exit(1)
text = text.replace(read, "        ITERATION_COUNT: ahb_hrdata = iteration_written ? iteration_stored : iteration_count;\n")
text = text.replace("  // READ DATA\n", store)
open(path, "w").write(text)
PY

mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
kit_sequential=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cd "$out/source"
if ! verilator --binary --timing -j "${THREADS:-8}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTITOP \
    --x-initial unique --top-module ldpc_cluster_tb -Mdir "$out/obj" -o bench \
    tb/ldpc_tb_pkg.sv tb/fakeram7_64x256.sv tb/ldpc_cluster_tb.sv "${design_files[@]}" "$kit_sequential" > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "FAIL: the bench did not build on the writable fault"
  exit 1
fi
"$out/obj/bench" +test=registers +seed=1 +verilator+rand+reset+2 +verilator+seed+1 > "$out/registers.log" 2>&1 || true

grep "^BENCH" "$out/registers.log" | head -4
if ! grep -q "^BENCH FAIL: [0-9]* checks failed" "$out/registers.log" || grep -q "^BENCH PASS" "$out/registers.log"; then
  echo "FAIL: the registers run did not fail on a writable ITERATION_COUNT"
  exit 1
fi
first=$(grep -m1 "^BENCH FAIL t=" "$out/registers.log")
if ! grep -q "registers: after writes to read-only registers.*: register 02c reads ffffffff, expected 00000000" <<< "$first"; then
  echo "FAIL: the registers run's first failure is not ITERATION_COUNT after the writes to read-only registers"
  exit 1
fi
for check in "read of 02c right after writing" "registers: ITERATION_COUNT after writes: register 02c reads"; do
  if ! grep -q "^BENCH FAIL t=[0-9.]* ns: $check" "$out/registers.log"; then
    echo "FAIL: the registers run did not fail the check: $check"
    exit 1
  fi
done
echo "PASS: the registers run fails on a writable ITERATION_COUNT, first after the writes to read-only registers, and at both reads after writes to 0x2C"
