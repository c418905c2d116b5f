# Shared steps of the physical check fault tests, sourced from the repository root
work=build/tests/checks
mkdir -p "$work"
passed=0
failed=0

# The small case at the target aspect, or at another one under another name
small_case() {
    local name=$1 aspect=${2:-}
    if [[ ! -s $work/$name.odb || tests/checks/build_small.tcl -nt $work/$name.odb ||
          tests/cases/phys_small/phys_small.v -nt $work/$name.odb ]]; then
        FLOW_BUILD=$work CHECK_WORK=$work SMALL_NAME=$name SMALL_ASPECT=$aspect \
            openroad -no_init -no_splash -exit tests/checks/build_small.tcl >"$work/$name.log" 2>&1 ||
            { echo "cannot build $name, see $work/$name.log"; exit 1; }
    fi
}

# expect LABEL PASS|FAIL PATTERN COMMAND...: the last line must be NAME PASS, or NAME FAIL with PATTERN
expect() {
    local label=$1 verdict=$2 pattern=$3
    shift 3
    local start=$SECONDS output status last
    output=$("$@" 2>&1)
    status=$?
    last=$(tail -n 1 <<<"$output")
    if [[ $verdict == PASS && $status == 0 && $last == *" PASS" ]] ||
       [[ $verdict == FAIL && $status != 0 && $last == *" FAIL "* && $last == *"$pattern"* ]]; then
        echo "caught: $label ($((SECONDS - start)) s): $last"
        passed=$((passed + 1))
    else
        echo "missed: $label, expected $verdict${pattern:+ with '$pattern'}, exit $status"
        echo "$output" | tail -n 20
        failed=$((failed + 1))
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    (( failed == 0 ))
}
