# ============================================================================
# signoff.mk : every level to GDS, sign-off and the own checks
# ============================================================================

SIGNOFF_ALL_DIR = $(BUILD)/signoff_all
SIGNOFF_STEPS   = final-ports signoff-port_west signoff-port_south final-saponite signoff-saponite checks dft

.PHONY: signoff

# Each step runs whatever the others gave, and a step that needs an earlier
# one's results builds them itself. The summary keeps each step's result and
# time and the verdict of each level.
signoff:
	@mkdir -p $(SIGNOFF_ALL_DIR); rm -f $(SIGNOFF_ALL_DIR)/summary.txt; \
	start=$$(date +%s); failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory -j2 $$step > $(SIGNOFF_ALL_DIR)/$$step.log 2>&1; then \
	        result=PASS; \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    echo "$$result $$step in $$(( $$(date +%s) - begin )) s" | tee -a $(SIGNOFF_ALL_DIR)/summary.txt; \
	done; \
	for level in port_west port_south saponite; do \
	    verdict=$$($(PYTHON3) -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	               $(BUILD)/signoff/$$level/report.json 2>/dev/null || echo "no report"); \
	    echo "verdict $$level: $$verdict" | tee -a $(SIGNOFF_ALL_DIR)/summary.txt; \
	done; \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed in $$(( $$(date +%s) - start )) s" \
	    | tee -a $(SIGNOFF_ALL_DIR)/summary.txt; \
	test $$failed -eq 0
