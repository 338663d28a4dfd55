#!/usr/bin/env bash
# ============================================================================
# test_cell_list.sh : cell-list scripts on good and bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...: exit status and a line of output
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    "$@" >"$scratch/$name.log" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ] && grep -Eq -- "$pattern" "$scratch/$name.log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $actual, expected $status and /$pattern/)"
        sed 's/^/    /' "$scratch/$name.log"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------------
# Netlist check
# ----------------------------------------------------------------------------

expect good_netlist 0 "^PASS" \
    "$python" scripts/check_cell_list.py tests/cases/cell_list_good.v
expect bad_netlist 1 "withdrawn: sg13g2_dlygate4sd3_1 .*hold_fix" \
    "$python" scripts/check_cell_list.py tests/cases/cell_list_bad.v
grep -q "withdrawn: sg13g2_mux4_1 .*four_way" "$scratch/bad_netlist.log" || {
    echo "FAIL bad_netlist_mux4 (sg13g2_mux4_1 not reported)"
    failed=$((failed + 1))
}

# ----------------------------------------------------------------------------
# View filter
# ----------------------------------------------------------------------------

expect stale_list 1 "not in the kit: sg13g2_nand3_2" \
    "$python" scripts/apply_cell_list.py "$scratch/stale" --list tests/cases/withdrawn_cells_stale.txt

# A kept cell gets an area with two values, which leaves the braces balanced
# so that only the Liberty reader can find it.
mkdir -p "$scratch/broken/lib" "$scratch/broken/lef"
ln -s "$platform"/lef/*.lef "$scratch/broken/lef/"
ln -s "$platform"/lib/sg13g2_stdcell_*.lib "$scratch/broken/lib/"
rm "$scratch/broken/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sed '0,/^  cell (sg13g2_buf_1) {/s//&\n    area : 1.0 2.0 ;/' "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    >"$scratch/broken/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
expect broken_liberty 1 "sta failed to read sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$python" scripts/apply_cell_list.py "$scratch/broken_out" --platform "$scratch/broken"

expect kit_views 0 "withdrawn cells removed from 4 views" \
    "$python" scripts/apply_cell_list.py "$scratch/kit"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
