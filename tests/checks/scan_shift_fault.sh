#!/usr/bin/env bash
# scan_shift must pass the small case, and stop on a chain cut after b2 and on a clock gate
# whose test enable no longer follows scan_en
cd "$(dirname "$0")/../.."
source tests/checks/common.sh
small_case phys_small

netlist=$work/phys_small.v
echo "read_db $work/phys_small.odb; write_verilog $netlist" >"$work/write_small.tcl"
openroad -no_init -no_splash -exit "$work/write_small.tcl" >/dev/null 2>&1 || { echo "cannot write $netlist"; exit 1; }
sed 's/\.SI(b_q\[2\])/.SI(data_in[0])/' "$netlist" >"$work/chain_cut.v"
sed '/u_front_gate\/u_icg/,/);/ s/\.SE(scan_en)/.SE(data_in[1])/' "$netlist" >"$work/gate_enable.v"
for copy in chain_cut gate_enable; do
    cmp -s "$netlist" "$work/$copy.v" && { echo "no fault planted in $copy.v"; exit 1; }
done

run() {
    CHECK_WORK=$work/scan_$(basename "${1%.*}") checks/scan_shift.sh "$1"
}
expect "small case" PASS "" run "$work/phys_small.odb"
expect "b3/SI moved to data_in[0]" FAIL "chain 1 breaks" run "$work/chain_cut.v"
expect "clock gate SE on data_in[1]" FAIL "chain 1 gave" run "$work/gate_enable.v"
finish
