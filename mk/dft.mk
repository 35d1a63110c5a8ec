# ============================================================================
# dft.mk : scan shift and four-state reset simulations
# ============================================================================

DFT_DIR         = $(BUILD)/dft
DFT_CELLS       = $(DFT_DIR)/asap7_cells.v
DFT_THREADS     = 2
DFT_SRAM_MODELS = rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x64.v
PYTHON3        ?= python3

DFT_TARGETS = scan-shift-port_west scan-shift-port_south scan-shift-saponite \
              reset-x-saponite reset-x-port_west-synth reset-x-port_south-synth \
              reset-x-port_west-final reset-x-port_south-final

.PHONY: dft dft-cases scan-shift scan-shift-saponite scan-shift-case-swap scan-shift-case-reconnect \
        reset-x reset-x-saponite reset-x-case

# Every simulation runs to the end whatever the others gave
dft:
	@failed=0; \
	for target in $(DFT_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "dft: $$failed of $(words $(DFT_TARGETS)) failed"; test $$failed -eq 0

dft-cases: scan-shift-case-swap scan-shift-case-reconnect reset-x-case

# Cell models from the kit's Liberty, with the clock gates written by hand
$(DFT_CELLS): tools/scan_shift.py
	$(PYTHON3) tools/scan_shift.py cells --out $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Each level's final netlist, traced against its stitching record and then
# shifted in Verilator; the summary lands in build/dft/scan_LEVEL
scan-shift: scan-shift-port_west scan-shift-port_south scan-shift-saponite

scan-shift-port_%: $(DFT_CELLS)
	$(PYTHON3) tools/scan_shift.py run --level port_$* --netlist $(BUILD)/port_$*/6_final.v \
	    --chains $(BUILD)/port_$*/reports/3_scan_chains.txt --cells $(DFT_CELLS) \
	    --work $(DFT_DIR)/scan_port_$* --threads $(DFT_THREADS)

# make scan-shift-saponite [SCAN_TOP_ODB=build/saponite/5_grt.odb] runs on the
# netlist of an earlier database until the final one exists
SCAN_TOP_ODB ?=
SCAN_TOP_NETLIST = $(if $(SCAN_TOP_ODB),$(DFT_DIR)/scan_saponite/$(basename $(notdir $(SCAN_TOP_ODB))).v,$(BUILD)/saponite/6_final.v)

scan-shift-saponite: $(DFT_CELLS)
	$(if $(SCAN_TOP_ODB),$(PYTHON3) tools/scan_shift.py netlist --odb $(SCAN_TOP_ODB) --out $(SCAN_TOP_NETLIST))
	$(PYTHON3) tools/scan_shift.py run --level saponite --netlist $(SCAN_TOP_NETLIST) \
	    --chains $(BUILD)/saponite/reports/4_scan_chains.txt \
	    $(foreach level,$(PORT_LEVELS),--partition $(level):$(BUILD)/$(level)/6_final.v:$(BUILD)/$(level)/reports/3_scan_chains.txt) \
	    --models $(DFT_SRAM_MODELS) --cells $(DFT_CELLS) --work $(DFT_DIR)/scan_saponite --threads $(DFT_THREADS)

# Two flops of port_west's transmit chain swapped, which keeps its length, must
# fail on the stitching order
scan-shift-case-swap: $(DFT_CELLS)
	@mkdir -p $(DFT_DIR)/case_swap
	$(PYTHON3) tests/cases/scan_chain_damage.py --netlist $(BUILD)/port_west/6_final.v --cells $(DFT_CELLS) \
	    --module port_west --chain 2 --mode swap --stages 50 120 --out $(DFT_DIR)/case_swap/port_west.v
	if $(PYTHON3) tools/scan_shift.py run --level port_west --netlist $(DFT_DIR)/case_swap/port_west.v \
	    --chains $(BUILD)/port_west/reports/3_scan_chains.txt --cells $(DFT_CELLS) \
	    --work $(DFT_DIR)/case_swap --threads $(DFT_THREADS) > $(DFT_DIR)/case_swap/check.log 2>&1; then \
	    echo "the scan check passed two swapped flops"; exit 1; \
	fi
	grep "MISS chain 2: 212 flops in the netlist against 212 stitched, first difference at stage 50" \
	    $(DFT_DIR)/case_swap/check.log

# One SI moved to the scan input of the flop before it must fail in the trace
# and in the shift, which sees a chain one flop short
scan-shift-case-reconnect: $(DFT_CELLS)
	@mkdir -p $(DFT_DIR)/case_reconnect
	$(PYTHON3) tests/cases/scan_chain_damage.py --netlist $(BUILD)/port_west/6_final.v --cells $(DFT_CELLS) \
	    --module port_west --chain 2 --mode reconnect --stages 100 --out $(DFT_DIR)/case_reconnect/port_west.v
	if $(PYTHON3) tools/scan_shift.py run --level port_west --netlist $(DFT_DIR)/case_reconnect/port_west.v \
	    --chains $(BUILD)/port_west/reports/3_scan_chains.txt --cells $(DFT_CELLS) \
	    --work $(DFT_DIR)/case_reconnect --threads $(DFT_THREADS) > $(DFT_DIR)/case_reconnect/check.log 2>&1; then \
	    echo "the scan check passed a chain without its stage 100"; exit 1; \
	fi
	grep "MISS chain 2: port_west: net .* after 99 flops reaches flop" $(DFT_DIR)/case_reconnect/check.log
	grep "MISS chain 2: shift alone FAIL .* output fits a chain of 211 flops" $(DFT_DIR)/case_reconnect/check.log

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# The top's RTL, and each port's synthesised and final netlist, in Icarus;
# the summary lands in build/dft/reset_x/NAME
reset-x: reset-x-saponite reset-x-port_west-synth reset-x-port_south-synth \
         reset-x-port_west-final reset-x-port_south-final

reset-x-saponite: $(DFT_CELLS)
	$(PYTHON3) tools/reset_x.py --level saponite --cells $(DFT_CELLS) --models $(DFT_SRAM_MODELS) \
	    --work $(DFT_DIR)/reset_x/saponite

reset-x-port_%-synth: $(DFT_CELLS)
	$(PYTHON3) tools/reset_x.py --level port_$* --netlist $(BUILD)/port_$*/1_synth.v --cells $(DFT_CELLS) \
	    --work $(DFT_DIR)/reset_x/port_$*_synth

reset-x-port_%-final: $(DFT_CELLS)
	$(PYTHON3) tools/reset_x.py --level port_$* --netlist $(BUILD)/port_$*/6_final.v --cells $(DFT_CELLS) \
	    --work $(DFT_DIR)/reset_x/port_$*_final

# The top's RTL with phy3_tx_rst_n never asserted must fail on that port's
# transmit outputs
reset-x-case: $(DFT_CELLS)
	@mkdir -p $(DFT_DIR)/reset_x/case
	if $(PYTHON3) tools/reset_x.py --level saponite --cells $(DFT_CELLS) --models $(DFT_SRAM_MODELS) \
	    --skip-reset phy3_tx_rst_n --work $(DFT_DIR)/reset_x/case > $(DFT_DIR)/reset_x/case/check.log 2>&1; then \
	    echo "the reset check passed a reset that was never asserted"; exit 1; \
	fi
	grep "MISS phy3_tx_valid: unknown" $(DFT_DIR)/reset_x/case/check.log
