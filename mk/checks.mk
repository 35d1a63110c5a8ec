# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

CHECKS_DIR        = $(BUILD)/scripts
CHECKS_REPORTS   ?= $(CHECKS_DIR)
CHECKS_LEVELS     = port_west port_south saponite
CHECKS_PARTITIONS = port_west port_south
STA              ?= sta
PYTHON3          ?= python3

# The pattern targets flat-timing-LEVEL, shares-LEVEL and spares-LEVEL are
# not phony, because make searches no pattern rule for a phony target
.PHONY: checks checks-beside flat-timing shares spares ir-split latency-groups-check straight-ports checks-cases \
        flat-timing-case shares-case spares-case ir-split-case latency-groups-check-case straight-ports-case

CHECKS_TARGETS ?= flat-timing shares spares ir-split latency-groups-check straight-ports

# Every check runs to the end whatever the others gave
checks:
	@failed=0; \
	for target in $(CHECKS_TARGETS); do \
	    $(MAKE) --no-print-directory -k $$target || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of $(words $(CHECKS_TARGETS)) failed"; test $$failed -eq 0

# The checks that need no sign-off report, which make signoff runs beside the
# top's sign-off; the IR split reads every level's report and runs after it
checks-beside:
	@$(MAKE) --no-print-directory checks CHECKS_TARGETS="$(filter-out ir-split,$(CHECKS_TARGETS))"

checks-cases: flat-timing-case shares-case spares-case ir-split-case latency-groups-check-case straight-ports-case

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# make [-j4] flat-timing-LEVEL runs one sta session for each mode and corner,
# on the final netlists and SPEF of the level and of the partitions in it.
# FLAT_NETLIST and FLAT_SPEF replace the level's own files.
FLAT_MODES    = func shift
FLAT_CORNERS  = slow fast
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))
FLAT_DIR     ?= $(CHECKS_DIR)/flat_timing
FLAT_NETLIST ?=
FLAT_SPEF    ?=

flat-timing: $(addprefix flat-timing-,$(CHECKS_LEVELS))

# A session's status file holds sta's exit status. The stem is
# LEVEL.MODE.CORNER.
$(FLAT_DIR)/%.status: FORCE
	@mkdir -p $(@D)
	@set -- $(subst ., ,$*); level=$$1; \
	partitions=$$(test $$level = saponite && echo "$(CHECKS_PARTITIONS)"); \
	status=0; \
	FLOW_HOME=$(FLOW_HOME) FLAT_BUILD=$(BUILD) FLAT_LEVEL=$$level FLAT_MODE=$$2 FLAT_CORNER=$$3 \
	FLAT_NETLIST=$(or $(FLAT_NETLIST),$(BUILD)/$$level/6_final.v) \
	FLAT_SPEF=$(or $(FLAT_SPEF),$(BUILD)/$$level/6_final.spef) \
	FLAT_PARTITIONS="$$partitions" FLAT_ENDPOINTS=$(@D)/$*.endpoints $(if $(FLAT_BUDGETS),FLAT_BUDGETS=$(FLAT_BUDGETS)) \
	$(STA) -no_init -no_splash -exit tools/flat_timing.tcl > $(@D)/$*.log 2>&1 || status=$$?; \
	echo $$status > $@; \
	echo "flat timing $*: exit status $$status"

.PRECIOUS: $(FLAT_DIR)/%.status

# The report keeps the verdicts of every session. A session that ended
# without its closing line crashed or was stopped, and fails.
flat-timing-%: $(addprefix $(FLAT_DIR)/%.,$(addsuffix .status,$(FLAT_SESSIONS)))
	@mkdir -p $(CHECKS_REPORTS); \
	report=$(CHECKS_REPORTS)/flat_timing_$*.txt; failed=0; \
	{ echo "Flat timing of $* across its levels, written by tools/flat_timing.tcl through make flat-timing-$*"; \
	  for session in $(addprefix $*.,$(FLAT_SESSIONS)); do \
	      log=$(FLAT_DIR)/$$session.log; \
	      echo; echo "$$session"; \
	      grep -E '^(PASS|FAIL|NOTE|flat timing of|  u_port)' $$log; \
	      status=$$(cat $(FLAT_DIR)/$$session.status); \
	      if [ "$$status" != 0 ]; then failed=$$((failed + 1)); fi; \
	      if ! grep -q '^flat_timing .*failed$$' $$log; then \
	          echo "FAIL session: exit status $$status without a result, see $$log"; \
	      fi; \
	  done; \
	  echo; echo "flat timing $*: $$failed of $(words $(FLAT_SESSIONS)) sessions failed"; \
	} > $$report; \
	cat $$report; test $$failed -eq 0

