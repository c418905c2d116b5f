#!/bin/sh
# Build and run the kx_extract unit bench under Verilator
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit_extract}
threads=${THREADS:-2}

sources="$rtl/kx_pkg.sv $rtl/kx_clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv"
sources="$sources $(ls "$rtl"/kx_extract*.sv) $root/tests/unit/extract/extract_tb.sv"

mkdir -p "$out"
status=0

if ! python3 "$root/tests/unit/extract/gen_vectors.py" --out "$out"; then
  echo "BENCH FAIL"
  exit 1
fi

if ! verilator --binary --timing -j "$threads" --top-module extract_tb --timescale 1ps/1ps -Wno-fatal \
    -Mdir "$out/verilator" -o extract_tb $sources > "$out/verilator_build.log" 2>&1; then
  tail -n 20 "$out/verilator_build.log"
  echo "BENCH FAIL"
  exit 1
fi

# runs with and without stalls from the table and the checker
for run in "seed=1 gap=10 miss=5 pressure=2" "seed=2 gap=0 miss=0 pressure=0" "seed=3 gap=30 miss=20 pressure=10"; do
  args=""
  for setting in $run; do
    args="$args +$setting"
  done
  log="$out/run_$(echo "$run" | cut -d' ' -f1 | tr = _).log"
  "$out/verilator/extract_tb" +verilator+quiet +vectors="$out" $args > "$log" 2>&1
  result=$(grep "^BENCH" "$log" | tail -n 1)
  echo "$run: $(grep "slots checked" "$log") $result"
  if [ "$result" != "BENCH PASS" ]; then
    grep FAIL "$log" | head -n 20
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
