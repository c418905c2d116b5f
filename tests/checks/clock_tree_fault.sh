#!/usr/bin/env bash
# clock_tree must pass the small case, and stop on a detour in front of one sink and on a sink
# cut from the tree
cd "$(dirname "$0")/../.."
source tests/checks/common.sh
small_case phys_small
case=tests/cases/phys_small

for fault in detour cut; do
    FLOW_BUILD=$work CHECK_WORK=$work CLOCK_FAULT=$fault openroad -no_init -no_splash -exit tests/checks/plant_clock_fault.tcl \
        >"$work/clock_$fault.log" 2>&1 || { echo "cannot plant the $fault, see $work/clock_$fault.log"; exit 1; }
done

run() {
    local name=$1 shift_sdc=$2
    CHECK_DB=$work/$name.odb CHECK_SPEF_SLOW=$work/${name}_slow.spef CHECK_SPEF_FAST=$work/${name}_fast.spef \
        CHECK_SPEF_TYPICAL=$work/${name}_typical.spef CHECK_SDC_FUNC=$case/phys_small_func.sdc \
        CHECK_SDC_SHIFT=$shift_sdc CHECK_WORK=$work/clock_tree_$name \
        openroad -no_init -no_splash -exit checks/clock_tree.tcl
}
expect "small case" PASS "" run phys_small $case/phys_small_shift.sdc
expect "twelve buffers in front of a4/CLK" FAIL "skew" run clock_detour $case/phys_small_shift.sdc
expect "a0/CLK cut from the tree" FAIL "get no clock" run clock_cut $case/phys_small_shift.sdc
finish
