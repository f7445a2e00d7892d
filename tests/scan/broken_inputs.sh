#!/usr/bin/env bash
# ============================================================================
# broken_inputs.sh  Scan shift simulation on damaged slice copies
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

slice_netlist=${1:-build/bin_slice/final.v}
out=${2:-build/scan_sim_broken}

# Damage, and the failure that the run must report for it
cases=(
  "cut|FAIL slice chain 3: SI of .* is tied to 1'b0"
  "loop|FAIL slice: scan flop .* is on no chain"
  "scan-enable|FAIL slice chain 5: .*mismatches"
  "model|FAIL model of SDFHx1_ASAP7_75t_L differs from its Liberty"
)

wrong=0
for entry in "${cases[@]}"; do
  damage=${entry%%|*}
  expected=${entry#*|}
  log=$out/$damage.log
  mkdir -p "$out"
  python3 tests/scan/scan_sim.py --level slice --break "$damage" \
    --slice-netlist "$slice_netlist" --work "$out/$damage" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q -- "$expected" "$log"; then
    echo "broken_inputs: $damage failed as expected"
  else
    echo "broken_inputs: $damage did not fail as expected (exit $status, see $log)"
    wrong=$((wrong + 1))
  fi
done

if [ $wrong -ne 0 ]; then
  echo "broken_inputs: FAIL, $wrong damaged inputs were not caught"
  exit 1
fi
echo "broken_inputs: PASS, every damaged input was caught"
