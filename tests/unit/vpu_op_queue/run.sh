#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit-ctl/vpu_op_queue
mkdir -p "$build"

rtl=$root/rtl/vpu_op_queue.sv
expect="BENCH PASS"
# "mutant" runs the testbench on a copy of the RTL with one known fault, which it must catch.
if [ "${1:-}" = mutant ]; then
  mkdir -p "$build/mutant"
  sed 's/|| !full_after\[head_next_thread\];/|| 1'"'"'b1;/' "$rtl" > "$build/mutant/vpu_op_queue.sv"
  cmp -s "$rtl" "$build/mutant/vpu_op_queue.sv" && { echo "mutation did not apply"; exit 1; }
  rtl=$build/mutant/vpu_op_queue.sv
  expect="BENCH FAIL"
fi

sources=("$rtl" "$root/rtl/vpu_clock_gate.sv" "$root/tests/models/ICGx1_ASAP7_75t_L.v")

if [ "$expect" = "BENCH PASS" ]; then
  verilator --lint-only -Wall "$here/lint.vlt" "${sources[@]}" --top vpu_op_queue
fi
verilator --binary --timing -j 2 -Wno-fatal --top tb_vpu_op_queue -Mdir "$build/obj" \
  "$here/lint.vlt" "$here/tb_vpu_op_queue.sv" "${sources[@]}" > "$build/build.log"
"$build/obj/Vtb_vpu_op_queue" | tee "$build/bench.log"
grep -q "^$expect\$" "$build/bench.log"
