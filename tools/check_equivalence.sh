#!/bin/bash
# check_equivalence.sh WORK_DIR TOP NETLIST STAGES_DIR RTL_FILE...
# NETLIST is a copy of the layout's netlist without the scan outputs.
set -u

if [ $# -lt 5 ]; then
  echo "usage: check_equivalence.sh WORK_DIR TOP NETLIST STAGES_DIR RTL_FILE..." >&2
  exit 5
fi
tools_dir=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$1"
work=$(realpath "$1")
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
shift 4

# the checker refuses symbolic links and inputs in its own folder, so it runs in the real folder on copies one level down
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# slow corner libraries of all three thresholds, macros last, as synthesis reads them
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
libraries=()
for threshold in L R SL; do
  libraries+=($(ls "$lib_dir"/asap7sc7p5t_*_${threshold}VT_SS_nldm_*.lib*))
done
for macro in fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  libraries+=("$lib_dir/$macro.lib")
done
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { echo "reference not written, see $work/ref.log"; exit 5; }

# out-of-range reads give x in the reference, which the netlist may fill with any value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@THREADS@|${CHECK_THREADS:-4}|" -e "s|@BUDGET@|${CHECK_EQUIVALENCE_BUDGET:-2400}|" \
  "$tools_dir/equivalence_job.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -m1 "Verdict:" run.log | sed 's/.*Verdict: //'
exit $status
