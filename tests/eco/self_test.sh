#!/usr/bin/env bash
# ============================================================================
# self_test.sh  The ECO scripts refuse bad inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

FROZEN=${FROZEN:-build/bin_slice/final.v}
NEW=${NEW:-build/eco/bin_slice/1_synth.v}
OUT=${1:-build/eco/self_test}
mkdir -p "$OUT"
failures=0

# expect NAME CODE COMMAND...: the command must exit with CODE
expect() {
  local name=$1 code=$2
  shift 2
  "$@" > "$OUT/$name.log" 2>&1
  local found=$?
  if [ "$found" -eq "$code" ]; then
    echo "self_test: $name exits $found as it should: $(grep -m1 -E 'ERROR|FAIL|proof different' "$OUT/$name.log")"
  else
    echo "self_test: $name exits $found, not $code (see $OUT/$name.log)"
    failures=$((failures + 1))
  fi
}

for input in "$FROZEN" "$NEW"; do
  [ -f "$input" ] || { echo "self_test: no $input"; exit 1; }
done

# Inputs
python3 - "$NEW" "$OUT/moved_clock.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(\\height\[0\]\$_DFF_P_\s*\(\s*\.CLK\()clk(\))"
text, count = re.subn(pattern, r"\1\\u_in.g_entry[0].entry_clk \2", text)
if count != 1:
    sys.exit("cannot move the clock of height[0]")
open(sys.argv[2], "w").write(text)
EOF
python3 - "$NEW" "$OUT/gated_twice.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(\\height\[0\]\$_DFF_P_\s*\(\s*\.CLK\()clk(\))"
text, count = re.subn(pattern, r"\1test_gated_clk\2", text)
if count != 1:
    sys.exit("cannot move the clock of height[0]")
gate = (" wire test_gated_clk;\n"
        " ICGx2_ASAP7_75t_R test_gate (.CLK(\\u_in.g_entry[0].entry_clk ), .ENA(1'b1), .SE(scan_en),"
        " .GCLK(test_gated_clk));\n")
end = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:end] + gate + text[end:])
EOF
python3 - "$FROZEN" "$OUT/renamed.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
names = re.findall(r"^ (?!FILLER|DECAP|TAPCELL)\w+ ([^\s(]+)\s*\(", text, re.M)
step = max(1, round(100 / 3))
renamed = set(names[::step])
def rename(match):
    return match.group(0).replace(match.group(1), match.group(1) + "_moved") if match.group(1) in renamed else match.group(0)
text = re.sub(r"^ (?!FILLER|DECAP|TAPCELL)\w+ ([^\s(]+)\s*\(", rename, text, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"renamed {len(renamed)} of {len(names)} instances")
EOF

# Change list
expect patch_missing_netlist 2 python3 flow/eco/netlist_patch.py --frozen "$FROZEN" --new "$OUT/absent.v" \
  --out "$OUT/missing/patch.tcl" --no-proof
expect patch_moved_clock 2 python3 flow/eco/netlist_patch.py --frozen "$FROZEN" --new "$OUT/moved_clock.v" \
  --out "$OUT/moved_clock/patch.tcl" --no-proof
expect patch_gated_twice 2 python3 flow/eco/netlist_patch.py --frozen "$FROZEN" --new "$OUT/gated_twice.v" \
  --out "$OUT/gated_twice/patch.tcl" --no-proof
expect patch_damaged_proof 1 python3 flow/eco/netlist_patch.py --frozen "$FROZEN" --new "$NEW" \
  --out "$OUT/damaged/patch.tcl" --damage --attempts 1

# Counter
expect count_missing_netlist 2 python3 tests/eco/count_changes.py "$FROZEN" "$OUT/absent.v"
expect count_renamed_3pct 1 python3 tests/eco/count_changes.py "$FROZEN" "$OUT/renamed.v"

if [ "$failures" -ne 0 ]; then
  echo "self_test: FAIL, $failures checks did not fail as they should"
  exit 1
fi
echo "self_test: PASS, every bad input was refused"
