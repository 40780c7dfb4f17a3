# -----------------------------------------------------------------------------
# Makefile  Build, flow and check targets of cmc
# -----------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   = 7
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD  := $(PROJECT_DIR)/build/flow
RESULTS     := $(FLOW_BUILD)/results/ihp-sg13g2/cmc/base
ORFS         = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
               WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: all ci test signoff ci-flow synth synth-lanes1 floorplan place global-place \
        cts grt route gds views views-gds views-lef views-lib views-netlist \
        views-spef views-sdc check-flow check-floorplan check-floorplan-cases \
        early clean-flow drc-extra density

all: place

-include tb/bench.mk
-include scripts/checks.mk
-include scripts/power.mk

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
# Stages after placement
# =============================================================================

# Each stage writes its own database and reruns when the stage before it or
# one of its own scripts is newer.
CTS_ODB   = $(RESULTS)/4_cts.odb
GRT_ODB   = $(RESULTS)/5_1_grt.odb
ROUTE_ODB = $(RESULTS)/5_route.odb
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_GDS = $(RESULTS)/6_final.gds

FLOOR_ODB = $(RESULTS)/2_floorplan.odb
PLACE_ODB = $(RESULTS)/3_place.odb

SYNTH_ODB = $(RESULTS)/1_synth.odb
RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(SYNTH_ODB): $(RTL_SOURCES) design.json flow/synth.tcl flow/config.mk constraints/cmc.sdc
	$(ORFS) synth

# The floorplan stage sources the global-route layer settings and keeps them
# in its database, so a change to them reruns the flow from here
$(FLOOR_ODB): $(SYNTH_ODB) flow/layer_rc.tcl flow/macro_place.tcl flow/pdn.tcl flow/pins.tcl \
              flow/make_tracks.tcl flow/scan_replace.tcl flow/fastroute.tcl
	$(ORFS) do-floorplan

$(PLACE_ODB): $(FLOOR_ODB) flow/scan_stitch.tcl flow/post_global_place.tcl flow/place_repair.tcl \
              flow/spares.tcl
	$(ORFS) do-place

$(CTS_ODB): $(PLACE_ODB) flow/pre_cts.tcl flow/post_cts.tcl flow/clock_repair.tcl constraints/cmc.sdc
	$(ORFS) do-cts

$(GRT_ODB): $(CTS_ODB) flow/fastroute.tcl flow/pre_global_route.tcl flow/macro_diodes.tcl
	$(ORFS) do-5_1_grt

$(ROUTE_ODB): $(GRT_ODB)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_ODB): $(ROUTE_ODB)
	$(ORFS) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) do-gds

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
gds: $(FINAL_ODB) $(FINAL_GDS)

# =============================================================================
# ECO
# =============================================================================

# A repair round on the routed database, in its own flow variant, whose
# results are the block's final layout: sign-off, the project's checks and
# the hand-off views all read them.
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/cmc/eco
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1
ECO_FINAL_ODB = $(ECO_RESULTS)/6_final.odb
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds

