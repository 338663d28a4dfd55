#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks of the block
# ============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

passed=0
failed=0
names=()

# step NAME COMMAND...: runs it, keeps its log, counts the result
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
        tail -n 25 "$log/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
        names+=("$name")
    fi
}

# expect_failure COMMAND...: a check run on a bad input must fail
expect_failure() {
    ! "$@"
}

# ----------------------------------------------------------------------------
# Function: sign-off's bench and mutants, in the background
# ----------------------------------------------------------------------------

# The sign-off's corners read the run-time Liberty copies, so they come first.
step kit            make kit

signoff run signoff/aberration_corrector.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j 6 >"$log/function.log" 2>&1 &
function_job=$!

# ----------------------------------------------------------------------------
# Own scripts
# ----------------------------------------------------------------------------

step model          python3 model/test_model.py
step cell_list      bash scripts/test_cell_list.sh
step fourstate      python3 tests/fourstate/run_fourstate.py
step fourstate_bad  python3 tests/fourstate/run_fourstate.py --self-test
step scan_shift     python3 scripts/scan_shift.py tests/cases/scan_chains.v --top scan_chains --chains 2
step scan_shift_bad expect_failure python3 scripts/scan_shift.py tests/cases/scan_chains_broken.v --top scan_chains --chains 2
step drc_markers_bad make drc-markers-bad
step antenna_strict_bad make antenna-strict-bad

# ----------------------------------------------------------------------------
# Flow through global placement, its checks and signoff --early
# ----------------------------------------------------------------------------

step flow           make ci-flow
step floorplan_bad  make floorplan-bad

# ----------------------------------------------------------------------------
# Function result
# ----------------------------------------------------------------------------

if wait "$function_job" && grep -q "^SIGNOFF PARTIAL" "$log/function.log" \
        && ! grep -Eq "^(FAIL|ERROR) " "$log/function.log"; then
    echo "PASS function"
    passed=$((passed + 1))
else
    echo "FAIL function, see $log/function.log:"
    grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|error|fail " "$log/function.log" | head -n 30 | sed 's/^/    /'
    failed=$((failed + 1))
    names+=("function")
fi
grep -E "^(PASS|FAIL|ERROR) |note: survivor|^figures" "$log/function.log" | sed 's/^/    /'

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
