#!/bin/sh
# Builds the testbench with Verilator and runs the given runs, or every run
# that design.json lists. Logs go to build/tb_verilator/RUN.log, or to the
# folder that BENCH_BUILD names.
set -e
cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/tb_verilator}
period=${PERIOD_NS:-0.909}
runs="$*"
if [ -z "$runs" ]; then
  runs=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

mkdir -p $build
verilator --binary --timing -Wno-fatal --top-module blenheim_dpc_tb -j 4 --Mdir $build -f tb/bench.f -o Vbench > $build/build.log 2>&1 \
  || { tail -20 $build/build.log; exit 1; }

passed=0
failed=0
for run in $runs; do
  start=$(date +%s.%N)
  $build/Vbench +test=$run +period_ns=$period > $build/$run.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' $build/$run.log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $build/$run.log; then
    passed=$((passed + 1))
    printf '%-14s pass  %5.1f s  %s\n' $run $seconds "$(grep '^FIGURE' $build/$run.log | cut -d' ' -f2- | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %5.1f s  %s\n' $run $seconds "$(grep 'BENCH FAIL' $build/$run.log | head -1)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
