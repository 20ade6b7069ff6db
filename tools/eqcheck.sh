#!/bin/bash
# tools/eqcheck.sh NETLIST WORK_DIR THREADS
set -euo pipefail
netlist=$1
threads=$3
root=$(pwd -P)
mkdir -p "$2"
work=$(cd "$2" && pwd -P)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# the checker refuses links and inputs in its own folder
rm -rf "$work/in"
mkdir -p "$work/in/lib"
libs=()
for vt in LVT SLVT; do
  for file in "$lib_dir"/asap7sc7p5t_{SEQ,INVBUF,AO,OA,SIMPLE}_${vt}_SS_nldm_*.lib*; do
    name=$(basename "${file%.gz}")
    if [[ $file == *.gz ]]; then gzip -dc "$file" > "$work/in/lib/$name"; else cp "$file" "$work/in/lib/$name"; fi
    libs+=("in/lib/$name")
  done
done
for macro in fakeregfile_128x64 fakeregfile_64x64; do
  cp "$lib_dir/$macro.lib" "$work/in/lib/"
  libs+=("in/lib/$macro.lib")
done
cp -r "$root/$BUILD/synth/stages" "$work/in/stages"

# reference from the RTL, without the scan outputs
rtl=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/$DESIGN_JSON'))['files']))")
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$work/$lib"); done
gatesyn ref --top "$DESIGN" "${lib_flags[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/findings.txt" $rtl > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

python3 "$root/tools/eqcheck_prep.py" "$root/$netlist" "$work/in/netlist.v" scan_out

# an x of the RTL (a read past an array's end, say) may take any value in the netlist
golden_x=free
if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " "$work/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck: the reference has x values, golden_x: dont_care"
  grep "^\(x\|undriven\|full_case\|parallel_case\) " "$work/findings.txt" | head -20
fi

lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" \
  -e "s|@GOLDEN_X@|$golden_x|" \
  "$root/tools/eqcheck_job.yaml" > "$work/job.yaml"
cd "$work"
status=0
/usr/bin/time -f "eqcheck %e s %M kB" eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck: exit $status (0 is the only pass)"
  exit 1
fi
