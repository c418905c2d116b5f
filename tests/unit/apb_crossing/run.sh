#!/bin/sh
# Build and run the kx_apb crossing bench under Verilator and Icarus
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit_apb_crossing}
threads=${THREADS:-3}

sources="$rtl/kx_sync.sv $rtl/kx_reset_sync.sv $rtl/kx_apb_registers.sv $rtl/kx_apb_monitor.sv $rtl/kx_apb.sv \
$root/tests/unit/apb_crossing/tb_apb_crossing.sv"

mkdir -p "$out"
status=0

# verilator
# shellcheck disable=SC2086
if verilator --binary --timing --timescale 1ps/1ps -Wno-ZERODLY -j "$threads" --top-module tb_apb_crossing \
    -Mdir "$out/verilator" -o tb_apb_crossing $sources > "$out/verilator_build.log" 2>&1; then
  "$out/verilator/tb_apb_crossing" > "$out/verilator.log" 2>&1
else
  echo "BENCH FAIL" > "$out/verilator.log"
fi
verilator_result=$(grep "^BENCH" "$out/verilator.log" | tail -n 1)
echo "verilator: $verilator_result"
[ "$verilator_result" = "BENCH PASS" ] || status=1

# icarus
# shellcheck disable=SC2086
if iverilog -g2012 -o "$out/tb_apb_crossing.vvp" -s tb_apb_crossing $sources > "$out/icarus_build.log" 2>&1; then
  vvp -n "$out/tb_apb_crossing.vvp" > "$out/icarus.log" 2>&1
else
  echo "BENCH FAIL" > "$out/icarus.log"
fi
icarus_result=$(grep "^BENCH" "$out/icarus.log" | tail -n 1)
echo "icarus: $icarus_result"
[ "$icarus_result" = "BENCH PASS" ] || status=1

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  grep -h FAIL "$out/verilator.log" "$out/icarus.log" | head -n 20
  echo "BENCH FAIL"
fi
exit $status
