#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit-ctl/vpu_alu
mkdir -p "$build"

rtl=$root/rtl/vpu_alu.sv
expect="BENCH PASS"
# "mutant" runs the testbench on a copy of the RTL with one known fault, which it must catch.
if [ "${1:-}" = mutant ]; then
  mkdir -p "$build/mutant"
  sed 's/if (sum\[16\] != sum\[15\]) begin/if (1'"'"'b0) begin/' "$rtl" > "$build/mutant/vpu_alu.sv"
  cmp -s "$rtl" "$build/mutant/vpu_alu.sv" && { echo "mutation did not apply"; exit 1; }
  rtl=$build/mutant/vpu_alu.sv
  expect="BENCH FAIL"
fi

sources=("$rtl" "$root/rtl/vpu_clock_gate.sv" "$root/tests/models/ICGx1_ASAP7_75t_L.v")

if [ "$expect" = "BENCH PASS" ]; then
  verilator --lint-only -Wall "$here/lint.vlt" "${sources[@]}" --top vpu_alu
fi
verilator --binary --timing -j 2 -Wno-fatal --top tb_vpu_alu -Mdir "$build/obj" \
  "$here/lint.vlt" "$here/tb_vpu_alu.sv" "${sources[@]}" > "$build/build.log"
"$build/obj/Vtb_vpu_alu" | tee "$build/bench.log"
grep -q "^$expect\$" "$build/bench.log"
