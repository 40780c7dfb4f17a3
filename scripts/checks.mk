# -----------------------------------------------------------------------------
# checks.mk  Project sign-off scripts and their failing cases
# -----------------------------------------------------------------------------

CHECKS_DIR     := build/checks
CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/cmc/base
CHECKS_FINAL   ?= build/flow/results/ihp-sg13g2/cmc/eco
CHECKS_ODB     ?= $(CHECKS_FINAL)/6_final.odb
CHECKS_NETLIST ?= $(CHECKS_FINAL)/6_final.v
CHECKS_SPEF    ?= $(CHECKS_FINAL)/6_final.spef
CHECKS_GDS     ?= $(CHECKS_FINAL)/6_final.gds
PLACED_ODB     ?= $(CHECKS_RESULTS)/3_3_place_gp.odb
CHECKS_ROAD    := openroad -exit -no_init -threads 4
PYTHON_EXE     ?= python3

CHECK_NAMES := scan_shift x_check bist_netlist power_ratio gated_flops outline tm2 clock_slew spare_reach \
               antenna_strict

.PHONY: checks antenna-strict checks-placed checks-cases $(addprefix check-case-,$(CHECK_NAMES)) check-case-power_read_data

# =============================================================================
# Final layout
# =============================================================================

# Every script runs, and the target fails if any of them failed
checks:
	@status=0; \
	scripts/scan_shift.sh   $(CHECKS_NETLIST)                         || status=1; \
	scripts/x_check.sh                                               || status=1; \
	scripts/bist_netlist.sh $(CHECKS_NETLIST)                         || status=1; \
	scripts/power_ratio.sh  $(CHECKS_ODB) $(CHECKS_NETLIST) $(CHECKS_SPEF) || status=1; \
	POWER_PERIOD_NS=8.0 scripts/power_ratio.sh $(CHECKS_ODB) $(CHECKS_NETLIST) $(CHECKS_SPEF) \
	  $(CHECKS_DIR)/power_125mhz                                      || status=1; \
	scripts/gated_flops.sh  $(CHECKS_NETLIST)                         || status=1; \
	scripts/outline.sh      $(CHECKS_ODB)                             || status=1; \
	$(PYTHON_EXE) scripts/tm2.py $(CHECKS_GDS)                        || status=1; \
	scripts/clock_slew.sh   constraints/cmc.sdc $(CHECKS_ODB) $(CHECKS_SPEF) || status=1; \
	scripts/spare_reach.sh  $(CHECKS_ODB)                             || status=1; \
	exit $$status

# Antenna ratios on the final GDS, with the wires and gates inside the macros,
# which sign-off's antenna check does not see. It runs for over half an hour,
# so it stands apart from the scripts above.
antenna-strict:
	scripts/antenna_strict.sh $(CHECKS_GDS)

# =============================================================================
# Placed database
# =============================================================================

# The same scripts on the placed database, where no final layout exists yet.
# Power then rests on parasitics estimated from placement.
$(CHECKS_DIR)/placed.v: $(PLACED_ODB)
	mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$< CHECK_OUTPUT=$@ $(CHECKS_ROAD) scripts/write_design.tcl > $(CHECKS_DIR)/placed.log 2>&1

checks-placed: $(CHECKS_DIR)/placed.v
	@status=0; \
	scripts/scan_shift.sh   $< $(CHECKS_DIR)/placed_scan_shift          || status=1; \
	scripts/x_check.sh                                                   || status=1; \
	scripts/bist_netlist.sh $< $(CHECKS_DIR)/placed_bist_netlist        || status=1; \
	scripts/power_ratio.sh  $(PLACED_ODB) $< placement $(CHECKS_DIR)/placed_power || status=1; \
	scripts/gated_flops.sh  $< $(CHECKS_DIR)/placed_gated_flops         || status=1; \
	scripts/outline.sh      $(PLACED_ODB) $(CHECKS_DIR)/placed_outline  || status=1; \
	scripts/clock_slew.sh   constraints/cmc.sdc $(PLACED_ODB) placement $(CHECKS_DIR)/placed_clock_slew || status=1; \
	exit $$status

