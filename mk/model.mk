# =============================================================================
# model.mk    Murphi models of the link, the bank and the ring
# =============================================================================
#
# Included by the top Makefile, or run alone from the repository root as
# make -f mk/model.mk model. Needs rumur (Debian package rumur) and a C
# compiler.

MODEL_NAMES   := link bank ring
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 1200
RUMUR         ?= rumur
MODEL_CC      ?= cc

# Clock edges and core cycles are always enabled, so no state lacks a
# successor. A hang shows up as the progress invariants of link.m and ring.m
# or the liveness property of bank.m failing instead.
#
# ring.m takes domain resets of the minimum lengths of the interface
# specification (section 2.2), which span four ring_clk edges. Its header
# gives the trace that shorter resets allow; model-ring-short runs it with
# resets of three ring edges and must fail. bank.m moves the window pointer
# as a clear enters stage 3; model-bank-early moves it a cycle earlier, as
# the clear enters the select stage, and must fail.
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CFLAGS      := -O2 -mcx16

MODEL_SOURCES  := $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_NAMES)))
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_RUNS     := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model $(MODEL_RUNS) model-ring-short model-bank-early

model: $(MODEL_RUNS) model-ring-short model-bank-early

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_SOURCES): $(MODEL_BUILD)/%.c: models/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier exits non-zero on an error, a failed invariant, liveness or
# cover property, and timeout exits 124 when the limit is reached.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@echo "model $*: running, limit $(MODEL_TIMEOUT) s, log $(MODEL_BUILD)/$*.log"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, no result within $(MODEL_TIMEOUT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL, exit status $$status"; \
	  grep -A2 "error trace for the error" $(MODEL_BUILD)/$*.log; \
	  sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$*.log; \
	  exit 1; \
	fi; \
	echo "model $*: pass, $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# ring.m with domain resets of three ring edges, one fewer than the
# specification's minimum: the verifier must report the invariant that a
# domain is up only while the ring's handshake is complete or flushing.
$(MODEL_BUILD)/ring_short.m: models/ring.m | $(MODEL_BUILD)
	sed 's/^  RESET_EDGES   : 4;/  RESET_EDGES   : 3;/' $< > $@
	grep -q '^  RESET_EDGES   : 3;' $@

$(MODEL_BUILD)/ring_short.c: $(MODEL_BUILD)/ring_short.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/ring_short: $(MODEL_BUILD)/ring_short.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model-ring-short: $(MODEL_BUILD)/ring_short
	@echo "model ring-short: running, limit $(MODEL_TIMEOUT) s, log $(MODEL_BUILD)/ring_short.log"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/ring_short.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model ring-short: FAIL, no result within $(MODEL_TIMEOUT) s"; \
	  exit 1; \
	fi; \
	if grep -q 'invariant "ring up only while the domain.s handshake is complete or it flushes" failed' \
	     $(MODEL_BUILD)/ring_short.log; then \
	  echo "model ring-short: pass, the shortened resets fail as expected ($$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/ring_short.log | sed 's/^[[:space:]]*//'))"; \
	else \
	  echo "model ring-short: FAIL, the shortened resets were not caught (exit status $$status)"; \
	  exit 1; \
	fi

# bank.m with POINTER_LEAD at 1: the verifier must report a played value
# that differs from the sum of its words.
$(MODEL_BUILD)/bank_early.m: models/bank.m | $(MODEL_BUILD)
	sed 's/^  POINTER_LEAD : 0;/  POINTER_LEAD : 1;/' $< > $@
	grep -q '^  POINTER_LEAD : 1;' $@

$(MODEL_BUILD)/bank_early.c: $(MODEL_BUILD)/bank_early.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/bank_early: $(MODEL_BUILD)/bank_early.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model-bank-early: $(MODEL_BUILD)/bank_early
	@echo "model bank-early: running, limit $(MODEL_TIMEOUT) s, log $(MODEL_BUILD)/bank_early.log"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/bank_early.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model bank-early: FAIL, no result within $(MODEL_TIMEOUT) s"; \
	  exit 1; \
	fi; \
	if grep -q 'played value differs from the sum of the words accepted for its epoch' \
	     $(MODEL_BUILD)/bank_early.log; then \
	  echo "model bank-early: pass, the early window pointer fails as expected ($$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/bank_early.log | sed 's/^[[:space:]]*//'))"; \
	else \
	  echo "model bank-early: FAIL, the early window pointer was not caught (exit status $$status)"; \
	  exit 1; \
	fi
