#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing of both levels at SS and FF
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

top_netlist=build/binner/final.v
slice_netlist=build/bin_slice/final.v
top_spef=build/binner/final.spef
slice_spef=build/bin_slice/final.spef
sdc=flow/sdc/binner.sdc
out=build/flat
modes="func shift"
corners="slow fast"
session_limit=3600

usage() {
  cat <<EOF
usage: tests/flat/flat_timing.sh [options]
  --top-netlist FILE    the top's netlist ($top_netlist)
  --slice-netlist FILE  the slice's netlist ($slice_netlist)
  --top-spef FILE       the top's SPEF ($top_spef)
  --slice-spef FILE     the slice's SPEF ($slice_spef)
  --no-spef             netlists alone, with no wire delay
  --sdc FILE            the top's constraints ($sdc)
  --modes LIST          ($modes)
  --corners LIST        ($corners)
  --out DIR             reports and summary ($out)
EOF
}

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist)   top_netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-spef)      top_spef=$2; shift 2 ;;
    --slice-spef)    slice_spef=$2; shift 2 ;;
    --no-spef)       top_spef=none; slice_spef=none; shift ;;
    --sdc)           sdc=$2; shift 2 ;;
    --modes)         modes=$2; shift 2 ;;
    --corners)       corners=$2; shift 2 ;;
    --out)           out=$2; shift 2 ;;
    -h|--help)       usage; exit 0 ;;
    *)               usage >&2; exit 2 ;;
  esac
done

fail() {
  echo "flat_timing: FAIL $*" | tee -a "$out/summary.txt"
  exit 1
}

mkdir -p "$out"
: > "$out/summary.txt"

# ============================================================================
# Inputs
# ============================================================================

inputs="$top_netlist $slice_netlist $sdc"
[ "$top_spef" = none ] || inputs="$inputs $top_spef $slice_spef"
for file in $inputs; do
  [ -s "$file" ] || fail "no file $file"
done
for tool in sta python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# OpenSTA times a net that enters a slice in two pieces with no wire between
# them, so both levels' parasitics are joined into one file first.
if [ "$top_spef" = none ]; then
  spef=none
  parasitics="none: netlists alone, wires count for nothing"
else
  spef=$out/flat.spef
  blocks=""
  for slice in 0 1 2 3; do
    blocks="$blocks --block u_slice$slice=$slice_spef"
  done
  python3 tests/flat/stitch_spef.py --top "$top_spef" $blocks --out "$spef" --unjoined "$out/unjoined.txt" \
    > "$out/stitch.log" 2>&1 || fail "stitching the SPEF: $(tail -n 1 "$out/stitch.log")"
  parasitics="$top_spef with $slice_spef in each slice"
fi

# ============================================================================
# Sessions
# ============================================================================

# Black boxes are allowed only for cells without timing (taps, fill, decap),
# and the clk to pclk warning only where the periods share no multiple.
allowed='^Warning 198: .* module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found\. Creating black box|^Warning 1010: No common period was found between clocks clk and pclk\.$'

status=0
rows=""
for mode in $modes; do
  for corner in $corners; do
    dir=$out/$mode/$corner
    mkdir -p "$dir"
    rm -f "$dir/figures.txt"
    echo "flat_timing: $mode $corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_SDC=$sdc FLAT_SPEF=$spef FLAT_UNJOINED=$out/unjoined.txt \
      FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
      timeout $session_limit sta -threads 2 -no_init -no_splash -exit tests/flat/flat_timing.tcl \
      > "$dir/session.log" 2>&1
    result=$?

    problem=""
    if [ $result -eq 124 ]; then
      problem="timed out after $session_limit s"
    elif [ $result -ne 0 ] || [ ! -s "$dir/figures.txt" ]; then
      problem="session failed: $(grep -m 1 -E '^(flat: ERROR|Error)' "$dir/session.log" || tail -n 1 "$dir/session.log")"
    else
      unexpected=$(grep -E '^(Warning|Error)' "$dir/session.log" | grep -v -E "$allowed" | head -n 1)
      [ -z "$unexpected" ] || problem="unexpected message: $unexpected"
    fi

    if [ -n "$problem" ]; then
      status=1
      rows="$rows$(printf '%-6s %-6s %s' "$mode" "$corner" "FAIL $problem")\n"
      continue
    fi

    figure() { awk -v key="$1" '$1 == key { print $2 }' "$dir/figures.txt"; }
    verdict=$(figure verdict)
    [ "$verdict" = PASS ] || status=1
    rows="$rows$(printf '%-6s %-6s %9s %10s %6s %9s %10s %6s %6s %6s %8s %8s  %s' \
      "$mode" "$corner" \
      "$(figure setup_wns)" "$(figure setup_tns)" "$(figure setup_failing)" \
      "$(figure hold_wns)" "$(figure hold_tns)" "$(figure hold_failing)" \
      "$(figure slew_violations)" "$(figure cap_violations)" \
      "$(figure unconstrained)" "$(figure unannotated)" "$verdict")\n"
    while read -r reason; do
      rows="$rows$(printf '%15s %s' '' "$reason")\n"
    done < <(awk '$1 == "failure" { $1 = ""; print substr($0, 2) }' "$dir/figures.txt")
  done
done

# ============================================================================
# Summary
# ============================================================================

{
  echo "Flat timing of binner with four bin_slice instances"
  echo "  netlists    $top_netlist, $slice_netlist"
  echo "  parasitics  $parasitics"
  echo "  constraints $sdc"
  echo "  slew, load  pins over the cells' and the SDC's limits"
  echo
  printf '%-6s %-6s %9s %10s %6s %9s %10s %6s %6s %6s %8s %8s  %s\n' \
    mode corner "setup WNS" "setup TNS" fail "hold WNS" "hold TNS" fail slew load uncons unannot verdict
  printf '%-6s %-6s %9s %10s %6s %9s %10s %6s %6s %6s %8s %8s\n' \
    "" "" ps ps "" ps ps "" pins pins "" ""
  printf "$rows"
  echo
  if [ $status -eq 0 ]; then echo "flat_timing: PASS"; else echo "flat_timing: FAIL"; fi
} | tee "$out/summary.txt"
exit $status