# =============================================================================
# Failing cases
# =============================================================================

# Each script must exit non-zero on its case with a FAIL line that names the
# planted fault, so that a crash does not count. The edits are applied to
# the placed database, which CI always has.
# $(call expect_failure,COMMAND,NAME,TEXT OF THE FAIL LINE)
define expect_failure
	@if $(1) > $(CHECKS_DIR)/case_$(2).log 2>&1; then \
	  cat $(CHECKS_DIR)/case_$(2).log; echo "$(2) passed its failing case"; exit 1; fi
	@grep "^FAIL $(2) .*$(3)" $(CHECKS_DIR)/case_$(2).log || \
	  { cat $(CHECKS_DIR)/case_$(2).log; echo "$(2) did not report its case"; exit 1; }
	@echo "$(2) failed on its case as it must"
endef

# Case database or netlist: $(call case_design,CASE,OUTPUT)
case_design = mkdir -p $(CHECKS_DIR) && CHECK_ODB=$(PLACED_ODB) CHECK_CASE=$(1) CHECK_OUTPUT=$(2) \
              $(CHECKS_ROAD) scripts/write_design.tcl > $(2).log 2>&1

check-case-scan_shift:
	$(call case_design,tests/cases/scan_shift_sce_low.tcl,$(CHECKS_DIR)/case_scan_shift.v)
	$(call expect_failure,scripts/scan_shift.sh $(CHECKS_DIR)/case_scan_shift.v $(CHECKS_DIR)/case_scan_shift,scan_shift,wrong bits)

check-case-x_check:
	rm -rf $(CHECKS_DIR)/case_x_check && mkdir -p $(CHECKS_DIR)/case_x_check
	cp -r rtl $(CHECKS_DIR)/case_x_check/rtl
	sed -i -f tests/cases/x_check_sot_without_reset.sed $(CHECKS_DIR)/case_x_check/rtl/cmc_out.sv
	! cmp -s rtl/cmc_out.sv $(CHECKS_DIR)/case_x_check/rtl/cmc_out.sv
	$(call expect_failure,scripts/x_check.sh $(CHECKS_DIR)/case_x_check/rtl $(CHECKS_DIR)/case_x_check,x_check,samples with an unknown)

check-case-bist_netlist:
	$(call case_design,tests/cases/bist_netlist_fail_tied.tcl,$(CHECKS_DIR)/case_bist_netlist.v)
	$(call expect_failure,scripts/bist_netlist.sh $(CHECKS_DIR)/case_bist_netlist.v $(CHECKS_DIR)/case_bist_netlist,bist_netlist,stuck bit)

# The activity of a netlist that was not written from the database
check-case-power_ratio: $(CHECKS_DIR)/placed.v
	$(call case_design,tests/cases/power_ratio_foreign_netlist.tcl,$(CHECKS_DIR)/case_power_ratio.odb)
	$(call expect_failure,scripts/power_ratio.sh $(CHECKS_DIR)/case_power_ratio.odb $< placement $(CHECKS_DIR)/case_power_ratio,power_ratio,pins only)

# Macro outputs left on their nets, as before the power scripts freed the
# read data. The case runs a copy of the scripts folder with that one line
# taken out of the power script.
check-case-power_read_data: private CHECKS_DIR := $(CHECKS_DIR)/case_power_read_data
check-case-power_read_data: $(CHECKS_DIR)/placed.v
	rm -rf $(CHECKS_DIR) && mkdir -p $(CHECKS_DIR)
	cp -r scripts $(CHECKS_DIR)/scripts
	sed -i -f tests/cases/power_ratio_read_data_lost.sed $(CHECKS_DIR)/scripts/power_ratio.tcl
	! cmp -s scripts/power_ratio.tcl $(CHECKS_DIR)/scripts/power_ratio.tcl
	$(call expect_failure,$(CHECKS_DIR)/scripts/power_ratio.sh $(PLACED_ODB) $< placement $(CHECKS_DIR)/work,power_ratio,read data lost)

