#!/usr/bin/env bash
# vt_share must pass the small case and stop on it at a 1% limit
cd "$(dirname "$0")/../.."
source tests/checks/common.sh
small_case phys_small

run() {
    env CHECK_DB=$work/phys_small.odb "$@" openroad -no_init -no_splash -exit checks/vt_share.tcl
}
expect "small case at 28%" PASS "" run
expect "SLVT limit of 1%" FAIL "over 1%" run CHECK_SLVT_LIMIT=1
expect "missing database" FAIL "is missing" env CHECK_DB=$work/missing.odb openroad -no_init -no_splash -exit checks/vt_share.tcl
finish
