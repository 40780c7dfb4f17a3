# -----------------------------------------------------------------------------
# eco.mk  Release 1.3 metal-only revision on release 1.2's layout
# -----------------------------------------------------------------------------

# =============================================================================
# Base: release 1.2's final layout
# =============================================================================

# Release 1.2 is rebuilt from its own commit, which the clone's history must
# hold, in a folder of its own with its own build tree. Its final database
# must equal run 22's (eco/base.md5); the GDS and SPEF carry dates and are
# left out of the comparison.
BASE_COMMIT  = d27944f
BASE_RESULTS = $(BASE_DIR)/build/flow/results/ihp-sg13g2/cmc/eco
BASE_ODB     = $(BASE_RESULTS)/6_final.odb

$(BASE_DIR)/.built:
	git -C $(PROJECT_DIR) cat-file -e $(BASE_COMMIT)^{commit}
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)
	git -C $(PROJECT_DIR) archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	$(MAKE) -C $(BASE_DIR) eco NUM_CORES=$(NUM_CORES)
	cd $(BASE_RESULTS) && md5sum -c $(PROJECT_DIR)/eco/base.md5
	touch $@

.PHONY: base
base: $(BASE_DIR)/.built

# =============================================================================
# Revision: the tap hold change on the base, metal only
# =============================================================================

# The changed RTL is synthesized on its own for the equivalence check; the
# layout is the base's, patched on its spare cells by eco/hold.tcl and routed
# again where the patch touched it.
REV_RESULTS   = $(FLOW_BUILD)/results/ihp-sg13g2/cmc/rev
REV_ORFS      = $(ORFS) FLOW_VARIANT=rev SKIP_REPORT_METRICS=1
REV_SYNTH     = $(REV_RESULTS)/1_2_yosys.v
REV_FINAL_ODB = $(REV_RESULTS)/6_final.odb
REV_FINAL_GDS = $(REV_RESULTS)/6_final.gds

$(REV_SYNTH): $(RTL_SOURCES) design.json flow/synth.tcl flow/config.mk constraints/cmc.sdc
	$(REV_ORFS) synth

$(REV_FINAL_GDS): $(BASE_DIR)/.built eco/hold.tcl constraints/cmc.sdc
	rm -f $(REV_RESULTS)/6_1_fill.odb $(REV_FINAL_ODB) $(REV_FINAL_GDS)
	ECO_ODB=$(BASE_ODB) $(REV_ORFS) RUN_SCRIPT=$(PROJECT_DIR)/eco/hold.tcl RUN_LOG_NAME_STEM=6_0_hold run
	test -f $(REV_RESULTS)/6_1_fill.odb
	$(REV_ORFS) do-6_report
	cp $(REV_RESULTS)/6_1_fill.sdc $(REV_RESULTS)/6_final.sdc
	$(REV_ORFS) do-gds

.PHONY: revision
revision: $(REV_SYNTH) $(REV_FINAL_GDS)

# The patch table of the integration notes, from the revision's run
.PHONY: eco-table
eco-table: $(REV_FINAL_GDS)
	cp $(REV_RESULTS)/eco_patch.rst doc/eco_patch.rst

# Timing at slow and fast and the routed length of every path and net that
# the change made
.PHONY: hold-paths
hold-paths: $(REV_FINAL_GDS)
	$(REV_ORFS) RUN_SCRIPT=$(PROJECT_DIR)/eco/paths.tcl RUN_LOG_NAME_STEM=6_9_hold_paths run
