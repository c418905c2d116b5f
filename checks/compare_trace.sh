#!/bin/sh
# Reruns the workload and compares its trace cycle by cycle with the reference
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
reference=${TRACE_REFERENCE:-$root/tests/trace/workload.trace}
current=$root/build/trace/current.trace

cd "$root" || exit 1
if [ ! -f "$reference" ]; then
  echo "TRACE FAIL no reference $reference (record one with make trace-record)"
  exit 1
fi
if ! grep -q -v '^#' "$reference"; then
  echo "TRACE FAIL the reference $reference holds no trace lines"
  exit 1
fi

message=$(sh checks/trace_workload.sh "$current")
if [ $? -ne 0 ]; then
  echo "$message"
  echo "TRACE FAIL the workload run did not give a trace"
  exit 1
fi

# first difference, by line
difference=$(grep -v '^#' "$reference" | awk -v current="$current" '
  {
    if ((getline line < current) <= 0) {
      printf "line %d: reference has \"%s\", the run ended", NR, $0
      found = 1
      exit
    }
    if (line != $0) {
      printf "line %d: reference has \"%s\", the run has \"%s\"", NR, $0, line
      found = 1
      exit
    }
  }
  END {
    if (!found && (getline line < current) > 0) {
      printf "line %d: the reference ended, the run has \"%s\"", NR + 1, line
    }
  }')
if [ -n "$difference" ]; then
  echo "TRACE FAIL $difference"
  exit 1
fi
echo "$(grep -c -v '^#' "$reference") lines equal, the run gives $(cat "$current.verdict")"
echo "TRACE PASS"
