#!/usr/bin/env bash
# ============================================================================
# check_handoff.sh  Hand-off files against their manifest
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

handoff=${1:-build/handoff}
manifest=$handoff/MANIFEST.sha256

# Design, level and the databases delivered beside the level's views
folders=(
  "frozen bin_slice final.odb 5_route.odb"
  "frozen binner    final.odb 5_route.odb"
  "eco    bin_slice final.odb eco_route.odb"
  "eco    binner    final.odb"
)
corners="slow fast typical"

problems=0
fail() {
  echo "handoff: FAIL $*"
  problems=$((problems + 1))
}

[ -d "$handoff" ] || { echo "handoff: FAIL no folder $handoff"; exit 1; }
[ -s "$manifest" ] || { echo "handoff: FAIL no manifest $manifest"; exit 1; }
command -v sha256sum > /dev/null || { echo "handoff: FAIL sha256sum is not installed"; exit 1; }

# ============================================================================
# Manifest lines
# ============================================================================

listed=$(mktemp)
present=$(mktemp)
trap 'rm -f "$listed" "$present"' EXIT

number=0
while IFS= read -r line; do
  number=$((number + 1))
  if [[ ! $line =~ ^[0-9a-f]{64}\ [\ *]([^/].*)$ ]]; then
    fail "manifest line $number is not a digest and a relative path: $line"
    continue
  fi
  path=${BASH_REMATCH[1]}
  case /$path/ in
    */../*|*/./*) fail "manifest line $number leaves the hand-off: $path" ;;
  esac
  echo "$path" >> "$listed"
done < "$manifest"

repeated=$(sort "$listed" | uniq -d)
[ -z "$repeated" ] || fail "listed more than once: $(echo $repeated)"

# ============================================================================
# Digests and coverage
# ============================================================================

(cd "$handoff" && sha256sum --check --strict --quiet MANIFEST.sha256) 2>&1 | sed 's/^/handoff: /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "files differ from their digests or are missing"

(cd "$handoff" && find . -type f ! -path ./MANIFEST.sha256 -printf '%P\n') | LC_ALL=C sort > "$present"
unlisted=$(LC_ALL=C sort -u "$listed" | LC_ALL=C comm -13 - "$present")
for path in $unlisted; do
  fail "not in the manifest: $path"
done

# ============================================================================
# Views and databases of each level
# ============================================================================

for entry in "${folders[@]}"; do
  read -r design level databases <<< "$entry"
  files="$level.gds $level.lef $level.v $level.spef $level.sdc $databases"
  for corner in $corners; do
    files="$files ${level}_$corner.lib"
  done
  for file in $files; do
    path=$design/$level/$file
    [ -s "$handoff/$path" ] || fail "no file $path"
  done
done

if [ $problems -gt 0 ]; then
  echo "handoff: FAIL, $problems problems found in $handoff"
  exit 1
fi
echo "handoff: PASS, $(wc -l < "$listed") files of both designs match $manifest"