$(ECO_FINAL_GDS): $(FINAL_ODB) $(FINAL_GDS) flow/eco.tcl flow/macro_diodes.tcl
	test -f $(RESULTS)/6_final.spef
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_FINAL_ODB) $(ECO_FINAL_GDS)
	ECO_ODB=$(FINAL_ODB) ECO_SPEF=$(RESULTS)/6_final.spef \
	  $(ECO_ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
	# The outline check reads the synthesis report beside the database
	cp $(FLOW_BUILD)/reports/ihp-sg13g2/cmc/base/synth_stat.txt $(FLOW_BUILD)/reports/ihp-sg13g2/cmc/eco/

.PHONY: eco
eco: $(ECO_FINAL_GDS)

# The layout picture of the final database, committed as runs/layout.png
.PHONY: picture
picture: $(ECO_FINAL_GDS)
	ODB=$(ECO_FINAL_ODB) BOXES=$(PROJECT_DIR)/build/layout_boxes.csv $(OPENROAD) scripts/layout_dump.tcl
	klayout -zz -rd boxes=$(PROJECT_DIR)/build/layout_boxes.csv -rd png=runs/layout.png -r scripts/layout_png.py

# =============================================================================
# Hand-off views
# =============================================================================

VIEWS        = $(PROJECT_DIR)/build/views
VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift bist
PDK_ROOT    ?= /opt/pdk
VIEW_RUN     = VIEW_ODB=$(ECO_FINAL_ODB) VIEW_DIR=$(VIEWS) VIEW_SDC=$(PROJECT_DIR)/constraints/cmc.sdc \
               DESIGN_NAME=cmc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
               SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
               RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# One OpenROAD session of views.tcl, logged in the views folder
# $(call view_session,SETTINGS,LOG NAME)
view_session = mkdir -p $(VIEWS)/logs && $(VIEW_RUN) $(1) openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl \
               > $(VIEWS)/logs/$(2).log 2>&1 || { tail -20 $(VIEWS)/logs/$(2).log; exit 1; }

.PHONY: check-views check-views-case

views: views-gds views-lef views-lib views-netlist views-spef views-sdc

views-gds: $(ECO_FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $(ECO_FINAL_GDS) $(VIEWS)/cmc.gds

views-lef: $(ECO_FINAL_GDS)
	$(call view_session,VIEW=lef,lef)

# Netlists without and with the physical cells
views-netlist: $(ECO_FINAL_GDS)
	$(call view_session,VIEW=netlist,netlist)

# One extraction, written for every corner
views-spef: $(ECO_FINAL_GDS)
	$(call view_session,VIEW=spef,spef)

# One session for each corner
views-lib: views-spef
	for corner in $(VIEW_CORNERS); do \
	  $(call view_session,VIEW=lib VIEW_CORNER=$$corner,lib_$$corner); \
	done

# One session for each mode of each speed grade, with every corner's
# parasitics: cmc_MODE.sdc at 8.333 ns and cmc_125mhz_MODE.sdc at 8.0 ns
VIEW_GRADES = cmc:8.333 cmc_125mhz:8.0
views-sdc: views-spef
	for grade in $(VIEW_GRADES); do \
	  name=$${grade%%:*}; period=$${grade##*:}; \
	  for mode in $(VIEW_MODES); do \
	    $(call view_session,VIEW=sdc VIEW_MODE=$$mode VIEW_GRADE=$$name VIEW_PERIOD=$$period,sdc_$${name}_$$mode); \
	  done; \
	done

# Pins and clocks of every view against the netlist
check-views:
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/check_views.py $(VIEWS)

# The views with one LEF pin renamed must fail the check
VIEW_CASE = $(VIEWS)/cases/lef_pin_renamed
check-views-case: CHECKS_DIR = $(VIEWS)/cases
check-views-case:
	rm -rf $(VIEW_CASE) && mkdir -p $(VIEW_CASE)
	for view in cmc.v cmc_physical.v cmc.gds $(VIEW_CORNERS:%=cmc_%.lib); do \
	  test -f $(VIEWS)/$$view && ln -s $(VIEWS)/$$view $(VIEW_CASE)/$$view || exit 1; \
	done
	sed -f tests/cases/views_lef_pin_renamed.sed $(VIEWS)/cmc.lef > $(VIEW_CASE)/cmc.lef
	! cmp -s $(VIEWS)/cmc.lef $(VIEW_CASE)/cmc.lef
	$(call expect_failure,FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/check_views.py $(VIEW_CASE),views,LEF pins against netlist ports: only in LEF: ring_reset_n)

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
	signoff run signoff/cmc_125mhz.toml --early $(PLACED)

ci-flow:
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) check-flow
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-cases
	$(MAKE) early

# Every result from a clean checkout: the flow to GDS, the repair rounds on
# the routed database, the sign-off runs of both speed grades on that one
# layout, the project's own checks,
# the kit's extra and density rules, the hand-off views and their check,
# the unannotated drivers of the hand-off SPEF, the held-trace power and a
# row of the run table for each grade. The sign-off runs, the extra rules
# and two chains of steps run side by side, with their output in build/.
# Each part runs even when another one fails; the exit status counts them
# all. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that
# moves the recorded figures.
SIGNOFF_ARGS   ?=
GRADES         = cmc cmc_125mhz
CHECK_CHAINS   = checks antenna-strict density,views,check-views,spef-drivers,hold-power
CHECK_STEPS    = drc-extra $(subst $(comma), ,$(CHECK_CHAINS))
comma         := ,
signoff: eco
	mkdir -p build
	for grade in $(GRADES); do \
	  { signoff run signoff/$$grade.toml $(SIGNOFF_ARGS) > build/signoff_$$grade.log 2>&1; \
	    echo $$? > build/signoff_status_$$grade; } & \
	done; \
	{ $(MAKE) --no-print-directory drc-extra > build/drc-extra.log 2>&1; echo $$? > build/status_drc-extra; } & \
	for chain in $(CHECK_CHAINS); do \
	  { for step in $$(echo $$chain | tr , ' '); do \
	      $(MAKE) --no-print-directory $$step > build/$$step.log 2>&1; echo $$? > build/status_$$step; \
	    done; } & \
	done; \
	wait
	for grade in $(GRADES); do tail -3 build/signoff_$$grade.log; done
	grep -h "^PASS \|^FAIL " build/checks.log
	for step in $(CHECK_STEPS); do echo "$$step: exit status $$(cat build/status_$$step)"; done
	for grade in $(GRADES); do \
	  python3 scripts/run_row.py build/signoff/$$grade/report.json \
	    $(FLOW_BUILD)/logs/ihp-sg13g2/cmc/base/5_1_grt.log $$(git rev-parse --short HEAD) $(NUM_CORES) \
	    | tee build/run_row_$$grade.csv; \
	done
	for grade in $(GRADES); do test "$$(cat build/signoff_status_$$grade)" = 0 || exit 1; done
	for step in $(CHECK_STEPS); do test "$$(cat build/status_$$step)" = 0 || exit 1; done

# The sign-off command's release run of both grades on the build that make
# signoff left. A release run holds the figures to runs/signoff.csv and
# cannot renew it, so it runs once the record of the same build is
# committed.
.PHONY: release
release:
	mkdir -p build
	for grade in $(GRADES); do \
	  { signoff run signoff/$$grade.toml --release --out build/signoff_release_$$grade \
	      > build/signoff_release_$$grade.log 2>&1; \
	    echo $$? > build/signoff_release_status_$$grade; } & \
	done; \
	wait
	for grade in $(GRADES); do tail -1 build/signoff_release_$$grade.log; done
	for grade in $(GRADES); do test "$$(cat build/signoff_release_status_$$grade)" = 0 || exit 1; done

# The kit's extra DRC rules on the final GDS, which a run above 10,000 cells
# leaves out. It runs on one core for hours.
drc-extra: $(ECO_FINAL_GDS)
	signoff run signoff/cmc_extra_drc.toml --only drc --out build/signoff_extra_drc

# The kit's density rules on the final GDS. The block carries no fill, so
# the minimum densities are left to the chip's fill and their markers do
# not fail the target. It fails when the deck does not finish or leaves no
# report, or when the measured figures and the deck's markers disagree.
DENSITY      = $(PROJECT_DIR)/build/density
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
density: $(ECO_FINAL_GDS)
	rm -rf $(DENSITY) && mkdir -p $(DENSITY)
	klayout -b -r $(DENSITY_DECK) -rd input=$(ECO_FINAL_GDS) -rd topcell=cmc -rd threads=4 \
	  -rd report=$(DENSITY)/density.lyrdb -rd log=$(DENSITY)/density.log \
	  > $(DENSITY)/klayout.log 2>&1 || { tail -20 $(DENSITY)/klayout.log; exit 1; }
	test -s $(DENSITY)/density.lyrdb
	grep -q "Density DRC Run Report" $(DENSITY)/density.lyrdb
	grep -q "density table completed" $(DENSITY)/density.log
	$(PYTHON_EXE) scripts/density.py $(ECO_FINAL_GDS) $(DENSITY)/density.lyrdb $(DENSITY_DECK) \
	  > $(DENSITY)/density.txt || { cat $(DENSITY)/density.txt; exit 1; }
	cat $(DENSITY)/density.txt

# Sign-off checks that need only the sources
test:
	signoff run signoff/cmc.toml --only lock,design,bench,mutants,coverage --out build/signoff_test
	signoff run signoff/cmc_125mhz.toml --only lock,design,bench --out build/signoff_test_125mhz

# The sign-off checks and the bench with its bound gating assertions run
# beside the flow through global placement. The last line counts the steps
# that passed.
ci:
	mkdir -p build
	@$(MAKE) --no-print-directory test > build/ci_test.log 2>&1 & test_pid=$$!; \
	$(MAKE) --no-print-directory bench > build/ci_bench.log 2>&1 & bench_pid=$$!; \
	passed=0; failed=0; \
	if $(MAKE) --no-print-directory ci-flow; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: ci-flow failed"; fi; \
	if wait $$bench_pid; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: bench failed"; fi; \
	cat build/ci_bench.log; \
	if wait $$test_pid; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: test failed"; fi; \
	cat build/ci_test.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Block power at full load with every trace held, beside sign-off's own
# figure with HOLD clear
.PHONY: hold-power
hold-power: eco
	signoff run signoff/cmc_hold_power.toml --only power --out build/signoff_hold_power
