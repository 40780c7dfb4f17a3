#!/bin/sh
# -----------------------------------------------------------------------------
# outline.sh  Floorplan, pin and scan checks of a layout
# -----------------------------------------------------------------------------
set -u

results=build/flow/results/ihp-sg13g2/cmc/eco
odb=${1:-$results/6_final.odb}
work=${2:-build/checks/outline}
scripts=$(dirname "$0")

fail() { echo "FAIL outline $*"; exit 1; }

command -v openroad > /dev/null || fail "no openroad"
[ -f "$odb" ] || fail "no database $odb"
mkdir -p "$work"

# Every check of check_floorplan.tcl must pass, and its summary must count
# exactly the verdict lines in the log
log=$work/check_floorplan.log
CHECK_ODB=$odb CHECK_CONFIG=flow/config.mk timeout 900 openroad -exit -no_init -threads 4 \
  "$scripts/check_floorplan.tcl" > "$log" 2>&1
status=$?
summary=$(grep -E '^check_floorplan: [0-9]+ checks, [0-9]+ passed, [0-9]+ failed$' "$log") ||
  fail "check_floorplan did not finish, status $status ($log)"
set -- $summary
checks=$2
failed=$6
lines=$(grep -cE '^(PASS|FAIL)  [a-z0-9_]+  ' "$log")
[ "$lines" -eq "$checks" ] || fail "$lines verdict lines for $checks checks ($log)"
[ "$(grep -cE '^FAIL  ' "$log")" -eq "$failed" ] || fail "summary and verdict lines disagree ($log)"
if [ "$failed" -eq 0 ] && [ $status -ne 0 ]; then
  fail "check_floorplan exited with status $status and no failed check ($log)"
fi

# Items named in the result line
details=""
for item in aspect utilization placed_utilization pin_sides scan_chains scan_spares; do
  line=$(grep -E "^(PASS|FAIL)  $item  " "$log") || fail "no $item line ($log)"
  details="$details; $item ${line#*  $item  }"
done
details=${details#; }

if [ "$failed" -ne 0 ]; then
  failures=$(grep -E '^FAIL  ' "$log" | sed -E 's/^FAIL  ([a-z0-9_]+)  /\1 /' | awk 'NR > 1 { printf "; " } { printf "%s", $0 }')
  fail "$failed of $checks checks: $failures"
fi
echo "PASS outline $checks checks; $details"
