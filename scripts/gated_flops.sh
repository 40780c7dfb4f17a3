#!/bin/sh
# -----------------------------------------------------------------------------
# gated_flops.sh  Share of flops behind clock gates
# -----------------------------------------------------------------------------
set -u

results=build/flow/results/ihp-sg13g2/cmc/eco
netlist=${1:-$results/6_final.v}
work=${2:-build/checks/gated_flops}
scripts=$(dirname "$0")

fail() { echo "FAIL gated_flops $*"; exit 1; }

command -v sta > /dev/null || fail "no sta"
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
CHECK_NETLIST=$netlist \
CHECK_LIBS="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib" \
  timeout 600 sta -no_init -exit "$scripts/gated_flops.tcl" > "$work/gated_flops.log" 2>&1
status=$?
result=$(grep -E '^(PASS|FAIL) gated_flops ' "$work/gated_flops.log") || fail "no result ($work/gated_flops.log)"
spares=$(grep -E '^gated_flops spares: flops [0-9]+, clock gates [0-9]+, ' "$work/gated_flops.log") ||
  fail "no count of spare cells ($work/gated_flops.log)"
echo "$spares"
echo "$result"
[ $status -eq 0 ] && [ "${result%% *}" = PASS ]
