#!/bin/sh
# Build and run the kx_symtab unit bench under Verilator, with three ways and with four
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit_symtab}
threads=${THREADS:-2}
seed=${SEED:-1}

mkdir -p "$out"
status=0

# One bench run: vectors from the model, a Verilator build, the simulation.
run_bench() {
  ways=$1
  package=$2
  dir="$out/ways$ways"
  mkdir -p "$dir"
  log="$dir/bench.log"

  if ! python3 "$here/gen_vectors.py" --seed "$seed" --ways "$ways" "$dir/vectors.txt" > "$dir/vectors.log" 2>&1; then
    echo "BENCH FAIL" > "$log"
  elif ! verilator --binary --timing --assert -j "$threads" --top-module symtab_tb -Wno-fatal \
      -Mdir "$dir/verilator" -o symtab_tb \
      "$package" "$rtl/kx_sram_name.sv" "$rtl/kx_sram_tag.sv" \
      "$rtl/kx_symtab_sweep.sv" "$rtl/kx_symtab_queue.sv" "$rtl/kx_symtab.sv" \
      "$root/tb/fakeram/fakeram7_64x256.sv" "$root/tb/fakeram/fakeram7_256x32.sv" \
      "$here/symtab_tb.sv" > "$dir/verilator_build.log" 2>&1; then
    echo "BENCH FAIL" > "$log"
  else
    "$dir/verilator/symtab_tb" +vectors="$dir/vectors.txt" +seed="$seed" > "$log" 2>&1
  fi

  result=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
  if grep -q -e "%Error" -e "Assertion failed" "$log"; then
    result="BENCH FAIL"
  fi
  echo "ways $ways: $(tail -n 1 "$dir/vectors.log"); ${result:-BENCH FAIL}"
  grep -h -e "slots," -e "^worst" -e "^hits" -e "^alloc" "$log"
  if [ "$result" != "BENCH PASS" ]; then
    grep -h -e FAIL -e "%Error" -e "Assertion" "$log" "$dir/verilator_build.log" | head -n 20
    status=1
  fi
}

# Each table size takes the same package with WAYS set.
for ways in 3 4; do
  mkdir -p "$out/ways$ways"
  sed "s/localparam int WAYS = [0-9]*;/localparam int WAYS = $ways;/" "$rtl/kx_pkg.sv" > "$out/ways$ways/kx_pkg.sv"
  if grep -q "localparam int WAYS = $ways;" "$out/ways$ways/kx_pkg.sv"; then
    run_bench $ways "$out/ways$ways/kx_pkg.sv"
  else
    echo "ways $ways: cannot set WAYS in kx_pkg.sv; BENCH FAIL"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
