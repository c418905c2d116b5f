#!/usr/bin/env bash
# Scan shift simulation through every chain of a netlist, or of a database's netlist
set -uo pipefail
input=${1:-${CHECK_NETLIST:-build/flow/8_final.v}}
[[ $input == /* ]] || input=$PWD/$input
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift FAIL $*"
    exit 1
}

work=${CHECK_WORK:-build/checks/scan_shift}
limit=${CHECK_TIMEOUT:-3600}
[[ -r $input ]] || fail "$input is missing"
for tool in python3 yosys verilator timeout; do
    command -v "$tool" >/dev/null || fail "no $tool on the path"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
rm -rf "$work/obj"
mkdir -p "$work"

# Netlist
netlist=$input
if [[ $input == *.odb ]]; then
    command -v openroad >/dev/null || fail "no openroad on the path"
    netlist=$work/netlist.v
    cat >"$work/write_netlist.tcl" <<EOF
read_db {$input}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} {$netlist}
EOF
    timeout "$limit" openroad -no_init -no_splash -threads 4 -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 ||
        fail "cannot write a netlist from $input, see $work/write_netlist.log"
fi
top=$(sed -n 's/^module \\\{0,1\}\([A-Za-z0-9_$]*\).*/\1/p' "$netlist" | head -1)
[[ -n $top ]] || fail "no module in $netlist"

# Cell models from the kit's typical Liberty
# Yosys reads no state tables, so the clock gate models come from tb/cells. The macros come from tb/fakeram.
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
shopt -s nullglob
liberty=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_*.lib*)
rams=("$kit"/fakeram7_*.lib)
shopt -u nullglob
(( ${#liberty[@]} == 15 )) || fail "found ${#liberty[@]} typical Liberty files in $kit, not 15"
(( ${#rams[@]} > 0 )) || fail "no fakeram Liberty in $kit"
timeout "$limit" yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $work/cells.v" \
    >/dev/null 2>&1 || fail "yosys could not make cell models, see $work/cells.log"

# Chains
timeout "$limit" python3 checks/scan_chains.py "$netlist" --liberty "${liberty[@]}" "${rams[@]}" \
    --package "$work/scan_chains.sv" --stubs "$work/stubs.v" >"$work/chains.txt" 2>&1
status=$?
grep -v '^CHAINS ' "$work/chains.txt"
result=$(grep '^CHAINS ' "$work/chains.txt" | tail -1)
(( status == 0 )) && [[ $result == "CHAINS OK" ]] || fail "${result#CHAINS FAIL }"
chains=$(awk 'NF == 7 && $1 ~ /^[0-9]+$/ {print $1}' "$work/chains.txt" | sort -n | tr '\n' ' ')
[[ -n $chains ]] || fail "the trace listed no chain"

# Simulation
start=$SECONDS
timeout "$limit" verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
    --top-module scan_shift_tb -DSCAN_TOP="$top" -Mdir "$work/obj" -o scan_sim \
    "$work/scan_chains.sv" "$work/cells.v" "$work/stubs.v" tb/cells/*.sv tb/fakeram/*.sv "$netlist" tb/scan_shift_tb.sv \
    >"$work/verilator.log" 2>&1 || fail "verilator could not build the simulation, see $work/verilator.log"
build_time=$((SECONDS - start))
start=$SECONDS
timeout "$limit" "$work/obj/scan_sim" >"$work/sim.log" 2>&1 || fail "the simulation stopped, see $work/sim.log"
echo "verilator ${build_time} s, simulation $((SECONDS - start)) s"

misses=()
for chain in $chains; do
    line=$(grep "^CHAIN $chain " "$work/sim.log")
    [[ $line =~ ^CHAIN\ $chain\ compared\ ([0-9]+)\ errors\ ([0-9]+)\ first\ (-?[0-9]+)$ ]] ||
        fail "no result for chain $chain in $work/sim.log"
    compared=${BASH_REMATCH[1]}
    errors=${BASH_REMATCH[2]}
    echo "chain $chain: $compared bits compared, $errors wrong"
    if (( compared == 0 || errors > 0 )); then
        misses+=("chain $chain gave $errors of $compared bits wrong, first at cycle ${BASH_REMATCH[3]}")
    fi
done
(( ${#misses[@]} == 0 )) || fail "${misses[0]}"
echo "scan_shift PASS"
