#!/usr/bin/env bash
# builds and runs one unit testbench in the simulator: run_unit.sh mailbox|pt_pipe
set -euo pipefail
cd "$(dirname "$0")/../.."

bench=$1
out=build/shell/unit/$bench
mkdir -p "$out"

case $bench in
  mailbox) files="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/reg_port.sv rtl/mailbox_engine.sv" ;;
  pt_pipe) files="models/ICGx1_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/pt_stage.sv rtl/pt_pipe.sv" ;;
  *) echo "unknown bench $bench"; exit 2 ;;
esac

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ${bench}_tb \
  --Mdir "$out/obj" -o sim $files tests/unit/${bench}_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/sim" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "^BENCH FAIL\|^ERROR" "$out/run.log"
