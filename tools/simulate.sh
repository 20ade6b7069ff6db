#!/bin/bash
# tools/simulate.sh THREADS FILE_LIST TOP LOG
set -uo pipefail

# four states from x, with specify blocks off so that cells keep only the delays of their models
/usr/bin/time -f "simulator %e s %M kB" poppy sim -f "$2" --top "$3" --timescale 1ns/1ps -nospecify \
  --threads "$1" --build-threads "$1" > "$4" 2>&1
status=$?
tail -1 "$4"
exit $status
