#!/usr/bin/env bash
# ============================================================================
# broken_input.sh  Reset simulation on damaged top netlist copies
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

top_netlist=${1:-build/binner/final.v}
slice_netlist=${2:-build/bin_slice/final.v}
out=${3:-build/reset_sim_broken}

# Damage, and the lines that the run must report for it. Each run must fail
# on the damaged signal alone, not on anything else.
cases=(
  "--break-output geom_ready|holds its power-up value|^reset_tb: geom_ready +clk +[0-9]+ +[1-9]"
  "--break-pin u_state_table.u_sram.u_ram/ce_in|is left unconnected|^reset_tb: SRAM enables unknown at [1-9]"
)

wrong=0
index=0
for entry in "${cases[@]}"; do
  IFS='|' read -r damage damaged caught <<< "$entry"
  index=$((index + 1))
  mkdir -p "$out/$index"
  log=$out/$index/reset_sim.log
  # shellcheck disable=SC2086
  python3 tests/reset/reset_sim.py --top-netlist "$top_netlist" --slice-netlist "$slice_netlist" \
    --work "$out/$index" $damage > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "$damaged" "$log" && grep -Eq "$caught" "$log" &&
     grep -q "^reset_tb: FAIL, 1 failures" "$log"; then
    echo "broken_input: $damage failed as expected"
  else
    echo "broken_input: $damage did not fail as expected (exit $status, see $log)"
    wrong=$((wrong + 1))
  fi
done

if [ $wrong -ne 0 ]; then
  echo "broken_input: FAIL, $wrong damaged inputs were not caught"
  exit 1
fi
echo "broken_input: PASS, every damaged input was caught"
