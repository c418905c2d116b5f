#!/bin/sh
# Four-state simulation of the RTL in Icarus: no unknown control output after the resets
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/four_state}
seconds=${FOUR_STATE_SECONDS:-300}
log=$out/simulation.log

fail() {
  echo "FOUR_STATE FAIL $*"
  exit 1
}

# tools and sources
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the file list of design.json"
sources="$root/checks/no_implicit_nets.sv"
for file in $files; do
  [ -f "$rtl/${file#rtl/}" ] || fail "missing $rtl/${file#rtl/}"
  sources="$sources $rtl/${file#rtl/}"
done
sources="$sources $(ls "$root"/tb/fakeram/*.sv "$root"/tb/cells/*.sv) $root/checks/four_state_tb.sv"

first=$root/tests/cases/directed/soap_envelope.xml
second=$root/tests/cases/errors/mismatch.xml
for document in "$first" "$second"; do
  [ -f "$document" ] || fail "missing $document"
done

# build and run
# shellcheck disable=SC2086
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" $sources > "$out/compile.log" 2>&1 ||
  fail "compilation failed, see $out/compile.log"

timeout "$seconds" vvp -n "$out/four_state.vvp" +document0="$first" +document1="$second" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $seconds s, see $log"
[ $status -ne 0 ] && fail "simulation exited with $status, see $log"

# Every line of the log must be one the bench prints, so that a simulator message is never
# passed over.
stray=$(grep -v -E '^(DOCUMENT|RESET|UNKNOWN|UNKNOWN_TOTAL|APB|OPEN|ACCEPT|DOC_END|IRQ|SUMMARY|WATCHDOG|ERROR) |^FOUR_STATE_TB DONE$|: \$finish called at ' "$log" | head -n 1)
[ -n "$stray" ] && fail "unexpected line in $log: $stray"
grep -q '^ERROR ' "$log" && fail "$(grep -m 1 '^ERROR ' "$log" | cut -c 7-)"
grep -q '^WATCHDOG ' "$log" && fail "$(grep -m 1 '^WATCHDOG ' "$log"), see $log"

# unknown values
if grep -q '^UNKNOWN_TOTAL ' "$log"; then
  names=$(grep '^UNKNOWN_TOTAL ' "$log" | awk '{printf "%s%s (%s samples)", separator, $2, $3; separator = ", "}')
  fail "unknown values on $names, the first at $(grep -m 1 '^UNKNOWN ' "$log" | awk '{print $4}') ns, see $log"
fi

# expected lines
for pattern in \
    '^RESET rst_n released' \
    '^RESET presetn released' \
    '^APB read 000 4b580100 pslverr 0$' \
    '^APB write 014 0000ffff pslverr 0$' \
    '^APB read 028 00000000 pslverr 1$' \
    '^OPEN at cycle' \
    '^DOC_END 1 ' \
    '^DOC_END 2 ' \
    '^IRQ high' \
    '^APB read 010 00000004 pslverr 0$' \
    '^SUMMARY clk 1200, pclk [0-9]+, beats 22 of 22, events [0-9]+, documents 2 of 2, unknown 0$'; do
  grep -q -E "$pattern" "$log" || fail "no line matching '$pattern' in $log"
done
[ "$(grep -v 'finish called at' "$log" | tail -n 1)" = "FOUR_STATE_TB DONE" ] || fail "the bench did not finish, see $log"

grep '^SUMMARY' "$log" | cut -c 9-
echo "FOUR_STATE PASS"
