#!/usr/bin/env bash
# ============================================================================
# self_test.sh  Flat timing on damaged copies of its inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

top_netlist=build/binner/final.v
slice_netlist=build/bin_slice/final.v
top_spef=build/binner/final.spef
slice_spef=build/bin_slice/final.spef
sdc=flow/sdc/binner.sdc
out=build/flat_self_test

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist)   top_netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-spef)      top_spef=$2; shift 2 ;;
    --slice-spef)    slice_spef=$2; shift 2 ;;
    --sdc)           sdc=$2; shift 2 ;;
    --out)           out=$2; shift 2 ;;
    *) echo "usage: tests/flat/self_test.sh [--top-netlist F] [--slice-netlist F] [--top-spef F] [--slice-spef F] [--sdc F] [--out DIR]" >&2; exit 2 ;;
  esac
done

for file in "$top_netlist" "$slice_netlist" "$top_spef" "$slice_spef" "$sdc"; do
  [ -s "$file" ] || { echo "self_test: no file $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/inputs"
failed=0

# Each case must fail, and its summary must name the expected cause.
expect_failure() {
  local name=$1 cause=$2
  shift 2
  echo "self_test: $name"
  if tests/flat/flat_timing.sh --modes func --corners slow --out "$out/$name" "$@" > "$out/$name.log" 2>&1; then
    echo "self_test: $name PASSED, a failure was expected"
    failed=1
  elif ! grep -q -E "$cause" "$out/$name/summary.txt"; then
    echo "self_test: $name failed, but not with: $cause"
    tail -n 5 "$out/$name/summary.txt"
    failed=1
  else
    echo "self_test: $name failed as expected: $(grep -m 1 -o -E "$cause" "$out/$name/summary.txt")"
  fi
}

# The undamaged run, for comparison; its own verdict does not matter here.
run_clean() {
  echo "self_test: clean"
  tests/flat/flat_timing.sh --modes func --corners slow --out "$out/clean" "$@" > "$out/clean.log" 2>&1
  echo "self_test: clean run $(tail -n 1 "$out/clean/summary.txt")"
}

figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$out/$1/func/slow/figures.txt"
}

# ============================================================================
# Damaged inputs
# ============================================================================

# The clk period cut to 500 ps, and geom_ready left without output delays
sed -e 's/func 943 /func 500 /' -e '/set_output_delay .*\$geometry_outputs/d' "$sdc" > "$out/inputs/binner.sdc"
grep -q 'func 500 ' "$out/inputs/binner.sdc" || { echo "self_test: the clk period line was not found in $sdc"; exit 1; }
grep -q 'set_output_delay .*geometry_outputs' "$out/inputs/binner.sdc" \
  && { echo "self_test: the geom_ready output delays were not removed"; exit 1; }

# The first top net that enters slice 0 loses its parasitics. A SPEF with a
# name map names the instance by its index.
slice_index=$(awk '$1 ~ /^\*[0-9]+$/ && $2 == "u_slice0" { print $1; exit }' "$top_spef")
awk -v slice="${slice_index:-u_slice0}" '
  /^\*D_NET / { held = $0 "\n"; holding = 1; next }
  holding { held = held $0 "\n" }
  holding && ($2 ~ "^u_slice0:" || index($2, slice ":") == 1) && $1 == "*I" && !dropped { drop = 1 }
  holding && /^\*END/ { if (!drop) printf "%s", held; else dropped = 1; holding = 0; drop = 0; next }
  !holding { print }
' "$top_spef" > "$out/inputs/top.spef"
cmp -s "$top_spef" "$out/inputs/top.spef" && { echo "self_test: no net of the top SPEF enters u_slice0"; exit 1; }

# The slice module under another name, so that the slices link as black boxes
sed 's/^module bin_slice\b/module bin_slice_renamed/' "$slice_netlist" > "$out/inputs/slice.v"

# A slew limit of 20 ps on the whole design, which every pin misses
{ cat "$sdc"; echo 'set_max_transition 20 [current_design]'; } > "$out/inputs/binner_slew.sdc"

common=(--top-netlist "$top_netlist" --slice-netlist "$slice_netlist" --slice-spef "$slice_spef")

# ============================================================================
# Cases
# ============================================================================

expect_failure missing_spef "no file" \
  "${common[@]}" --top-spef "$out/inputs/missing.spef" --sdc "$sdc"

expect_failure unlinked_slice "session failed|unexpected message" \
  --top-netlist "$top_netlist" --slice-netlist "$out/inputs/slice.v" \
  --top-spef "$top_spef" --slice-spef "$slice_spef" --sdc "$sdc"

run_clean "${common[@]}" --top-spef "$top_spef" --sdc "$sdc"

expect_failure spef_gap "has no parasitics in the top SPEF" \
  "${common[@]}" --top-spef "$out/inputs/top.spef" --sdc "$sdc"

expect_failure damaged "unconstrained endpoints" \
  "${common[@]}" --top-spef "$top_spef" --sdc "$out/inputs/binner.sdc"

expect_failure slew_limit "pins over their slew limit" \
  "${common[@]}" --top-spef "$top_spef" --sdc "$out/inputs/binner_slew.sdc"

# The damaged run must also show the missing output delays and the shorter
# period, whatever the clean run gave.
if [ -s "$out/damaged/func/slow/figures.txt" ] && [ -s "$out/clean/func/slow/figures.txt" ]; then
  clean_wns=$(figure clean setup_wns)
  damaged_wns=$(figure damaged setup_wns)
  unconstrained=$(figure damaged unconstrained)
  echo "self_test: setup WNS $clean_wns ps clean, $damaged_wns ps at 500 ps; $unconstrained unconstrained endpoints"
  grep "check_setup" "$out/damaged/summary.txt"
  awk -v clean="$clean_wns" -v damaged="$damaged_wns" 'BEGIN { exit !(damaged <= clean - 400) }' \
    || { echo "self_test: the 500 ps period did not lower the setup slack by 400 ps or more"; failed=1; }
  grep -q "negative setup slack" "$out/damaged/summary.txt" \
    || { echo "self_test: the 500 ps period gave no negative setup slack"; failed=1; }
  [ "${unconstrained:-0}" -gt 0 ] && grep -q "check_setup: .*output" "$out/damaged/summary.txt" \
    || { echo "self_test: geom_ready without output delays was not reported"; failed=1; }
else
  echo "self_test: the clean or the damaged run wrote no figures"
  failed=1
fi

if [ $failed -eq 0 ]; then echo "self_test: PASS"; else echo "self_test: FAIL"; fi
exit $failed
