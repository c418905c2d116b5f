#!/bin/sh
# Build and run the kx_ingress and kx_classify unit bench under Verilator
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit_classify}
threads=${THREADS:-2}
bench=$root/tests/unit/classify

sources="$rtl/kx_pkg.sv $root/tb/cells/ICGx1_ASAP7_75t_L.sv $rtl/kx_clock_gate.sv $rtl/kx_ingress.sv $rtl/kx_classify.sv $bench/classify_tb.sv"

mkdir -p "$out"

if ! python3 "$bench/gen_vectors.py" --out "$out" > "$out/vectors.log" 2>&1; then
  cat "$out/vectors.log"
  echo "BENCH FAIL"
  exit 1
fi

if verilator --binary --timing -j "$threads" --top-module classify_tb -Wno-fatal \
    -Mdir "$out/verilator" -o classify_tb $sources > "$out/verilator_build.log" 2>&1; then
  "$out/verilator/classify_tb" +verilator+quiet +vectors="$out" > "$out/verilator.log" 2>&1
else
  echo "BENCH FAIL" > "$out/verilator.log"
fi

# the simulator prints its own lines after the bench's verdict
result=$(grep -E '^BENCH (PASS|FAIL)$' "$out/verilator.log" | tail -n 1)
grep -E '^(FAIL|[0-9]+ beats|flush cover)' "$out/verilator.log" | head -n 24
if [ "$result" = "BENCH PASS" ]; then
  echo "BENCH PASS"
  exit 0
fi
echo "BENCH FAIL"
exit 1
