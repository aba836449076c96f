#!/usr/bin/env bash
set -uo pipefail

fail() { echo "antenna_strict: $*"; exit 2; }

[ $# -ge 3 ] || fail "usage: antenna_strict.sh GDS TOP OUT_DIR [THREADS]"
gds=$1
top=$2
out=$3
threads=${4:-4}
[ -f "$gds" ] || fail "no GDS at $gds"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
command -v klayout > /dev/null || fail "klayout is not on the path"

# klayout resolves relative paths from the deck's folder.
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

# STRICT DECK
# The kit's deck takes a net as protected when a diffusion joins it on any
# layer, and then allows a ratio of 20,000. The copy counts a layer's ratio
# as zero only where a diode of over 0.16 um2 is joined at that layer, and
# holds every net to the unprotected limits (Ant.b 200, Ant.d 20).
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc" || fail "cannot write $out/strict.drc"

grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the diode flag edit did not apply"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the per-layer diode edit did not apply"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc" || fail "the per-layer ratio edit did not apply"
grep -q "^script_dir = '$decks'" "$out/strict.drc" || fail "the script folder edit did not apply"

# RUN
echo "antenna_strict: $gds, top cell $top, $threads threads"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$out/klayout.log"; fail "klayout ended with status $status"; }

python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb"
