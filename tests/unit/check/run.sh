#!/bin/sh
# Build and run the kx_check and kx_event unit bench under Verilator
# Icarus 13 stops on the constant functions of kx_pkg, so this bench runs under Verilator only.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit_check}
threads=${THREADS:-2}
tb=$root/tests/unit/check/check_tb.sv

sources="$rtl/kx_pkg.sv $rtl/kx_sram_tag.sv $rtl/kx_sram_log.sv $root/tb/fakeram/fakeram7_256x32.sv \
$root/tb/fakeram/fakeram7_64x28.sv $rtl/kx_check_queue.sv $rtl/kx_check_front.sv $rtl/kx_check_scope.sv \
$rtl/kx_check_stack.sv $rtl/kx_check_attrs.sv $rtl/kx_check.sv $rtl/kx_event.sv $tb"

mkdir -p "$out"
status=0

# vectors
if ! python3 "$root/tests/unit/check/gen_vectors.py" "$out/vectors" > "$out/vectors.log" 2>&1; then
  cat "$out/vectors.log"
  echo "BENCH FAIL"
  exit 1
fi

# one run per line: holes and restore holes dropped in percent, sink ready in percent
# The paced run takes the shadowing documents alone, with every hole paid and no other gap.
runs="+seed=1 +holes=10 +ready=70 +drop=0
+seed=2 +holes=0 +ready=100 +drop=0
+seed=3 +holes=30 +ready=25 +drop=50
+seed=4 +holes=0 +ready=90 +drop=100
+seed=5 +holes=60 +ready=100 +drop=20
+seed=6 +holes=0 +ready=100 +drop=0 +idle=100 +paced"

rm -f "$out"/run*.log
if verilator --binary --timing -j "$threads" --top-module check_tb -Wno-fatal \
    -Mdir "$out/verilator" -o check_tb $sources > "$out/verilator_build.log" 2>&1; then
  n=0
  echo "$runs" | while read -r args; do
    n=$((n + 1))
    vectors=$out/vectors
    case "$args" in
      *+paced*) vectors=$out/vectors_paced ;;
    esac
    "$out/verilator/check_tb" $args +tokens="$vectors.tokens" +events="$vectors.events" > "$out/run$n.log" 2>&1
    echo "$args: $(grep "^BENCH" "$out/run$n.log" | tail -n 1)"
  done > "$out/summary.log"
else
  echo "build: BENCH FAIL" > "$out/summary.log"
fi

cat "$out/summary.log"
[ "$(grep -c "BENCH PASS$" "$out/summary.log")" -eq 6 ] || status=1

# every covered path in some run
for name in "credit stall" "queue full" "pair near full" "document end pair" "owed document end"; do
  if ! grep -h "^cover $name" "$out"/run*.log 2>/dev/null | grep -qv " 0$"; then
    echo "FAIL $name never seen" >> "$out/run1.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  grep -h FAIL "$out"/run*.log "$out/verilator_build.log" 2>/dev/null | head -n 20
  echo "BENCH FAIL"
fi
exit $status
