#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Whole sign-off of both levels and the own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/signoff_logs

# One check: its output goes to build/signoff_logs/NAME.log
check() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 15 "$log"
  fi
  grep -h "^SIGNOFF " "$log" || true
}

# ============================================================================
# The sign-off command, slice first
# ============================================================================

check bin_slice signoff run signoff/bin_slice.toml
check binner    signoff run signoff/binner.toml

# ============================================================================
# The project's own checks
# ============================================================================

check scan_shift   make scan-sim
check reset_states make reset-sim
check flat_timing  make flat-timing
check targets      make targets

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "signoff: failed:$failures"; exit 1; }
