#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit-mac}
mac_rtl=${MAC_RTL:-$root/rtl/vpu_mac.sv}
status=0

for lanes in 2 1; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"
  verilator --binary --timing -j 2 --timescale 1ns/1ps \
    --top-module vpu_mac_tb -GMAC_LANES=$lanes --Mdir "$dir/obj" -o vpu_mac_tb \
    "$here/lint.vlt" "$mac_rtl" "$root/rtl/vpu_clock_gate.sv" \
    "$root/tests/models/ICGx1_ASAP7_75t_L.v" "$here/vpu_mac_tb.sv" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > "$dir/build.log" 2>&1 \
    || { echo "MAC_LANES=$lanes: build failed, see $dir/build.log"; status=1; continue; }
  timeout 600 "$dir/obj/vpu_mac_tb" +verilator+quiet > "$dir/run.log" 2>&1 || true
  tail -n 2 "$dir/run.log" | sed "s/^/MAC_LANES=$lanes: /"
  if [ "$(tail -n 1 "$dir/run.log")" != "BENCH PASS" ]; then
    status=1
  fi
done

exit $status
