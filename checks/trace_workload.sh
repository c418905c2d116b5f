#!/bin/sh
# Workload run with +trace under Verilator: its accept and event lines go to $1, its verdict to $1.verdict
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/trace
threads=4
trace=${1:?trace file}

cd "$root" || exit 2
command -v verilator > /dev/null 2>&1 || { echo "verilator not found"; exit 2; }
mkdir -p "$out" || exit 2

# the same sources and options as tb/run.sh
sources="rtl/kx_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/kx_pkg.sv$') $(ls tb/fakeram/*.sv tb/cells/*.sv)
 tb/karnali_tb.sv"
for file in $sources tb/vectors/workload.plan.hex tb/vectors/workload.beats.hex tb/vectors/workload.events.hex; do
  [ -f "$file" ] || { echo "missing $file"; exit 2; }
done

# Rebuild only when a source or the simulator changes, since a build takes about two minutes.
# shellcheck disable=SC2086
stamp=$( (verilator --version; cat $sources) | sha256sum | cut -d ' ' -f 1)
if [ ! -x "$out/obj/karnali_tb" ] || [ "$(cat "$out/stamp" 2> /dev/null)" != "$stamp" ]; then
  rm -f "$out/stamp"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module karnali_tb \
      --output-split-cfuncs 1000 -Mdir "$out/obj" -o karnali_tb $sources > "$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log"
    echo "build failed, see $out/build.log"
    exit 2
  fi
  echo "$stamp" > "$out/stamp"
fi

timeout 120 "$out/obj/karnali_tb" +test=workload +trace +period_ns=1.25 > "$out/workload.log" 2>&1
status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/workload.log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "the workload run ended without a verdict (exit $status), see $out/workload.log"
  exit 2
fi
echo "$verdict" > "$trace.verdict"

# Only beat acceptances and events are kept. Tag latencies follow from them.
grep -E '^TRACE [0-9]+ (accept|event) ' "$out/workload.log" | cut -c 7- > "$trace"
if [ ! -s "$trace" ]; then
  echo "no trace lines in $out/workload.log"
  exit 2
fi
