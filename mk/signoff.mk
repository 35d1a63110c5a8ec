# ============================================================================
# signoff.mk : every level to GDS, sign-off and the own checks
# ============================================================================

SIGNOFF_ALL_DIR = $(BUILD)/signoff_all

# Steps in the order they run; the steps of one group run side by side, and
# the top's flow and sign-off, which take most of the time, need only the
# ports' final views. A step that runs its own parts in turn is one chain of
# targets (signoff-ports). The IR split reads the sign-off report of every
# level, so it comes after the top's sign-off.
SIGNOFF_GROUPS = final-ports \
                 signoff-ports+final-saponite \
                 signoff-saponite+checks-beside+dft+handoff+bench-registers \
                 ir-split
SIGNOFF_STEPS  = $(subst +, ,$(SIGNOFF_GROUPS))

# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

.PHONY: signoff

# Each step runs whatever the others gave, and a step that needs an earlier
# one's results builds them itself. The summary keeps each step's result and
# time and the verdict of each level.
signoff:
	@mkdir -p $(SIGNOFF_ALL_DIR); rm -f $(SIGNOFF_ALL_DIR)/summary.txt; \
	start=$$(date +%s); failed=0; \
	for group in $(SIGNOFF_GROUPS); do \
	    for step in $$(echo $$group | tr + ' '); do \
	        ( begin=$$(date +%s); \
	          if $(MAKE) --no-print-directory -j2 $$step > $(SIGNOFF_ALL_DIR)/$$step.log 2>&1; then \
	              result=PASS; else result=FAIL; fi; \
	          echo "$$result $$step in $$(( $$(date +%s) - begin )) s" > $(SIGNOFF_ALL_DIR)/$$step.result ) & \
	    done; \
	    wait; \
	    for step in $$(echo $$group | tr + ' '); do \
	        cat $(SIGNOFF_ALL_DIR)/$$step.result | tee -a $(SIGNOFF_ALL_DIR)/summary.txt; \
	        grep -q '^PASS' $(SIGNOFF_ALL_DIR)/$$step.result || failed=$$((failed + 1)); \
	    done; \
	done; \
	for level in port_west port_south saponite; do \
	    verdict=$$($(PYTHON3) -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	               $(BUILD)/signoff/$$level/report.json 2>/dev/null || echo "no report"); \
	    echo "verdict $$level: $$verdict" | tee -a $(SIGNOFF_ALL_DIR)/summary.txt; \
	done; \
	$(if $(findstring --record,$(SIGNOFF_FLAGS)),if $(MAKE) --no-print-directory base-layers-record \
	    > $(SIGNOFF_ALL_DIR)/base-layers-record.log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$result base-layers-record" | tee -a $(SIGNOFF_ALL_DIR)/summary.txt;) \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed in $$(( $$(date +%s) - start )) s" \
	    | tee -a $(SIGNOFF_ALL_DIR)/summary.txt; \
	test $$failed -eq 0
