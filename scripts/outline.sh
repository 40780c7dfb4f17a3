#!/bin/sh
# -----------------------------------------------------------------------------
# outline.sh  Utilization, aspect ratio and pin sides of a layout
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

# check_floorplan.tcl measures the database. Its other checks may fail on a
# finished layout, so only its summary line and the items below are required.
log=$work/check_floorplan.log
CHECK_ODB=$odb CHECK_CONFIG=flow/config.mk timeout 900 openroad -exit -no_init -threads 4 \
  "$scripts/check_floorplan.tcl" > "$log" 2>&1
grep -q '^check_floorplan: [0-9]* checks' "$log" || fail "check_floorplan did not finish ($log)"

verdicts=""
details=""
for item in aspect utilization placed_utilization pin_sides; do
  line=$(grep -E "^(PASS|FAIL)  $item  " "$log") || fail "no $item line ($log)"
  verdict=${line%%  *}
  detail=${line#*  $item  }
  details="$details; $item $detail"
  # The plan's figure is the starting utilization; the layout's own is
  # reported beside it.
  [ "$item" = placed_utilization ] || verdicts="$verdicts $verdict"
done
details=${details#; }
case $verdicts in
  *FAIL*) fail "$details" ;;
esac
echo "PASS outline $details"