# make port-budgets writes what the routed top leaves of each partition
# pin's budget, from a flat session of the top at SS. It is a report, and
# fails only when a pin has no constrained path or the session crashed.
PORT_BUDGETS = $(CHECKS_REPORTS)/port_budgets

.PHONY: port-budgets
port-budgets: port-budgets-func port-budgets-shift

port-budgets-%:
	@rm -f $(PORT_BUDGETS)_$*.txt
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/budgets/saponite.$*.slow.status \
	    FLAT_DIR=$(CHECKS_DIR)/budgets FLAT_BUDGETS=$(abspath $(PORT_BUDGETS))_$*.txt
	@grep -q '^flat_timing .*failed$$' $(CHECKS_DIR)/budgets/saponite.$*.slow.log
	@cat $(PORT_BUDGETS)_$*.txt
	@grep -q '^0 partition pins without a constrained path$$' $(PORT_BUDGETS)_$*.txt

# A port's SPEF without its core_clk net must fail on annotation
flat-timing-case:
	@mkdir -p $(CHECKS_DIR)/case
	tclsh tests/cases/flat_timing_net_missing.tcl $(BUILD)/port_west/6_final.spef $(CHECKS_DIR)/case/net_missing.spef
	$(MAKE) --no-print-directory $(CHECKS_DIR)/case/flat_timing/port_west.func.slow.status \
	    FLAT_DIR=$(CHECKS_DIR)/case/flat_timing FLAT_SPEF=$(CHECKS_DIR)/case/net_missing.spef
	if test "$$(cat $(CHECKS_DIR)/case/flat_timing/port_west.func.slow.status)" = 0; then \
	    echo "flat timing passed a SPEF without core_clk"; exit 1; \
	fi
	grep "FAIL annotation: .*core_clk" $(CHECKS_DIR)/case/flat_timing/port_west.func.slow.log

# ----------------------------------------------------------------------------
# Hold-buffer share, Vt mix, utilisation and channels
# ----------------------------------------------------------------------------

# make shares-LEVEL [SHARES_ODB=...]; the final database by default
SHARES_ODB ?= $(BUILD)/$*/6_final.odb

shares: $(addprefix shares-,$(CHECKS_LEVELS))

shares-%:
	@mkdir -p $(CHECKS_REPORTS) $(CHECKS_DIR)/logs
	CHECK_LEVEL=$* CHECK_ODB=$(SHARES_ODB) CHECK_PARTITIONS="$(CHECKS_PARTITIONS)" \
	CHECK_REPORT=$(CHECKS_REPORTS)/shares_$*.txt \
	$(OPENROAD) -exit -no_init -no_splash -log $(CHECKS_DIR)/logs/shares_$*.log tools/shares.tcl

# Rows of extra hold buffers in port_south must fail on hold_share, and a
# port_west crowded 3 points past its utilisation band on utilisation
shares-case:
	@mkdir -p $(CHECKS_DIR)/case
	CASE_INPUT=$(BUILD)/port_south/6_final.odb CASE_OUTPUT=$(CHECKS_DIR)/case/hold_row.odb \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/shares_hold_row.tcl
	if $(MAKE) --no-print-directory shares-port_south SHARES_ODB=$(CHECKS_DIR)/case/hold_row.odb \
	    CHECKS_REPORTS=$(CHECKS_DIR)/case > $(CHECKS_DIR)/case/hold_row.log 2>&1; then \
	    echo "the share check passed rows of extra hold buffers"; exit 1; \
	fi
	grep "FAIL hold_share" $(CHECKS_DIR)/case/hold_row.log
	CASE_INPUT=$(BUILD)/port_west/6_final.odb CASE_OUTPUT=$(CHECKS_DIR)/case/crowded.odb \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/shares_crowded.tcl
	if $(MAKE) --no-print-directory shares-port_west SHARES_ODB=$(CHECKS_DIR)/case/crowded.odb \
	    CHECKS_REPORTS=$(CHECKS_DIR)/case > $(CHECKS_DIR)/case/crowded.log 2>&1; then \
	    echo "the share check passed a port crowded past its utilisation band"; exit 1; \
	fi
	grep "FAIL utilisation" $(CHECKS_DIR)/case/crowded.log
	grep "PASS hold_share" $(CHECKS_DIR)/case/crowded.log

