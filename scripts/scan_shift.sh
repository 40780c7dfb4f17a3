#!/bin/sh
# -----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation through every chain
# -----------------------------------------------------------------------------
set -u

results=build/flow/results/ihp-sg13g2/cmc/eco
netlist=${1:-$results/6_final.v}
work=${2:-build/checks/scan_shift}
scripts=$(dirname "$0")

fail() { echo "FAIL scan_shift $*"; exit 1; }

for tool in sta yosys verilator timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"

# Chain lengths from the netlist
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
CHECK_NETLIST=$netlist CHECK_OUTPUT=$work/chains.txt \
CHECK_LIBS="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib" \
  timeout 600 sta -no_init -exit "$scripts/scan_chains.tcl" > "$work/chains.log" 2>&1 \
  || fail "chain trace did not run ($work/chains.log)"
[ "$(grep -c '^chain [0-7] [1-9][0-9]* end$' "$work/chains.txt")" -eq 8 ] \
  || fail "chains not traced from scan_in to scan_out: $(tr '\n' ' ' < "$work/chains.txt")"
total=$(awk '$1 == "flops" { print $2 }' "$work/chains.txt")
spares=$(awk '$1 == "spares" { print $2 }' "$work/chains.txt")
[ -n "$spares" ] || fail "no count of spare scan flops ($work/chains.txt)"
flops=$(awk '/^chain/ { sum += $3 } END { print sum }' "$work/chains.txt")
[ "$flops" = "$total" ] || fail "$flops of ${total:-an unknown number of} scan flops on the chains"
lengths=$(awk '/^chain/ { printf "%s%d", (NR > 1 ? " " : ""), $3 }' "$work/chains.txt")
plusargs=$(awk '/^chain/ { printf "+length%d=%d ", $2, $3 }' "$work/chains.txt")

# Simulation
"$scripts/netlist_sim.sh" scan_shift_tb "$netlist" "$work" "$scripts/scan_shift_tb.sv" \
  2> "$work/sim_build.err" || fail "simulation build failed ($work/build.log)"
timeout 600 "$work/obj/Vscan_shift_tb" $plusargs > "$work/sim.log" 2>&1 \
  || fail "simulation did not finish ($work/sim.log)"
grep -q '^SCAN DONE$' "$work/sim.log" || fail "simulation did not finish ($work/sim.log)"

# Verdict
checked=$(grep -c '^SCAN chain [0-7] length [0-9]* checked 200 errors' "$work/sim.log")
[ "$checked" -eq 8 ] || fail "$checked of 8 chains reported ($work/sim.log)"
wrong=$(awk '/^SCAN chain/ && $9 != 0 { printf " %d (%d of %d bits)", $3, $9, $7 }' "$work/sim.log")
if [ -n "$wrong" ]; then
  fail "chain lengths $lengths, wrong bits at the outputs of chains$wrong"
fi
echo "PASS scan_shift 8 chains of $lengths flops ($flops in all), 200 bits each arrived in order; $spares unused spare scan flops off the chains"
