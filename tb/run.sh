#!/bin/sh
# Builds the top-level bench with Verilator and runs every test
#
# Usage: tb/run.sh [+plusarg ...]   (extra plusargs go to every run, e.g. +vectors=DIR)
#        TB_RUNS="test=restores" tb/run.sh   (those runs in place of the default list)
# The vectors under tb/vectors/ come from python3 tb/gen_vectors.py; --check replays them.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb
threads=3
cd "$root" || exit 1
mkdir -p "$out/logs"

sources="rtl/kx_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/kx_pkg.sv$') $(ls tb/fakeram/*.sv tb/cells/*.sv)
 tb/karnali_tb.sv"

# build
if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module karnali_tb \
    --output-split-cfuncs 1000 -Mdir "$out/obj" -o karnali_tb $sources > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

default_runs="test=workload
test=directed
test=errors
test=flush
test=reset_core
test=reset_apb
test=reset_both
test=apb
test=backpressure seed=1
test=backpressure seed=2
test=random seed=1
test=random seed=2
test=resends"
runs=${TB_RUNS:-$default_runs}

# runs, three at a time
passed=0
failed=0
run_one() {
  name=$(echo "$1" | tr ' ' ',')
  args=$(echo "$1" | sed 's/^/+/; s/ / +/g')
  shift
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/karnali_tb" $args "$@" +period_ns=1.25 > "$out/logs/$name.log" 2>&1
  finish=$(date +%s.%N)
  echo "$start $finish" > "$out/logs/$name.time"
}

echo "$runs" | {
  batch=0
  while IFS= read -r run; do
    run_one "$run" "$@" &
    batch=$((batch + 1))
    if [ $batch -eq $threads ]; then
      wait
      batch=0
    fi
  done
  wait
}

total=0
echo "$runs" > "$out/runs.txt"
while IFS= read -r run; do
  name=$(echo "$run" | tr ' ' ',')
  log=$out/logs/$name.log
  seconds=$(awk '{printf "%.2f", $2 - $1}' "$out/logs/$name.time")
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  ${seconds}s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ${seconds}s"
    grep -m 3 '^FAIL' "$log" | sed 's/^/      /'
  fi
  grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^/      /'
done < "$out/runs.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
