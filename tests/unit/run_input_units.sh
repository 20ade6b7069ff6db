#!/usr/bin/env bash
# builds and runs the testbench of cand_in or lit_pricer: run_input_units.sh cand_in|lit_pricer [plusargs]
set -euo pipefail
cd "$(dirname "$0")/../.."

unit=$1
shift
case $unit in
  cand_in) files="rtl/lze_pkg.sv models/ICGx1_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/cand_in.sv rtl/sram_1r1w_128x64.sv models/fakeregfile_128x64.sv" ;;
  lit_pricer) files="rtl/lze_logp_pkg.sv rtl/lit_pricer.sv" ;;
  *) echo "unknown unit $unit"; exit 2 ;;
esac
out=${BUILD:-build/unit}/$unit
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ${unit}_tb \
  --Mdir "$out/obj" -o sim $files tests/unit/${unit}_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "BENCH FAIL build"; exit 1; }
"$out/obj/sim" "$@" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log"
