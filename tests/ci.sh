#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks: bench, mutants, placement, early sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# One step: its output goes to build/ci/NAME.log, its verdict to the console
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log"
  fi
}

# A signoff run passes with SIGNOFF PARTIAL or OPEN (items on the pending list)
signoff_step() {
  signoff run "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

mkdir -p build/ci

# ============================================================================
# Frozen stages
# ============================================================================

step frozen_inputs     tests/frozen/frozen_inputs.sh

# ============================================================================
# Function
# ============================================================================

step lock_design_bench signoff_step signoff/binner.toml --only lock,design,bench,mutants,coverage,faults --out build/ci/binner_function
step slice_lock        signoff_step signoff/bin_slice.toml --only lock,design,faults --out build/ci/bin_slice_function

# ============================================================================
# Late ECO: the patched sources, their bench and mutants at both levels
# ============================================================================

step eco_sources       make eco-sources
step eco_function      signoff_step signoff/binner_eco.toml --only lock,design,bench,mutants --out build/ci/binner_eco_function
step eco_slice         signoff_step signoff/bin_slice_eco.toml --only lock,design,bench,mutants --out build/ci/bin_slice_eco_function

# ============================================================================
# Slice through global placement, and the floorplan and scan targets
# ============================================================================

step slice_place       make ci-slice-place
step slice_early       signoff_step signoff/bin_slice.toml --early build/bin_slice/3_place.odb

# ============================================================================
# Top: synthesis and constraints against the slice's views
# ============================================================================

step slice_views       make slice-placed-views
step top_synth         make top-synth
step top_early         signoff_step signoff/binner.toml --early build/binner/1_synth.v -D slice_views=build/bin_slice/placed

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "ci: failed:$failures"; exit 1; }
