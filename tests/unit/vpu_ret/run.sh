#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit-ctl/vpu_ret
mkdir -p "$build"

rtl=$root/rtl/vpu_ret.sv
expect="BENCH PASS"
# "mutant" runs the testbench on a copy of the RTL with one known fault, which it must catch.
if [ "${1:-}" = mutant ]; then
  mkdir -p "$build/mutant"
  sed 's/credit_return <= taken;/credit_return <= ret_valid;/' "$rtl" > "$build/mutant/vpu_ret.sv"
  cmp -s "$rtl" "$build/mutant/vpu_ret.sv" && { echo "mutation did not apply"; exit 1; }
  rtl=$build/mutant/vpu_ret.sv
  expect="BENCH FAIL"
fi

sources=("$rtl" "$root/rtl/vpu_clock_gate.sv" "$root/tests/models/ICGx1_ASAP7_75t_L.v")

if [ "$expect" = "BENCH PASS" ]; then
  verilator --lint-only -Wall "$here/lint.vlt" "${sources[@]}" --top vpu_ret
fi
verilator --binary --timing -j 2 -Wno-fatal --top tb_vpu_ret -Mdir "$build/obj" \
  "$here/lint.vlt" "$here/tb_vpu_ret.sv" "${sources[@]}" > "$build/build.log"
"$build/obj/Vtb_vpu_ret" | tee "$build/bench.log"
grep -q "^$expect\$" "$build/bench.log"
