#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels to GDS, the sign-off command on each, own checks
# ============================================================================
# Order, so that the cores stay busy without being oversubscribed:
#   1. the slice to GDS with its views (make, 4 or 8 threads a stage);
#   2. the slice's sign-off (6 cores), then the ECO slice with its views,
#      beside the top's build and views;
#   3. the top's sign-off (8 cores) and the ECO slice's release sign-off
#      (6 cores) beside the ECO top and the project's own checks;
#   4. the ECO top's release sign-off (8 cores) beside the own checks on
#      the ECO design and the breakdown of its changes;
#   5. the hand-off of both designs, with its manifest.
# A step whose inputs failed to build is counted as failed, never skipped.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.status

# One check: its output goes to build/signoff_logs/NAME.log, its result to
# NAME.status
check() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "signoff: $name started at $(date -u +%H:%M)"
  if "$@" > "$log" 2>&1; then
    echo passed > "$logs/$name.status"
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    echo failed > "$logs/$name.status"
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 15 "$log"
  fi
  grep -h "^SIGNOFF " "$log" || true
}

built() { [ "$(cat "$logs/$1.status" 2>/dev/null)" = passed ]; }

# ============================================================================
# 1. The slice to GDS, with its abstract and timing views
# ============================================================================

check build_slice make slice-final slice-abstract

# ============================================================================
# 2. The slice's sign-off, then the ECO slice, beside the top's build
# ============================================================================

# The ECO slice starts from the frozen routed slice alone, so it is built
# while the top is.
if built build_slice; then
  (
    check bin_slice signoff run -j 6 signoff/bin_slice.toml
    check build_eco_slice make eco-slice eco-slice-views
  ) &
  check build_top make top-final top-views
  wait
fi

# ============================================================================
# 3. The top's and the ECO slice's sign-off beside the ECO top and checks
# ============================================================================

# The ECO top starts from the frozen routed top and reads the ECO slice's
# views, so it waits for both.
if built build_top; then
  check binner signoff run -j 8 signoff/binner.toml &
fi
if built build_eco_slice; then
  check bin_slice_eco signoff run --release -j 6 signoff/bin_slice_eco.toml &
  if built build_top; then
    check build_eco_top make eco-top eco-top-views
  fi
fi
if built build_top; then
  check scan_shift   make scan-sim
  check reset_states make reset-sim
  check flat_timing  make flat-timing
  check targets      make targets
fi
wait

# ============================================================================
# 4. The ECO top's sign-off beside the own checks on the ECO design
# ============================================================================

if built build_eco_top; then
  check binner_eco signoff run --release -j 8 signoff/binner_eco.toml &
  check eco_scan_shift   make eco-scan-sim
  check eco_reset_states make eco-reset-sim
  check eco_flat_timing  make eco-flat-timing
  check eco_targets      make eco-targets
  check eco_breakdown    make eco-breakdown
  wait
fi

# ============================================================================
# 5. Hand-off of both designs
# ============================================================================

if built build_top && built build_eco_top; then
  check handoff make handoff
fi

# ============================================================================
# Summary: a check without a result failed
# ============================================================================

passed=0
failed=0
failures=""
steps="build_slice bin_slice build_top binner scan_shift reset_states flat_timing targets
       build_eco_slice bin_slice_eco build_eco_top binner_eco eco_scan_shift eco_reset_states
       eco_flat_timing eco_targets eco_breakdown handoff"
for name in $steps; do
  if built "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    [ -f "$logs/$name.status" ] || echo "signoff: $name did not run: its inputs failed to build"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "signoff: failed:$failures"; exit 1; }
