#!/bin/sh
# -----------------------------------------------------------------------------
# antenna_strict.sh  Antenna ratios with macro internals, by layer
# -----------------------------------------------------------------------------
set -u

results=build/flow/results/ihp-sg13g2/cmc/eco
gds=${1:-$results/6_final.gds}
work=${2:-build/checks/antenna_strict}
scripts=$(dirname "$0")
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

fail() { echo "FAIL antenna_strict $*"; exit 1; }

command -v klayout > /dev/null || fail "no klayout"
[ -f "$gds" ] || fail "no GDS $gds"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
mkdir -p "$work"

# The deck reads relative paths from the input's folder
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# The kit's deck, edited in the work folder, with its rule files read from
# the kit. Every edit must take.
deck=$work/strict.drc
sed -f "$scripts/antenna_strict.sed" -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
  "$decks/antenna.drc" > "$deck" || fail "deck edit failed"
grep -q "put('has_diode', 0)" "$deck" || fail "diode flag edit did not take"
[ "$(grep -c '{ "d" => diode, var =>' "$deck")" -eq 1 ] || fail "layer diode edit did not take"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$deck" || fail "layer ratio edit did not take"
grep -q "^script_dir = '$decks'" "$deck" || fail "rule folder edit did not take"

# The deck has no time limit of its own, and takes over half an hour on
# the block
report=$work/antenna.lyrdb
rm -f "$report"
timeout 7200 klayout -b -r "$deck" -rd input="$gds" -rd topcell=cmc -rd report="$report" -rd threads=4 \
  -rd log="$work/antenna.log" > "$work/klayout.log" 2>&1 || fail "klayout stopped, status $? ($work/klayout.log)"
grep -q "Executing rule Ant.i" "$work/klayout.log" || fail "deck did not reach its last rule ($work/klayout.log)"
[ -s "$report" ] || fail "no report $report"

"$python" "$scripts/antenna_strict.py" "$gds" "$report"
