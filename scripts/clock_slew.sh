#!/bin/sh
# -----------------------------------------------------------------------------
# clock_slew.sh  Clock-path slew limit of the SDC, measured
# -----------------------------------------------------------------------------
set -u

results=build/flow/results/ihp-sg13g2/cmc/eco
sdc=${1:-constraints/cmc.sdc}
odb=${2:-$results/6_final.odb}
parasitics=${3:-$results/6_final.spef}
work=${4:-build/checks/clock_slew}
scripts=$(dirname "$0")

fail() { echo "FAIL clock_slew $*"; exit 1; }

[ -f "$sdc" ] || fail "no SDC $sdc"

# Limits on clock paths
# The smallest limit is applied to every clock.
lines=$(sed -e 's/#.*//' "$sdc" | grep 'set_max_transition' | grep -c -e '-clock_path')
if [ "$lines" -eq 0 ]; then
  echo "PASS clock_slew does not apply: $sdc sets no set_max_transition -clock_path, so the clock pins are held only to Liberty's slew limits, which sign-off checks"
  exit 0
fi
limits=$(sed -e 's/#.*//' "$sdc" | grep 'set_max_transition' | grep -e '-clock_path' \
  | sed -n 's/.*set_max_transition\( -clock_path\)* \([0-9][0-9.]*\)[ ].*/\2/p')
[ "$(echo "$limits" | grep -c .)" -eq "$lines" ] || fail "limit not read from every set_max_transition -clock_path line of $sdc"
limit=$(echo "$limits" | sort -g | head -1)

command -v openroad > /dev/null || fail "no openroad"
[ -f "$odb" ] || fail "no database $odb"
[ "$parasitics" = placement ] || [ -f "$parasitics" ] || fail "no parasitics $parasitics"
mkdir -p "$work"

# Every mode at every corner
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
over=0
worst=0
worst_at=""
for corner in slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C; do
  cells=${corner%%:*}
  macros=${corner##*:}
  for mode in func shift bist; do
    log=$work/$mode.$cells.log
    CHECK_ODB=$odb CHECK_SDC=$sdc CHECK_MODE=$mode CHECK_CORNER=$cells CHECK_PARASITICS=$parasitics CHECK_LIMIT=$limit \
    CHECK_LIBS="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$macros.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_$macros.lib" \
      timeout 900 openroad -exit -no_init -threads 4 "$scripts/clock_slew.tcl" > "$log" 2>&1 \
      || fail "$mode at $cells did not run ($log)"
    set -- $(grep '^SLEW ' "$log")
    [ $# -eq 11 ] && [ "$5" -gt 0 ] || fail "no clock pins measured in $mode at $cells ($log)"
    over=$((over + $7))
    if [ "$(echo "$9 > $worst" | bc)" -eq 1 ]; then
      worst=$9
      worst_at="${11} ($mode, $cells)"
    fi
  done
done

figure="worst $worst ns at $worst_at against $limit ns, $over pin slews over the limit in 3 modes at 3 corners"
[ "$over" -eq 0 ] || fail "$figure"
echo "PASS clock_slew $figure"
