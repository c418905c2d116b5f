#!/usr/bin/env bash
# utilization must pass the small case and stop on a copy floorplanned at aspect 1.8
cd "$(dirname "$0")/../.."
source tests/checks/common.sh
small_case phys_small
small_case phys_small_wide 1.8

run() {
    CHECK_DB=$work/$1.odb openroad -no_init -no_splash -exit checks/utilization.tcl
}
expect "small case" PASS "" run phys_small
expect "core at aspect 1.8" FAIL "aspect ratio" run phys_small_wide
finish
