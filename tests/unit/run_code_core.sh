#!/usr/bin/env bash
# build and run the coder group testbench, then check its streams against the model
# usage: run_code_core.sh [plusargs], e.g. +seed=3
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/c1}/tb_code_core
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_code_core -Mdir "$build" \
  "$root/rtl/lze_pkg.sv" \
  "$root/rtl/model_port.sv" "$root/rtl/bit_expander.sv" "$root/rtl/byte_cache.sv" \
  "$root/rtl/byte_out.sv" "$root/rtl/range_coder.sv" "$root/rtl/code_core.sv" \
  "$root/rtl/sram_1r1w_128x64.sv" "$root/models/fakeregfile_128x64.sv" \
  "$root/tests/unit/tb_code_core.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL tb_code_core: build"
  exit 1
}

"$build/Vtb_code_core" +dump="$build/streams.txt" "$@" | tee "$build/run.log"
grep -q "^PASS tb_code_core" "$build/run.log" || exit 1
python3 "$root/tests/unit/check_code_core_streams.py" "$build/streams.txt"
