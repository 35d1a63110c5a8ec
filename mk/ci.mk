# ============================================================================
# ci.mk : continuous integration steps and the floorplan check
# ============================================================================

SIGNOFF      ?= signoff
CI_THREADS   ?= 8
CI_DIR        = $(BUILD)/ci

# Steps in order; a step that needs an earlier one's build makes it itself
CI_STEPS = function port_flow early_port_west early_port_south early_saponite \
           floorplan_port_west floorplan_fault

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

# Each step runs to the end whatever the others did. Its log is kept in
# build/ci, and the last line is the plain count of passed and failed steps.
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/summary.txt; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory ci-step-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    tail -n 30 $(CI_DIR)/$$step.log; \
	    echo "$$result $$step in $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off on the sources
# ----------------------------------------------------------------------------

ci-step-function:
	$(SIGNOFF) run signoff/saponite.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j $(CI_THREADS)

# ----------------------------------------------------------------------------
# Port flow through global placement
# ----------------------------------------------------------------------------

ci-step-port_flow:
	$(MAKE) --no-print-directory ci-port

# ----------------------------------------------------------------------------
# Early sign-off of every level
# ----------------------------------------------------------------------------

ci-step-early_port_west:
	$(MAKE) --no-print-directory $(BUILD)/port_west/3_gplace.odb
	$(SIGNOFF) run signoff/port_west.toml --early $(BUILD)/port_west/3_gplace.odb -j $(CI_THREADS)

ci-step-early_port_south:
	$(MAKE) --no-print-directory $(BUILD)/port_south/3_gplace.odb
	$(SIGNOFF) run signoff/port_south.toml --early $(BUILD)/port_south/3_gplace.odb -j $(CI_THREADS)

# The top is judged on its netlist, against the partitions' placed views
ci-step-early_saponite:
	$(MAKE) --no-print-directory TOP_PORT_VIEW=3_place $(BUILD)/saponite/1_synth.v \
	    $(BUILD)/views/3_place/port_west.lef $(BUILD)/views/3_place/port_south.lef \
	    $(foreach corner,slow typical fast,$(BUILD)/port_west/3_place_$(corner).lib $(BUILD)/port_south/3_place_$(corner).lib)
	$(SIGNOFF) run signoff/saponite.toml --early $(BUILD)/saponite/synth.v -D port_view=3_place -j $(CI_THREADS)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# make check-floorplan-LEVEL [FLOORPLAN_ODB=...]; the placed database by default
FLOORPLAN_ODB ?= $(BUILD)/$*/3_place.odb

check-floorplan-%:
	CHECK_LEVEL=$* CHECK_ODB=$(FLOORPLAN_ODB) $(OPENROAD) -exit -no_init -no_splash tools/check_floorplan.tcl

ci-step-floorplan_port_west:
	$(MAKE) --no-print-directory $(BUILD)/port_west/3_gplace.odb
	$(MAKE) --no-print-directory check-floorplan-port_west FLOORPLAN_ODB=$(BUILD)/port_west/3_gplace.odb

# The check must fail a database with one PHY pin on the spine edge
ci-step-floorplan_fault:
	$(MAKE) --no-print-directory $(BUILD)/port_west/3_gplace.odb
	CASE_INPUT=$(BUILD)/port_west/3_gplace.odb CASE_OUTPUT=$(CI_DIR)/pin_moved.odb \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/floorplan_pin_moved.tcl
	if $(MAKE) --no-print-directory check-floorplan-port_west FLOORPLAN_ODB=$(CI_DIR)/pin_moved.odb \
	    > $(CI_DIR)/pin_moved.log 2>&1; then \
	    echo "the floorplan check passed a moved PHY pin"; exit 1; \
	fi
	grep "FAIL pin_sides: .*phy_rx_data\[0\] on east" $(CI_DIR)/pin_moved.log
