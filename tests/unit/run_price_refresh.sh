#!/bin/sh
# price_refresh unit testbench in Verilator; the clock gate is the behavioural stand-in
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/c2}/price_refresh_tb
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module price_refresh_tb --Mdir "$out" -o sim \
  "$root/rtl/lze_pkg.sv" \
  "$root/rtl/lze_logp_pkg.sv" \
  "$root/rtl/price_refresh_pkg.sv" \
  "$root/tests/unit/clock_gate.sv" \
  "$root/rtl/refresh_fetch.sv" \
  "$root/rtl/tree_walker.sv" \
  "$root/rtl/state_slot_pricer.sv" \
  "$root/rtl/price_refresh.sv" \
  "$root/tests/unit/price_refresh_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/sim" "$@"
