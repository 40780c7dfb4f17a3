# -----------------------------------------------------------------------------
# Makefile  Build, flow and check targets of cmc
# -----------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD  := $(PROJECT_DIR)/build/flow
RESULTS     := $(FLOW_BUILD)/results/ihp-sg13g2/cmc/base
ORFS         = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
               WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: all ci ci-flow synth synth-lanes1 floorplan place global-place \
        check-flow check-floorplan check-floorplan-cases early clean-flow

all: place

-include tb/bench.mk

# =============================================================================
# Flow
# =============================================================================

synth:
	$(ORFS) synth

# One-lane trial count, in its own flow variant
synth-lanes1:
	$(ORFS) FLOW_VARIANT=lanes1 VERILOG_TOP_PARAMS="LANES 1" synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place:
	$(ORFS) place

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# =============================================================================
# Checks
# =============================================================================

PLACED   = $(RESULTS)/3_3_place_gp.odb
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

check-flow:
	CHECK_ODB=$(PLACED) $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_flow.tcl

check-floorplan:
	CHECK_ODB=$(PLACED) CHECK_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Each bad case must make the check fail
check-floorplan-cases:
	@for case in tests/cases/floorplan_*; do \
	  log=$(FLOW_BUILD)/check_$$(basename $$case).log; \
	  if CHECK_ODB=$(PLACED) CHECK_CONFIG=$(PROJECT_DIR)/flow/config.mk CHECK_CASE=$(PROJECT_DIR)/$$case \
	       $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check_floorplan passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -q "^FAIL" $$log || { echo "check_floorplan did not run on $$case"; cat $$log; exit 1; }; \
	  grep "^FAIL" $$log; \
	  echo "check_floorplan failed on $$case as it must"; \
	done

early:
	signoff run signoff/cmc.toml --early $(PLACED)

ci-flow:
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) check-flow
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-cases
	$(MAKE) early

ci: ci-flow
