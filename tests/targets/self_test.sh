#!/usr/bin/env bash
# ============================================================================
# self_test.sh  Target checks against tightened limits and a doctored SDC
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# The figures of a finished targets run are judged again under limits that
# they must fail. The options are those of targets.py; --out must hold the
# figures of that run.
out=build/targets
slice_sdc=flow/sdc/bin_slice.sdc
options=()
while [ $# -gt 0 ]; do
  case $1 in
    --out)       out=$2; shift 2 ;;
    --slice-sdc) slice_sdc=$2; shift 2 ;;
    --*)         options+=("$1" "$2"); shift 2 ;;
    *)           echo "usage: tests/targets/self_test.sh [targets.py options]" >&2; exit 2 ;;
  esac
done
[ -s "$out/targets.txt" ] || { echo "self_test: no targets run in $out"; exit 1; }

scratch=$out/self_test
rm -rf "$scratch"
mkdir -p "$scratch"
cp "$out"/geometry_*.txt "$out"/clock_*_func_*.txt "$out"/balance_*.txt "$scratch"/ \
  || { echo "self_test: the figures of $out are incomplete"; exit 1; }
failed=0

# One case: the row must carry the expected verdict.
expect() {
  local name=$1 row=$2 wanted=$3
  shift 3
  python3 tests/targets/targets.py --judge --out "$scratch" "$@" > "$scratch/$name.txt" 2>&1
  local found
  found=$(grep -E "^$row" "$scratch/$name.txt" | grep -c -E " $wanted\$")
  if [ "$found" -gt 0 ]; then
    echo "self_test: $name: $row gives $wanted, as expected"
  else
    echo "self_test: $name: $row does not give $wanted"
    grep -E "^$row" "$scratch/$name.txt"
    failed=1
  fi
}

# ============================================================================
# Limits
# ============================================================================

expect utilization_low   "Slice utilization"          FAIL --limit utilization=40
expect utilization_high  "Slice utilization"          FAIL --limit utilization=70
expect utilization_wide  "Slice utilization"          PASS --limit utilization_tolerance=50
expect slvt_slice        "SLVT share .*, slice"       FAIL --limit slvt_share=1
expect slvt_top          "SLVT share .*, top"         FAIL --limit slvt_share=1
expect channel           "Channel slice0 to slice1"   FAIL --limit channel=11
expect channel_east      "Channel slice2 to slice3"   FAIL --limit channel=11
expect outline_square    "Top outline"                FAIL --limit aspect=1.0
expect outline_measured  "Top outline"                PASS --limit aspect=$(awk '
  $1 == "die_width" { width = $2 } $1 == "die_height" { height = $2 }
  END { printf "%.4f", width / height }' "$scratch/geometry_binner.txt")
expect balance_ss        "Slice tree .*, SS"          FAIL --limit balance=0.01
expect balance_ff        "Slice tree .*, FF"          FAIL --limit balance=0.01
expect balance_loose     "Slice tree .*, SS"          PASS --limit balance=1e9

# ============================================================================
# Clock-pin slew, from a doctored slice SDC
# ============================================================================

# The check applies only once an SDC limits clock-path slew; 20 ps is far
# below what any leaf reaches.
sdc_copy=$scratch/bin_slice.sdc
cp "$slice_sdc" "$sdc_copy"
printf '\nset_max_transition -clock_path 20 [get_clocks clk]\n' >> "$sdc_copy"
python3 tests/targets/targets.py --only clock --out "$scratch/slew" --slice-sdc "$sdc_copy" "${options[@]}" \
  > "$scratch/slew.txt" 2>&1
for mode in func shift; do
  for corner in SS FF; do
    if grep -q -E "^Clock-pin slew, bin_slice, clk, $mode, $corner .* FAIL$" "$scratch/slew.txt"; then
      echo "self_test: slew at 20 ps, $mode $corner: FAIL, as expected"
    else
      echo "self_test: slew at 20 ps, $mode $corner: no failing row"
      failed=1
    fi
  done
done
grep -E "^Clock-pin slew" "$scratch/slew.txt"

# A limit on the whole design reaches the clock pins as well.
cp "$slice_sdc" "$sdc_copy"
printf '\nset_max_transition 20 [current_design]\n' >> "$sdc_copy"
python3 tests/targets/targets.py --only clock --out "$scratch/slew_design" --slice-sdc "$sdc_copy" "${options[@]}" \
  > "$scratch/slew_design.txt" 2>&1
for mode in func shift; do
  for corner in SS FF; do
    if grep -q -E "^Clock-pin slew, bin_slice, clk, $mode, $corner .* FAIL$" "$scratch/slew_design.txt"; then
      echo "self_test: design slew at 20 ps, $mode $corner: FAIL, as expected"
    else
      echo "self_test: design slew at 20 ps, $mode $corner: no failing row"
      failed=1
    fi
  done
done
grep -E "^Clock-pin slew" "$scratch/slew_design.txt"

if [ $failed -eq 0 ]; then echo "self_test: PASS"; else echo "self_test: FAIL"; fi
exit $failed
