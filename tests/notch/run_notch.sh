#!/usr/bin/env bash
# ============================================================================
# run_notch.sh : notch test of the abstract and its bad inputs
# ============================================================================

# usage: run_notch.sh BLOCK_LEF WORK_FOLDER, with FLOW_VARS and FLOW_HOME set

set -euo pipefail

: "${FLOW_VARS:?FLOW_VARS must name the vars.tcl of the flow}"
: "${FLOW_HOME:?FLOW_HOME must name the ORFS flow folder}"

block_lef=$(realpath "$1")
work=$(realpath -m "$2")
script=$(dirname "$(realpath "$0")")/notch_floorplan.tcl
mkdir -p "$work"

misses=0

# run NAME [VARIABLE=VALUE ...] : one test floorplan, logged to WORK/NAME.log
run() {
  local name=$1
  shift
  env NOTCH_WORK="$work/$name" BLOCK_LEF="$block_lef" FLOW_VARS="$(realpath "$FLOW_VARS")" "$@" \
    openroad -exit -no_init -no_splash -threads 1 "$script" > "$work/$name.log" 2>&1
}

# rejected NAME SETTINGS PATTERN ... : the run must fail and log every pattern
rejected() {
  local name=$1 settings=$2
  shift 2
  if run "$name" $settings; then
    echo "FAIL $name was accepted, see $work/$name.log"
    misses=$((misses + 1))
    return
  fi
  for pattern in "$@"; do
    if ! grep -q -- "$pattern" "$work/$name.log"; then
      echo "FAIL $name did not report '$pattern', see $work/$name.log"
      misses=$((misses + 1))
      return
    fi
  done
  echo "PASS $name is rejected"
  grep -h -m 2 "^FAIL " "$work/$name.log" | sed 's/^/  /'
  grep -h "^LIMIT " "$work/$name.log" | sed 's/^/  /' || true
}

# ----------------------------------------------------------------------------
# Abstract as handed off
# ----------------------------------------------------------------------------

if run abstract && grep -q "^PASS notch test$" "$work/abstract.log"; then
  echo "PASS abstract $block_lef"
else
  echo "FAIL abstract $block_lef, see $work/abstract.log"
  misses=$((misses + 1))
fi
grep -E "^(PASS|FAIL|LIMIT) " "$work/abstract.log" | sed 's/^/  /' || true

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Macro moved 37.8 um down, over the south leg
rejected macro_on_leg "NOTCH_MACRO_Y=699.30" \
  "FAIL notch_macro at 1442.40 699.30 2642.40 1304.10 overlaps the block outline"

# Obstruction on Metal5 in the notch
awk '{ print } $0 == "  OBS" { print "    LAYER Metal5 ;"; print "     RECT  2000.000 1000.000 2100.000 1100.000 ;" }' \
  "$block_lef" > "$work/notch_obstruction.lef"
rejected notch_obstruction "BLOCK_LEF=$work/notch_obstruction.lef" \
  "FAIL obstruction on Metal5 at 2000.00 1000.00 2100.00 1100.00 lies in the notch" \
  "FAIL block obstruction on Metal5 at 2000.00 1000.00 2100.00 1100.00 overlaps notch_macro"

# No OVERLAP layer, as write_abstract_lef writes the abstract
awk '/^    LAYER OVERLAP ;$/ { skip = 1; next } skip && /RECT/ { next } { skip = 0; print }' \
  "$block_lef" > "$work/no_overlap.lef"
rejected no_overlap "BLOCK_LEF=$work/no_overlap.lef" \
  "FAIL the abstract has no OVERLAP geometry" \
  "inside_corner (sg13g2_inv_2) overlaps block (aberration_corrector)"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if [ "$misses" -gt 0 ]; then
  echo "FAIL notch test: $misses misses"
  exit 1
fi
echo "PASS notch test"
