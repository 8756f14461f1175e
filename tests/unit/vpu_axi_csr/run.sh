#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit-ctl/vpu_axi_csr
mkdir -p "$build"

csr=$root/rtl/vpu_csr.sv
expect="BENCH PASS"
# "mutant" runs the testbench on a copy of the RTL with one known fault, which it must catch.
if [ "${1:-}" = mutant ]; then
  mkdir -p "$build/mutant"
  sed 's/assign axi_phase = axi_toggle == axi_toggle_seen;/assign axi_phase = 1'"'"'b1;/' "$csr" > "$build/mutant/vpu_csr.sv"
  cmp -s "$csr" "$build/mutant/vpu_csr.sv" && { echo "mutation did not apply"; exit 1; }
  csr=$build/mutant/vpu_csr.sv
  expect="BENCH FAIL"
fi

gate=("$root/rtl/vpu_clock_gate.sv" "$root/tests/models/ICGx1_ASAP7_75t_L.v")

if [ "$expect" = "BENCH PASS" ]; then
  verilator --lint-only -Wall "$here/lint.vlt" "$root/rtl/vpu_axi.sv" --top vpu_axi
  verilator --lint-only -Wall "$here/lint.vlt" "$csr" "${gate[@]}" --top vpu_csr
fi
verilator --binary --timing -j 2 -Wno-fatal --top tb_vpu_axi_csr -Mdir "$build/obj" \
  "$here/lint.vlt" "$here/tb_vpu_axi_csr.sv" "$root/rtl/vpu_axi.sv" "$csr" "${gate[@]}" > "$build/build.log"
"$build/obj/Vtb_vpu_axi_csr" | tee "$build/bench.log"
grep -q "^$expect\$" "$build/bench.log"
