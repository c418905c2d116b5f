#!/bin/sh
# The four-state check must name irq once the ERROR register loses its reset
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/tests/four_state_fault

result() {
  echo "$1"
  if [ "$2" = pass ]; then
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "0 passed, 1 failed"
  exit 1
}

# plant the fault in a copy
rm -rf "$work"
mkdir -p "$work/rtl" || result "cannot create $work" fail
cp "$root"/rtl/*.sv "$work/rtl/"
sed -i "/^      error <= '0;$/d" "$work/rtl/kx_apb_registers.sv"
removed=$(diff "$root/rtl/kx_apb_registers.sv" "$work/rtl/kx_apb_registers.sv" | grep -c '^<')
[ "$removed" = 1 ] || result "the reset of error was not found in kx_apb_registers.sv" fail

# The untouched RTL must not show irq unknown, or the fault would prove nothing.
clean=$(OUT_DIR="$work/clean" sh "$root/checks/four_state.sh" | tail -n 1)
echo "untouched RTL: $clean"
case "$clean" in
  "FOUR_STATE PASS") ;;
  "FOUR_STATE FAIL unknown values on"*irq*) result "irq is already unknown without the fault" fail ;;
  "FOUR_STATE FAIL unknown values on"*) ;;
  *) result "the check did not run on the untouched RTL" fail ;;
esac

faulty=$(RTL_DIR="$work/rtl" OUT_DIR="$work/faulty" sh "$root/checks/four_state.sh")
status=$?
faulty=$(echo "$faulty" | tail -n 1)
echo "planted fault: $faulty"
case "$faulty" in
  "FOUR_STATE FAIL unknown values on"*irq*)
    [ $status -ne 0 ] || result "the check failed but exited 0" fail
    result "four-state check caught the missing reset" pass ;;
  *) result "four-state check missed the missing reset" fail ;;
esac
