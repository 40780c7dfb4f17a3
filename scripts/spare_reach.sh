#!/bin/sh
# -----------------------------------------------------------------------------
# spare_reach.sh  Spare groups and their reach on the final layout
# -----------------------------------------------------------------------------
set -u

results=build/flow/results/ihp-sg13g2/cmc/eco
odb=${1:-$results/6_final.odb}
work=${2:-build/checks/spare_reach}

fail() { echo "FAIL spare_reach $*"; exit 1; }

command -v openroad > /dev/null || fail "no openroad"
[ -f "$odb" ] || fail "no database $odb"
mkdir -p "$work"

CHECK_ODB=$odb timeout 900 openroad -exit -no_init -threads 4 "$(dirname "$0")/spare_reach.tcl" \
  > "$work/spare_reach.log" 2>&1
status=$?
result=$(grep -E '^(PASS|FAIL) spare_reach ' "$work/spare_reach.log") || fail "no result ($work/spare_reach.log)"
# Faults and used groups in full; the cells beyond reach of a complete
# group, which can be thousands after a change, are counted here and listed
# in the log
grep '^  ' "$work/spare_reach.log" | grep -v '^  beyond reach of a complete group: '
beyond=$(grep -c '^  beyond reach of a complete group: ' "$work/spare_reach.log")
[ "$beyond" -gt 0 ] && echo "  $beyond cells beyond reach of a complete group, each listed in $work/spare_reach.log"
echo "$result"
[ $status -eq 0 ] && [ "${result%% *}" = PASS ]