check-case-gated_flops:
	$(call case_design,tests/cases/gated_flops_bypassed.tcl,$(CHECKS_DIR)/case_gated_flops.v)
	$(call expect_failure,scripts/gated_flops.sh $(CHECKS_DIR)/case_gated_flops.v $(CHECKS_DIR)/case_gated_flops,gated_flops,behind clock gates)

# check_floorplan.tcl finds the synthesis report beside the database, in a
# reports folder next to its results folder, so the case keeps that layout.
check-case-outline:
	mkdir -p $(CHECKS_DIR)/case_outline/results/case $(CHECKS_DIR)/case_outline/reports/case
	cp $(subst /results/,/reports/,$(CHECKS_RESULTS)/)synth_stat.txt $(CHECKS_DIR)/case_outline/reports/case/
	$(call case_design,tests/cases/outline_frm_pin_west.tcl,$(CHECKS_DIR)/case_outline/results/case/case.odb)
	$(call expect_failure,scripts/outline.sh $(CHECKS_DIR)/case_outline/results/case/case.odb $(CHECKS_DIR)/case_outline,outline,wrong: frm_valid)

check-case-tm2:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/tm2_close_straps.py $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(CHECKS_DIR)/case_tm2.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/tm2.py $(CHECKS_DIR)/case_tm2.gds,tm2,TM2.bR violations)

check-case-clock_slew:
	$(call expect_failure,scripts/clock_slew.sh tests/cases/clock_slew_tight.sdc $(PLACED_ODB) placement $(CHECKS_DIR)/case_clock_slew,clock_slew,over the limit)

# Spare groups exist only from detailed placement on, so this case edits the
# final layout
check-case-spare_reach:
	mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$(CHECKS_ODB) CHECK_CASE=tests/cases/spare_reach_group_removed.tcl \
	  CHECK_OUTPUT=$(CHECKS_DIR)/case_spare_reach.odb $(CHECKS_ROAD) scripts/write_design.tcl \
	  > $(CHECKS_DIR)/case_spare_reach.odb.log 2>&1
	$(call expect_failure,scripts/spare_reach.sh $(CHECKS_DIR)/case_spare_reach.odb $(CHECKS_DIR)/case_spare_reach,spare_reach,cells beyond 250 um)

check-case-antenna_strict:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/antenna_long_wire.py $(CHECKS_DIR)/case_antenna_strict.gds
	$(call expect_failure,scripts/antenna_strict.sh $(CHECKS_DIR)/case_antenna_strict.gds $(CHECKS_DIR)/case_antenna_strict,antenna_strict,gates over the limit)

checks-cases: $(addprefix check-case-,$(CHECK_NAMES)) check-case-power_read_data

# The integration notes' table of spare groups, from the final layout
.PHONY: spare-table
spare-table:
	CHECK_ODB=$(CHECKS_ODB) SPARE_TABLE=doc/spare_groups.rst $(CHECKS_ROAD) scripts/spare_reach.tcl

# =============================================================================
# Unannotated drivers
# =============================================================================

# Drivers that a SPEF leaves without parasitics, sorted by kind, for the
# final layout and the hand-off SPEF unless given
SPEF_DRIVERS_ODB  ?= $(CHECKS_ODB)
SPEF_DRIVERS_SPEF ?= build/views/cmc_typ.spef

.PHONY: spef-drivers
spef-drivers:
	mkdir -p $(CHECKS_DIR)/spef_drivers
	CHECK_ODB=$(SPEF_DRIVERS_ODB) CHECK_PARASITICS=$(SPEF_DRIVERS_SPEF) CHECK_OUTPUT=$(CHECKS_DIR)/spef_drivers \
	  $(CHECKS_ROAD) scripts/spef_drivers.tcl > $(CHECKS_DIR)/spef_drivers/spef_drivers.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/spef_drivers/spef_drivers.log; exit 1; }
	cat $(CHECKS_DIR)/spef_drivers/spef_drivers.rpt
