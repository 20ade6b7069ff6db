#!/usr/bin/env bash
# builds the parse core testbench in the simulator and runs every parse case
# with both table sets, then the largest case with a slow decision consumer
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/p2/unit
mkdir -p "$out"

files="rtl/lze_pkg.sv models/ICGx1_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/dist_slot.sv rtl/cost_add.sv
  rtl/state_bits.sv rtl/rep_match.sv rtl/price_lane.sv rtl/parser.sv rtl/decision_fifo.sv
  rtl/backtrack.sv rtl/parse_core.sv tests/unit/parse_core_tb.sv"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module parse_core_tb \
  --Mdir "$out/obj" -o sim $files > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

cases=$(ls tests/cases/parse_*_init.vec)
[ -n "$cases" ] || { echo "no parse cases"; exit 1; }

: > "$out/run.log"
runs=0
for variant in init rand; do
  tables=tests/cases/parse_tables_$variant.hex
  for init_case in $cases; do
    case_file=${init_case%_init.vec}_$variant.vec
    "$out/obj/sim" +verilator+seed+${SEED:-1} +case=$case_file +tables=$tables >> "$out/run.log" 2>&1 || true
    runs=$((runs + 1))
  done
  "$out/obj/sim" +verilator+seed+${SEED:-1} +gaps=0 +stalls=95 \
    +case=tests/cases/parse_random_window_$variant.vec +tables=$tables >> "$out/run.log" 2>&1 || true
  runs=$((runs + 1))
done

grep -E "^(PASS|FAIL|ERROR)" "$out/run.log" || true
passes=$(grep -c "^PASS" "$out/run.log" || true)
if [ "$passes" -ne "$runs" ] || grep -q "^FAIL\|^ERROR" "$out/run.log"; then
  echo "parse core: $passes of $runs runs passed"
  exit 1
fi
echo "parse core: all $runs runs passed"
