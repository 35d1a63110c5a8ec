# ============================================================================
# base_layers.mk : base-layer digests for metal-only changes
# ============================================================================

# make base-layers-LEVEL writes $(BUILD)/LEVEL/base_layers.txt from the
# level's 6_final.def and 6_final.gds as they stand, and builds neither.
# make base-layers-check-LEVEL DIGEST=FILE compares them with a digest. The
# pattern targets are not phony, because make searches no pattern rule for a
# phony target.
BASE_LAYERS      = $(PYTHON_EXE) tools/base_layers.py
BASE_LAYERS_CASE = $(BUILD)/scripts/case/base_layers

.PHONY: base-layers-case base-layers-record

base-layers-check-%:
	@test -n "$(DIGEST)" || { echo "base-layers-check-$*: give DIGEST=FILE"; exit 1; }
	$(BASE_LAYERS) check --def $(BUILD)/$*/6_final.def --gds $(BUILD)/$*/6_final.gds --digest $(DIGEST)

base-layers-%:
	$(BASE_LAYERS) write --def $(BUILD)/$*/6_final.def --gds $(BUILD)/$*/6_final.gds --out $(BUILD)/$*/base_layers.txt

# One port_west cell moved by one site must fail on components, while the
# unchanged DEF passes against the same digest
base-layers-case:
	@mkdir -p $(BASE_LAYERS_CASE)
	$(BASE_LAYERS) write --def $(BUILD)/port_west/6_final.def --gds $(BUILD)/port_west/6_final.gds \
	    --out $(BASE_LAYERS_CASE)/port_west.txt
	$(BASE_LAYERS) check --def $(BUILD)/port_west/6_final.def --gds $(BUILD)/port_west/6_final.gds \
	    --digest $(BASE_LAYERS_CASE)/port_west.txt
	$(PYTHON_EXE) tests/cases/base_layers_moved_cell.py $(BUILD)/port_west/6_final.def $(BASE_LAYERS_CASE)/moved_cell.def
	if $(BASE_LAYERS) check --def $(BASE_LAYERS_CASE)/moved_cell.def --gds $(BUILD)/port_west/6_final.gds \
	    --digest $(BASE_LAYERS_CASE)/port_west.txt > $(BASE_LAYERS_CASE)/moved_cell.log 2>&1; then \
	    echo "the base-layer check passed a cell moved by one site"; exit 1; \
	fi
	cat $(BASE_LAYERS_CASE)/moved_cell.log
	grep "^FAIL components: " $(BASE_LAYERS_CASE)/moved_cell.log
	grep "^  0 missing, 0 extra, 1 changed$$" $(BASE_LAYERS_CASE)/moved_cell.log

# The release's digests, brief, without the component list. They are no
# make targets, so that no rebuild can write them again unasked: make signoff
# writes them only with SIGNOFF_FLAGS=--record, and make metal-eco checks
# every start against them.
base-layers-record:
	$(foreach level,port_west port_south saponite,$(BASE_LAYERS) write --brief --def $(BUILD)/$(level)/6_final.def \
	    --gds $(BUILD)/$(level)/6_final.gds --out $(RUNS)/$(level)_base_layers.txt && ) true
