#!/bin/sh
# Build and run the kx_apb unit bench under Verilator and Icarus
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit_apb}
threads=${THREADS:-4}

sources="$rtl/kx_sync.sv $rtl/kx_reset_sync.sv $rtl/kx_apb_registers.sv $rtl/kx_apb_monitor.sv $rtl/kx_apb.sv $root/tests/unit/apb/tb_kx_apb.sv"

mkdir -p "$out"
status=0

# verilator
if verilator --binary --timing --timescale 1ps/1ps -Wno-ZERODLY -j "$threads" --top-module tb_kx_apb \
    -Mdir "$out/verilator" -o tb_kx_apb $sources > "$out/verilator_build.log" 2>&1; then
  "$out/verilator/tb_kx_apb" > "$out/verilator.log" 2>&1
else
  echo "BENCH FAIL" > "$out/verilator.log"
fi
verilator_result=$(grep "^BENCH" "$out/verilator.log" | tail -n 1)
echo "verilator: $verilator_result"
[ "$verilator_result" = "BENCH PASS" ] || status=1

# icarus
if iverilog -g2012 -o "$out/tb_kx_apb.vvp" -s tb_kx_apb $sources > "$out/icarus_build.log" 2>&1; then
  vvp -n "$out/tb_kx_apb.vvp" > "$out/icarus.log" 2>&1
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
