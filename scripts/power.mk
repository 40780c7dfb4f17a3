# -----------------------------------------------------------------------------
# power.mk  Hand-off power figures and their activity
# -----------------------------------------------------------------------------

POWER_FINAL   ?= build/flow/results/ihp-sg13g2/cmc/eco
POWER_ODB     ?= $(POWER_FINAL)/6_final.odb
POWER_NETLIST ?= $(POWER_FINAL)/6_final.v
POWER_SPEF    ?= $(POWER_FINAL)/6_final.spef
POWER_DIR     ?= build/power
POWER_PERIOD_NS ?= 8.333
export POWER_PERIOD_NS
POWER_KIT     := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
POWER_LIBS    := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                 $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power power-groups check-case-power_table

# Breakdown by clock-network group, from the window activity of the three
# runs in folder $(1), as the ratio script wrote it for the same netlist.
# POWER_CHAIN_MASTER gives a trial master to the delay buffers inside a chain.
POWER_CHAIN_MASTER ?=

define power_groups
	mkdir -p $(1)/groups
	CHECK_ODB=$(POWER_ODB) CHECK_PARASITICS=$(POWER_SPEF) CHECK_ACTIVITY=$(1) \
	CHECK_OUTPUT=$(1)/groups CHECK_SDC=constraints/cmc.sdc CLK_PERIOD=$(POWER_PERIOD_NS) CHECK_RUNS="idle quarter workload" \
	CHECK_LIBS="$(POWER_LIBS)" CHECK_CHAIN_MASTER="$(POWER_CHAIN_MASTER)" \
	  timeout 1800 openroad -exit -no_init -threads 4 scripts/power_groups.tcl > $(1)/groups/power_groups.log 2>&1 \
	  || { tail -20 $(1)/groups/power_groups.log; exit 1; }
	grep '^GROUPS ' $(1)/groups/power_groups.log
endef

# =============================================================================
# Figures at idle, quarter and full load
# =============================================================================

# The clk period is the 120 MHz grade's unless POWER_PERIOD_NS=8.0 is given.
# The ratio script's verdict is kept rather than stopping the target, so that
# a missed ratio still gives its figures. The table step fails on any other
# failure of that script.
power:
	rm -rf $(POWER_DIR)/groups
	rm -f $(POWER_DIR)/*.rpt $(POWER_DIR)/verdict.txt
	mkdir -p $(POWER_DIR)
	-scripts/power_ratio.sh $(POWER_ODB) $(POWER_NETLIST) $(POWER_SPEF) $(POWER_DIR) > $(POWER_DIR)/verdict.txt
	cat $(POWER_DIR)/verdict.txt
	$(call power_groups,$(POWER_DIR))
	python3 scripts/power_table.py $(POWER_DIR) tb/cmc_tb.sv $(POWER_LIBS) > $(POWER_DIR)/power_table.rpt
	cat $(POWER_DIR)/power_table.rpt

# =============================================================================
# Breakdown alone
# =============================================================================

# On activity that a power run left, for example that of an older layout
POWER_ACTIVITY ?= $(POWER_DIR)

power-groups:
	$(call power_groups,$(POWER_ACTIVITY))

# =============================================================================
# Failing case
# =============================================================================

# A bench copy with a third added statement must stop the table. The case
# reuses the files of the last power run.
POWER_CASE = $(POWER_DIR)/cases/bench_edit

check-case-power_table: CHECKS_DIR = $(POWER_DIR)/cases
check-case-power_table:
	rm -rf $(POWER_CASE) && mkdir -p $(POWER_CASE)
	for file in verdict.txt activity.txt $(foreach run,idle quarter workload,$(run).power.rpt $(run).annotation.rpt $(run).toggles.rpt); do \
	  cp $(POWER_DIR)/$$file $(POWER_CASE)/ || exit 1; \
	done
	for run in idle quarter workload; do ln -s $(abspath $(POWER_DIR))/$$run.saif $(POWER_CASE)/$$run.saif; done
	sed -f tests/cases/power_table_bench_edit.sed $(POWER_DIR)/cmc_tb.sv > $(POWER_CASE)/cmc_tb.sv
	! cmp -s $(POWER_DIR)/cmc_tb.sv $(POWER_CASE)/cmc_tb.sv
	$(call expect_failure,python3 scripts/power_table.py $(POWER_CASE) tb/cmc_tb.sv $(POWER_LIBS),power_table,differs from)

# =============================================================================
# Clock tree stage
# =============================================================================

# The same figures and breakdown on the tree's database, with wires estimated
# from placement and the fitted wire RC, so that a tree can be judged before
# routing. The netlist is written from that database, which holds no filler
# or other physical-only cell yet.
POWER_CTS_ODB ?= $(CTS_ODB)
POWER_CTS_DIR ?= build/power_cts

.PHONY: power-cts
power-cts:
	mkdir -p $(POWER_CTS_DIR)
	echo 'read_db $(POWER_CTS_ODB); write_verilog $(POWER_CTS_DIR)/4_cts.v' \
	  | openroad -exit -no_init > $(POWER_CTS_DIR)/netlist.log 2>&1 || { tail $(POWER_CTS_DIR)/netlist.log; exit 1; }
	$(MAKE) power POWER_ODB=$(POWER_CTS_ODB) POWER_NETLIST=$(POWER_CTS_DIR)/4_cts.v POWER_SPEF=estimate POWER_DIR=$(POWER_CTS_DIR)
