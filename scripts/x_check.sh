#!/bin/sh
# -----------------------------------------------------------------------------
# x_check.sh  Four-state RTL simulation of the control outputs
# -----------------------------------------------------------------------------
set -u

rtl=${1:-rtl}
work=${2:-build/checks/x_check}
scripts=$(dirname "$0")

fail() { echo "FAIL x_check $*"; exit 1; }

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
# design.json's sources, taken from the given folder
[ -f design.json ] || fail "no design.json in $(pwd)"
sources=$(python3 -c 'import json, os, sys
print(" ".join(os.path.join(sys.argv[1], os.path.basename(f)) for f in json.load(open("design.json"))["files"]))' "$rtl") \
  || fail "design.json not read"
views=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Build and run
timeout 300 iverilog -g2012 -DFUNCTIONAL -s x_check_tb -o "$work/x_check.vvp" $sources \
  "$views/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$views/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$views/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$views/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$scripts/sg13g2_slgcp_1.v" "$scripts/x_check_tb.sv" > "$work/build.log" 2>&1 \
  || fail "Icarus build failed ($work/build.log)"
timeout 600 vvp -n "$work/x_check.vvp" > "$work/sim.log" 2>&1 || fail "simulation did not finish ($work/sim.log)"

# Verdict
summary=$(grep '^X_CHECK unknown [0-9]* unknown_data [0-9]* beats_out [0-9]* ring_bytes_out [0-9]*$' "$work/sim.log") \
  || fail "no summary line ($work/sim.log)"
set -- $summary
unknown=$3
unknown_data=$5
beats=$7
ring=$9
figure="$unknown samples with an unknown control output, $unknown_data beats with unknown data, $beats of 4096 beats out, $ring ring bytes"
if [ "$unknown" -ne 0 ] || [ "$unknown_data" -ne 0 ] || [ "$beats" -ne 4096 ] || [ "$ring" -ne 4 ]; then
  fail "$figure"
fi
echo "PASS x_check $figure"
