#!/bin/sh
# -----------------------------------------------------------------------------
# netlist_sim.sh  Verilator build of a netlist with kit models
# -----------------------------------------------------------------------------
set -eu

# Top, netlist, work folder, then the top's own sources
top=$1
netlist=$2
work=$3
shift 3

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
views=$kit/sg13g2_sram/verilog
scripts=$(dirname "$0")

for file in "$netlist" "$liberty" "$@"; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
done
mkdir -p "$work"

# Cell models
# Cells come from the kit's Liberty through Yosys, the clock gate from its own
# model and the macros from the kit's functional views.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || { cat "$work/cells.log" >&2; exit 1; }

# Build, with any options in SIM_FLAGS. The saif build of the power script
# took over 20 minutes beside the two sign-off runs of make signoff (run 31).
timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL ${SIM_FLAGS:-} --top-module "$top" -Mdir "$work/obj" -o "V$top" "$@" \
  "$work/cells.v" "$scripts/sg13g2_slgcp_1.v" \
  "$views/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$views/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$views/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$views/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$netlist" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log" >&2; exit 1; }
