#!/bin/sh
# The trace comparison must fail on a reference with one event moved by one cycle
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/compare_trace_fault

result() {
  echo "$1"
  if [ "$2" = pass ]; then
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "0 passed, 1 failed"
  exit 1
}

rm -rf "$work"
mkdir -p "$work" || result "cannot create $work" fail
sh "$root/checks/record_trace.sh" "$work/reference.trace" || result "no trace was recorded" fail

# The comparison must pass against the trace it has just recorded, or the fault proves nothing.
same=$(TRACE_REFERENCE="$work/reference.trace" sh "$root/checks/compare_trace.sh" | tail -n 1)
echo "recorded trace: $same"
[ "$same" = "TRACE PASS" ] || result "the comparison fails on an unchanged trace" fail

# one event, half way through, one cycle later
events=$(grep -c ' event ' "$work/reference.trace")
[ "$events" -gt 0 ] || result "the recorded trace has no events" fail
awk -v target=$((events / 2)) '
  / event / && ++count == target { $1 = $1 + 1; moved = NR }
  { print }
  END { if (!moved) exit 1 }' "$work/reference.trace" > "$work/moved.trace" || result "no event was moved" fail
line=$(diff "$work/reference.trace" "$work/moved.trace" | grep -c '^<')
[ "$line" = 1 ] || result "the perturbed trace differs in $line lines instead of one" fail

moved=$(TRACE_REFERENCE="$work/moved.trace" sh "$root/checks/compare_trace.sh")
status=$?
moved=$(echo "$moved" | tail -n 1)
echo "moved event: $moved"
case "$moved" in
  "TRACE FAIL line "*)
    [ $status -ne 0 ] || result "the comparison failed but exited 0" fail
    result "trace comparison caught the moved event" pass ;;
  *) result "trace comparison missed the moved event" fail ;;
esac
