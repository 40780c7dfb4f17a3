#!/bin/sh
# -----------------------------------------------------------------------------
# bist_netlist.sh  Memory test simulated on the netlist
# -----------------------------------------------------------------------------
set -u

results=build/flow/results/ihp-sg13g2/cmc/eco
netlist=${1:-$results/6_final.v}
work=${2:-build/checks/bist_netlist}
scripts=$(dirname "$0")

fail() { echo "FAIL bist_netlist $*"; exit 1; }

for tool in yosys verilator timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"

"$scripts/netlist_sim.sh" bist_netlist_tb "$netlist" "$work" "$scripts/bist_netlist_tb.sv" \
  2> "$work/sim_build.err" || fail "simulation build failed ($work/build.log)"

# Good macros, then a stuck bit in lane 0's first trace macro
for run in good fault; do
  plusarg=$([ $run = fault ] && echo +fault || true)
  timeout 600 "$work/obj/Vbist_netlist_tb" $plusarg > "$work/$run.log" 2>&1 \
    || fail "$run run did not finish ($work/$run.log)"
  grep -q '^BIST done_fell [01] done [01] fail [01] cycles [0-9]* map [0-9a-f]* status [0-9a-f]*$' "$work/$run.log" \
    || fail "no result line in the $run run ($work/$run.log)"
done

# Verdict
set -- $(grep '^BIST ' "$work/good.log")
good="good macros: done $5, fail $7 after $9 cycles, BIST_MAP ${11}, STATUS ${13}"
good_ok=$([ "$3$5$7" = 110 ] && [ "${11}" = 0000 ] && [ "${13}" = 0600 ] && echo 1 || echo 0)
set -- $(grep '^BIST ' "$work/fault.log")
fault="stuck bit in lane 0 trace macro 0: done $5, fail $7, BIST_MAP ${11}, STATUS ${13}"
fault_ok=$([ "$3$5$7" = 111 ] && [ "${11}" = 0001 ] && [ "${13}" = 0e00 ] && echo 1 || echo 0)
if [ "$good_ok$fault_ok" != 11 ]; then
  fail "$good; $fault"
fi
echo "PASS bist_netlist $good; $fault"