# ----------------------------------------------------------------------------
# Spare-cell groups
# ----------------------------------------------------------------------------

# make spares-LEVEL [SPARES_ODB=...]; the final database by default
SPARES_ODB ?= $(BUILD)/$*/6_final.odb

spares: $(addprefix spares-,$(CHECKS_LEVELS))

spares-%:
	@mkdir -p $(CHECKS_REPORTS) $(CHECKS_DIR)/logs
	CHECK_LEVEL=$* CHECK_ODB=$(SPARES_ODB) CHECK_REPORT=$(CHECKS_REPORTS)/spares_$*.txt \
	$(OPENROAD) -exit -no_init -no_splash -log $(CHECKS_DIR)/logs/spares_$*.log tools/spares.tcl

# Pictures of the groups (magenta) and of the REVISION tie pairs (teal) over
# each routed level, for the README. The DEF is read as it stands: as a
# prerequisite make would take it for an intermediate file and delete it.
.PHONY: spares-pictures
spares-pictures: $(foreach level,$(CHECKS_LEVELS),$(RUNS)/$(level)_spares.png)

$(RUNS)/%_spares.png: $(BUILD)/%/6_final.odb flow/top/image.py
	FLOW_HOME=$(FLOW_HOME) SAPONITE_MACRO_LEFS="$(if $(filter saponite,$*),$(TOP_PORT_LEFS) $(TOP_SRAM_LEFS))" \
	  $(PYTHON_EXE) flow/top/image.py $(BUILD)/$*/6_final.def $@ "d000d0:spare_g*" "00a0a0:*.u_bit.u_*"

# The groups of the west half removed must fail on distance, and one spare
# NAND2 input left open on tie while complete and clock pass
SPARES_CASE_LEVEL ?= port_west
SPARES_CASE_ODB   ?= $(BUILD)/$(SPARES_CASE_LEVEL)/6_final.odb

spares-case:
	@mkdir -p $(CHECKS_DIR)/case
	CASE_INPUT=$(SPARES_CASE_ODB) CASE_OUTPUT=$(CHECKS_DIR)/case/spares_half.odb \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/spares_half_removed.tcl
	if $(MAKE) --no-print-directory spares-$(SPARES_CASE_LEVEL) SPARES_ODB=$(CHECKS_DIR)/case/spares_half.odb \
	    CHECKS_REPORTS=$(CHECKS_DIR)/case > $(CHECKS_DIR)/case/spares_half.log 2>&1; then \
	    echo "the spare check passed a level without the groups of its west half"; exit 1; \
	fi
	grep "FAIL distance" $(CHECKS_DIR)/case/spares_half.log
	CASE_INPUT=$(SPARES_CASE_ODB) CASE_OUTPUT=$(CHECKS_DIR)/case/spares_untied.odb \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/spares_untied.tcl
	if $(MAKE) --no-print-directory spares-$(SPARES_CASE_LEVEL) SPARES_ODB=$(CHECKS_DIR)/case/spares_untied.odb \
	    CHECKS_REPORTS=$(CHECKS_DIR)/case > $(CHECKS_DIR)/case/spares_untied.log 2>&1; then \
	    echo "the spare check passed a spare input left open"; exit 1; \
	fi
	grep "FAIL tie: " $(CHECKS_DIR)/case/spares_untied.log
	grep "_nand2_0/A is unconnected" $(CHECKS_DIR)/case/spares_untied.log
	grep "PASS complete" $(CHECKS_DIR)/case/spares_untied.log
	grep "PASS clock" $(CHECKS_DIR)/case/spares_untied.log

# ----------------------------------------------------------------------------
# IR drop split
# ----------------------------------------------------------------------------

# Reads the report.json of every level's last sign-off run
ir-split:
	@mkdir -p $(CHECKS_REPORTS)
	$(PYTHON3) tools/ir_split.py --reports $(BUILD)/signoff --out $(CHECKS_REPORTS)/ir_split.txt

# A port drop of 1.2% under a top drop of 1.9% must fail
ir-split-case:
	@mkdir -p $(CHECKS_DIR)/case
	rm -rf $(CHECKS_DIR)/case/ir_stacked
	$(PYTHON3) tests/cases/ir_split_stacked.py $(CHECKS_DIR)/case/ir_stacked
	if $(PYTHON3) tools/ir_split.py --reports $(CHECKS_DIR)/case/ir_stacked > $(CHECKS_DIR)/case/ir_stacked.log 2>&1; then \
	    echo "the IR split passed a stacked drop of 3.1%"; exit 1; \
	fi
	grep "FAIL stacked/port_west" $(CHECKS_DIR)/case/ir_stacked.log

