# ============================================================================
# bench.mk : testbench runs on a changed copy of the RTL
# ============================================================================

BENCH_DIR      = $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_TIMEOUT ?= 300
VERILATOR     ?= verilator

# The clock gate model comes with the cell models that dft.mk writes
BENCH_CELLS  = $(BUILD)/dft/asap7_cells.v
BENCH_MODELS = rtl/models/fakeregfile_128x64.v rtl/models/fakeram_256x64.v
BENCH_RTL    = $(sort $(wildcard rtl/saponite.sv rtl/top/*.sv rtl/lib/*.sv rtl/port/*.sv))
BENCH_TB     = tb/saponite_model.sv tb/saponite_tb.sv
BENCH_FLAGS  = --binary --timing --timescale 1ns/1ps -O1 --x-initial unique --x-assign unique \
               -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-MODDUP \
               -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module saponite_tb

.PHONY: bench-fifo16 bench-registers

# ----------------------------------------------------------------------------
# Receive FIFO at 16 entries
# ----------------------------------------------------------------------------

# The holdback run stops core_clk for longer than 16 entries can absorb, so
# on this copy it must fail with packets dropped on port 0
BENCH_FIFO16 = $(BENCH_DIR)/fifo16

$(BENCH_FIFO16)/link_port.sv: rtl/port/link_port.sv
	mkdir -p $(@D)
	sed 's/^\(  parameter int RX_FIFO_DEPTH = \)[0-9]*$$/\116/' $< > $@
	grep -q '^  parameter int RX_FIFO_DEPTH = 16$$' $@

$(BENCH_FIFO16)/obj/bench: $(BENCH_FIFO16)/link_port.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) $(BENCH_MODELS)
	@command -v $(VERILATOR) >/dev/null || { echo "bench: $(VERILATOR) not found"; exit 1; }
	$(VERILATOR) $(BENCH_FLAGS) -j $(BENCH_THREADS) -Mdir $(@D) -o bench \
	    $(BENCH_CELLS) $(BENCH_MODELS) $(patsubst rtl/port/link_port.sv,$<,$(BENCH_RTL)) $(BENCH_TB) \
	    > $(BENCH_FIFO16)/build.log 2>&1 || { tail -n 20 $(BENCH_FIFO16)/build.log; exit 1; }

bench-fifo16: $(BENCH_FIFO16)/obj/bench
	@echo "bench fifo16: running holdback, log $(BENCH_FIFO16)/holdback.log"
	@status=0; \
	timeout $(BENCH_TIMEOUT) $< +test=holdback +period_ns=0.8889 > $(BENCH_FIFO16)/holdback.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH \(PASS\|FAIL [0-9]* errors\)$$' $(BENCH_FIFO16)/holdback.log; then \
	  echo "bench fifo16: FAIL, the run ended without a verdict (exit status $$status)"; \
	  exit 1; \
	fi; \
	if grep -q 'BENCH FAIL at .*: port 0 register 14 reads [1-9]' $(BENCH_FIFO16)/holdback.log; then \
	  echo "bench fifo16: pass, 16 entries drop packets as expected"; \
	  grep 'BENCH FAIL at .*register 14 reads' $(BENCH_FIFO16)/holdback.log; \
	  grep '^BENCH FAIL [0-9]* errors$$' $(BENCH_FIFO16)/holdback.log; \
	else \
	  echo "bench fifo16: FAIL, port 0 dropped no packet at 16 entries"; \
	  grep 'BENCH' $(BENCH_FIFO16)/holdback.log | head -n 20; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

# The registers run is left out of the sign-off bench, which holds twelve
# runs at most
BENCH_FULL = $(BENCH_DIR)/full

$(BENCH_FULL)/obj/bench: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) $(BENCH_MODELS)
	@command -v $(VERILATOR) >/dev/null || { echo "bench: $(VERILATOR) not found"; exit 1; }
	mkdir -p $(BENCH_FULL)
	$(VERILATOR) $(BENCH_FLAGS) -j $(BENCH_THREADS) -Mdir $(@D) -o bench \
	    $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	    > $(BENCH_FULL)/build.log 2>&1 || { tail -n 20 $(BENCH_FULL)/build.log; exit 1; }

bench-registers: $(BENCH_FULL)/obj/bench
	@echo "bench registers: log $(BENCH_FULL)/registers.log"
	@status=0; \
	timeout $(BENCH_TIMEOUT) $< +test=registers +period_ns=0.8889 > $(BENCH_FULL)/registers.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(BENCH_FULL)/registers.log; then \
	  echo "bench registers: pass"; \
	else \
	  echo "bench registers: FAIL (exit status $$status)"; \
	  grep 'BENCH' $(BENCH_FULL)/registers.log | head -n 20; \
	  exit 1; \
	fi
