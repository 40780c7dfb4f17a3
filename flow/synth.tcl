# -----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis with clock gating
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Lane enable flops kept apart
# Each lane root gate has its own enable flop by the clock plan. The RTL
# loads both from one term, so coarse synthesis would fold the two bits of
# the register into one flop, which then drove both gates with 520 fF and
# held the only setup miss (run 08). Its bits are made single cells and kept.
yosys proc
simplemap {cmc_ctrl$cmc.u_ctrl/$driver$enable_lane}
setattr -set keep 1 {cmc_ctrl$cmc.u_ctrl/w:enable_lane} %ci1 {cmc_ctrl$cmc.u_ctrl/w:enable_lane} %d

# Coarse synthesis
synth -run :fine

# Kept hierarchy
# The lane units, histograms and the gains unit stay modules, so that their
# cells carry their instance path into placement regions and timing reports.
# The parts of the gains unit's carry-select sums stay apart too,
# because logic optimization of the flat unit folded the pair back into one
# ripple (1.0 ns longer at slow).
foreach unit {cmc_lane cmc_trace_buf cmc_tap_bank cmc_hist cmc_norm cmc_add cmc_subtract} {
  setattr -mod -set keep_hierarchy 1 *${unit}*
}
# Histogram collar registers kept apart
# The two histogram collars are one BIST group and see the same inputs, so
# flat synthesis would merge their registers and drive both macros' BIST
# ports from one collar; the rtl comparison of the final netlist then could
# not match the second collar (run 08).
setattr -set keep 1 \
  {cmc_bist_collar$cmc.g_hist_collar*/t:$adff} {cmc_bist_collar$cmc.g_hist_collar*/t:$adffe} \
  {cmc_bist_collar$cmc.g_hist_collar*/t:$dff} {cmc_bist_collar$cmc.g_hist_collar*/t:$dffe}
synth -flatten -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print
opt -purge

techmap -map $::env(LATCH_MAP_FILE)

# Clock gates
# Every register bank with an enable gets its own sg13g2_slgcp_1. The test
# enable is tied low here and moved to scan_en when scan flops are swapped in.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 1

# Flip-flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