# ----------------------------------------------------------------------------
# Latency groups on the routed top
# ----------------------------------------------------------------------------

# make latency-groups-check [LATENCY_CHECK_ODB=...]; the final database by
# default, with its SPEF when one lies beside it. The partitions' trees come
# from their routed slow views. The list of every sink stays in the build
# folder.
LATENCY_CHECK_ODB     ?= $(BUILD)/saponite/6_final.odb
LATENCY_PARTITION_LIBS = $(BUILD)/port_west/6_final_slow.lib $(BUILD)/port_south/6_final_slow.lib

latency_check = mkdir -p $(CHECKS_DIR)/logs $(CHECKS_REPORTS) && \
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow STAGE_SDC=$(TOP_SDC) STAGE_CORNER=slow \
	SAPONITE_MACRO_LIBS_SLOW="$(LATENCY_PARTITION_LIBS) $(TOP_SRAM_LIBS)" \
	CHECK_ODB=$(1) CHECK_SINKS=$(CHECKS_DIR)/$(notdir $(2))_sinks.txt CHECK_REPORT=$(2).txt \
	$(OPENROAD) -exit -no_splash -no_init -threads 4 -log $(CHECKS_DIR)/logs/$(notdir $(2)).log tools/latency_groups.tcl

latency-groups-check:
	$(call latency_check,$(LATENCY_CHECK_ODB),$(CHECKS_REPORTS)/latency_groups)

# A G0 flop clocked about 300 ps late must fail on insertion
latency-groups-check-case:
	@mkdir -p $(CHECKS_DIR)/case
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow STAGE_CORNER=slow \
	SAPONITE_MACRO_LIBS_SLOW="$(LATENCY_PARTITION_LIBS) $(TOP_SRAM_LIBS)" \
	CASE_INPUT=$(TOP_DIR)/4_cts.odb CASE_OUTPUT=$(CHECKS_DIR)/case/late_flop.odb \
	    $(OPENROAD) -exit -no_init -no_splash tests/cases/latency_groups_late_flop.tcl
	if ( $(call latency_check,$(CHECKS_DIR)/case/late_flop.odb,$(CHECKS_DIR)/case/late_flop) ) \
	    > $(CHECKS_DIR)/case/late_flop_check.log 2>&1; then \
	    echo "the latency-group check passed a flop 300 ps late"; exit 1; \
	fi
	grep "FAIL insertion: 1 of" $(CHECKS_DIR)/case/late_flop_check.log

# ----------------------------------------------------------------------------
# Port buffers across the partitions
# ----------------------------------------------------------------------------

# Stood in for sign-off's electrical port_buffers at the top, which takes a
# partition pin for logic, until the top buffered every PHY pin (runs/runs.rst
# 2.23): each top port that meets no top buffer must reach only the
# partition's port buffers
STRAIGHT_PARTITION_NETLISTS ?= port_west=$(BUILD)/port_west/6_final.v port_south=$(BUILD)/port_south/6_final.v

straight_ports = $(PYTHON3) tools/straight_ports.py --top $(1) \
	$(addprefix --partition ,$(2)) --out $(3)

straight-ports:
	@mkdir -p $(CHECKS_REPORTS)
	$(call straight_ports,$(BUILD)/saponite/6_final.v,$(STRAIGHT_PARTITION_NETLISTS),$(CHECKS_REPORTS)/straight_ports.txt)

# A port buffer of port_west made an AND gate must fail the four ports on it
straight-ports-case:
	@mkdir -p $(CHECKS_DIR)/case
	$(PYTHON3) tests/cases/straight_ports_logic.py $(BUILD)/port_west/6_final.v $(CHECKS_DIR)/case/port_west_logic.v
	if $(call straight_ports,$(BUILD)/saponite/6_final.v,port_west=$(CHECKS_DIR)/case/port_west_logic.v \
	    port_south=$(BUILD)/port_south/6_final.v,$(CHECKS_DIR)/case/straight_ports.txt) \
	    > $(CHECKS_DIR)/case/straight_ports.log 2>&1; then \
	    echo "the port-buffer check passed a port that meets an AND gate"; exit 1; \
	fi
	grep "FAIL straight_ports: 4 failing" $(CHECKS_DIR)/case/straight_ports.log
