#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit-lsu"
seed=${1:-1}
mkdir -p "$build"

if ! command -v verilator >/dev/null 2>&1; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  echo "BENCH FAIL"
  exit 1
fi

verilator --binary --timing -j 2 --Mdir "$build/obj" --top-module tb_vpu_lsu -o tb_vpu_lsu \
  "$root/rtl/vpu_clock_gate.sv" \
  "$root/rtl/vpu_data_bank.sv" \
  "$root/rtl/vpu_lsu.sv" \
  "$root/macros/fakeram_256x64.v" \
  "$root/tests/models/ICGx1_ASAP7_75t_L.v" \
  "$root/tests/unit/vpu_lsu/lint.vlt" \
  "$root/tests/unit/vpu_lsu/tb_vpu_lsu.sv" >"$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  echo "BENCH FAIL"
  exit 1
fi

timeout 900 "$build/obj/tb_vpu_lsu" +seed="$seed" >"$build/run.log" 2>&1
status=$?
cat "$build/run.log"
if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$build/run.log"; then
  if ! grep -qx "BENCH FAIL" "$build/run.log"; then
    echo "0 passed, 1 failed"
    echo "BENCH FAIL"
  fi
  exit 1
fi
exit 0
