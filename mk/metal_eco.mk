# ============================================================================
# metal_eco.mk : metal-only change on the released databases
# ============================================================================

# make metal-eco ECO=NAME takes eco/NAME: levels names the changed levels in
# build order, rtl.patch the change of the RTL and testbench, LEVEL.tcl the
# rewiring of spare and tie cells at each level, LEVEL.toml the sign-off of
# each level against its released database, and LEVEL.free, where it exists,
# nets to route again with the changed ones, and LEVEL.keepout, where it
# exists, boxes that the route must leave free. The released databases are
# rebuilt by the release's own rules, and each must match the base-layer
# digest that the release wrote into runs/ before the change starts.
ECO        ?=
ECO_DIR     = $(BUILD)/eco/$(ECO)
ECO_LEVELS  = $(if $(wildcard eco/$(ECO)/levels),$(shell cat eco/$(ECO)/levels))
ECO_THREADS = 8
ECO_DIGESTS ?= runs

.PHONY: metal-eco metal-eco-check metal-eco-registers metal-eco-refuse-case

# A changed port's views and GDS replace the released ones at the top
eco_port_dir  = $(if $(filter $(1),$(ECO_LEVELS)),$(ECO_DIR)/$(1),$(BUILD)/$(1))
eco_port_views = $(if $(filter $(1),$(ECO_LEVELS)),$(ECO_DIR)/views,$(BUILD)/views)
ECO_PORT_LEFS  = $(foreach port,port_west port_south,$(call eco_port_views,$(port))/6_final/$(port).lef)
ECO_PORT_GDS  = $(foreach port,port_west port_south,$(call eco_port_dir,$(port))/6_final.gds)
ECO_PORT_LIBS = $(foreach port,port_west port_south,$(call eco_port_dir,$(port))/6_final_$(1).lib)

# openroad on a script at one level of the change: $(call eco_run,LEVEL,SCRIPT,LOG[,CORNERS])
eco_run = mkdir -p $(ECO_DIR)/$(1)/logs $(ECO_DIR)/$(1)/reports && \
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow STAGE_LEVEL=$(1) STAGE_DIR=$(ECO_DIR)/$(1) \
	STAGE_SDC=$(if $(filter saponite,$(1)),$(TOP_SDC),$(PORT_SDC)) STAGE_CORNER="$(or $(4),slow)" \
	SAPONITE_MACRO_LEFS="$(ECO_PORT_LEFS) $(TOP_SRAM_LEFS)" \
	SAPONITE_MACRO_LIBS_SLOW="$(call ECO_PORT_LIBS,slow) $(TOP_SRAM_LIBS)" \
	SAPONITE_MACRO_LIBS_FAST="$(call ECO_PORT_LIBS,fast) $(TOP_SRAM_LIBS)" \
	SAPONITE_MACRO_LIBS_TYPICAL="$(call ECO_PORT_LIBS,typical) $(TOP_SRAM_LIBS)" \
	SAPONITE_PARTITION_MW=$(TOP_PARTITION_MW) SAPONITE_ECO=0 \
	ECO_START=$(ECO_DIR)/$(1)/start.odb ECO_CHANGE=eco/$(ECO)/$(1).tcl \
	ECO_FREE=$(wildcard eco/$(ECO)/$(1).free) ECO_KEEPOUT=$(wildcard eco/$(ECO)/$(1).keepout) \
	QT_QPA_PLATFORM=offscreen OMP_NUM_THREADS=$(ECO_THREADS) \
	$(OPENROAD) -exit -no_splash -no_init -threads $(ECO_THREADS) \
	-log $(ECO_DIR)/$(1)/logs/$(3).log $(2)

# ----------------------------------------------------------------------------
# Sources with the change
# ----------------------------------------------------------------------------

# The RTL, the testbench and the design files are copied and patched, and
# the copies of the design files name the patched sources
$(ECO_DIR)/src/patched: eco/$(ECO)/rtl.patch $(wildcard rtl/*.sv rtl/*/*.sv rtl/models/*.v tb/*.sv designs/*.json)
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb designs $(ECO_DIR)/src/
	patch -p1 -d $(ECO_DIR)/src < $<
	for design in $(ECO_DIR)/src/designs/*.json; do \
	    sed -i 's#"\(rtl\|tb\)/#"$(ECO_DIR)/src/\1/#g' $$design; \
	done
	! grep -h '"\(rtl\|tb\)/' $(ECO_DIR)/src/designs/*.json
	touch $@

# The released synthesis with the layout's change applied at gate level,
# which sign-off proves against the patched RTL (rtl) and against the changed
# layout (equiv). A fresh synthesis of the patched RTL maps the whole level
# anew, and left CRC registers undecided against the layout (record 2.35).
# $(call eco_netlist,LEVEL,RELEASED_NETLIST)
eco_netlist = export ECO_NETLIST=$(2) ECO_NETLIST_STEP=patch && $(call eco_run,$(1),flow/common/metal_eco_netlist.tcl,netlist_patch) && \
	export ECO_NETLIST_STEP=apply && $(call eco_run,$(1),flow/common/metal_eco_netlist.tcl,netlist_apply)

# The released netlist is no prerequisite: as one of a pattern rule, make
# took a port's 1_synth.v for an intermediate file and deleted it.
.PRECIOUS: $(ECO_DIR)/port_%/6_final.lef

$(ECO_DIR)/saponite/synth.v: $(ECO_DIR)/saponite/6_final.odb flow/common/metal_eco_netlist.tcl
	test -f $(BUILD)/saponite/synth.v
	$(call eco_netlist,saponite,$(BUILD)/saponite/synth.v)

$(ECO_DIR)/port_%/synth.v: $(ECO_DIR)/port_%/6_final.odb flow/common/metal_eco_netlist.tcl
	test -f $(BUILD)/port_$*/1_synth.v
	$(call eco_netlist,port_$*,$(BUILD)/port_$*/1_synth.v)

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

# $(call eco_level,LEVEL). The recipes are expanded when they run, because
# port.mk and top.mk, read after this file, define what they use.
define eco_level

# The start is the released level, and only if its base layers match the
# release's digest. The digest is no prerequisite, because make would write
# it again from the rebuilt level.
$(ECO_DIR)/$(1)/start.odb: $(BUILD)/$(1)/6_final.gds tools/base_layers.py
	mkdir -p $(ECO_DIR)/$(1)
	test -f $(ECO_DIGESTS)/$(1)_base_layers.txt
	$(BASE_LAYERS) check --digest $(ECO_DIGESTS)/$(1)_base_layers.txt \
	    --def $(BUILD)/$(1)/6_final.def --gds $(BUILD)/$(1)/6_final.gds
	cp $(BUILD)/$(1)/6_final.odb $$@

# The change, with the changed nets' guides, written as DEF
$(ECO_DIR)/$(1)/6_eco_changed.def: $(ECO_DIR)/$(1)/start.odb eco/$(ECO)/$(1).tcl flow/common/metal_eco.tcl \
                                   $(if $(filter saponite,$(1)),$(call ECO_PORT_LIBS,slow) $(ECO_PORT_LEFS))
	$$(call eco_run,$(1),flow/common/metal_eco.tcl,metal_eco)

# The route of the changed nets, and of the nets that LEVEL.free lists from
# the markers of an earlier try, with every other net held and with the
# keep-outs that LEVEL.keepout places at such markers
$(ECO_DIR)/$(1)/6_final.odb: $(ECO_DIR)/$(1)/6_eco_changed.def flow/common/metal_eco_route.tcl \
                             $(wildcard eco/$(ECO)/$(1).free eco/$(ECO)/$(1).keepout)
	$$(call eco_run,$(1),flow/common/metal_eco_route.tcl,metal_eco_route)

# Extraction and the final report of the level's own flow
$(ECO_DIR)/$(1)/6_final.spef: $(ECO_DIR)/$(1)/6_final.odb
	$$(call eco_run,$(1),flow/$(if $(filter saponite,$(1)),top,port)/final_report.tcl,final_report,slow fast)

$(ECO_DIR)/$(1)/6_final.gds: $(ECO_DIR)/$(1)/6_final.odb $(if $(filter saponite,$(1)),$(ECO_PORT_GDS) $(ECO_PORT_LEFS))
	$$(call stream_gds,$(ECO_DIR)/$(1),$(1),$$(PORT_LEFS) $(if $(filter saponite,$(1)),$(ECO_PORT_LEFS) $$(TOP_SRAM_LEFS)),$$(PORT_GDS_CELLS) $(if $(filter saponite,$(1)),$(ECO_PORT_GDS)))

endef

$(foreach level,port_west port_south saponite,$(eval $(call eco_level,$(level))))

# A changed port's timing views, one corner a session, and its abstract
$(ECO_DIR)/port_%/6_final_slow.lib: $(ECO_DIR)/port_%/6_final.spef
	$(call eco_run,port_$*,flow/port/handoff.tcl,handoff_slow,slow)

$(ECO_DIR)/port_%/6_final.lef: $(ECO_DIR)/port_%/6_final_slow.lib ;

$(ECO_DIR)/port_%/6_final_typical.lib: $(ECO_DIR)/port_%/6_final_slow.lib
	$(call eco_run,port_$*,flow/port/handoff.tcl,handoff_typical,typical)

$(ECO_DIR)/port_%/6_final_fast.lib: $(ECO_DIR)/port_%/6_final_typical.lib
	$(call eco_run,port_$*,flow/port/handoff.tcl,handoff_fast,fast)

$(ECO_DIR)/views/6_final/port_%.lef: $(ECO_DIR)/port_%/6_final.lef
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# The whole change and its sign-off
# ----------------------------------------------------------------------------

ECO_RESULTS = $(ECO_DIR)/src/patched \
              $(foreach level,$(ECO_LEVELS),$(addprefix $(ECO_DIR)/$(level)/,6_final.gds 6_final.spef synth.v)) \
              $(foreach port,$(filter port_%,$(ECO_LEVELS)),$(ECO_DIR)/views/6_final/$(port).lef \
                  $(addprefix $(ECO_DIR)/$(port)/,6_final_slow.lib 6_final_typical.lib 6_final_fast.lib))

# Sign-off reads the changed build, the patched sources and their synthesis,
# and a changed port's views at the top
eco_signoff_vars = -D design_dir=$(ECO_DIR)/src/designs -D level_dir=$(ECO_DIR)/$(1) -D synth=$(ECO_DIR)/$(1)/synth.v \
                   $(if $(filter saponite,$(1)),$(foreach port,port_west port_south,$(if $(filter $(port),$(ECO_LEVELS)), \
                       -D $(patsubst port_%,%,$(port))_dir=$(ECO_DIR)/$(port) -D $(patsubst port_%,%,$(port))_views=$(ECO_DIR)/views)))

metal-eco-check:
	@test -n "$(ECO)" || { echo "metal-eco: name the change, make metal-eco ECO=NAME"; exit 1; }
	@test -f eco/$(ECO)/levels || { echo "metal-eco: eco/$(ECO)/levels is missing"; exit 1; }

# The register map's bench run on the patched sources, which prints the
# REVISION that the changed die reads
metal-eco-registers: metal-eco-check $(ECO_DIR)/src/patched
	$(MAKE) --no-print-directory bench-registers BENCH_DIR=$(ECO_DIR)/bench \
	    BENCH_RTL="$(addprefix $(ECO_DIR)/src/,$(BENCH_RTL))" BENCH_TB="$(addprefix $(ECO_DIR)/src/,$(BENCH_TB))"
	grep '^REVISION read' $(ECO_DIR)/bench/full/registers.log

# Each level's sign-off runs whatever the others gave
metal-eco: metal-eco-check
	$(MAKE) --no-print-directory $(ECO_RESULTS)
	@failed=0; \
	$(MAKE) --no-print-directory metal-eco-registers || failed=$$((failed + 1)); \
	$(foreach level,$(ECO_LEVELS),$(SIGNOFF) run eco/$(ECO)/$(level).toml -j 8 $(call eco_signoff_vars,$(level)) $(SIGNOFF_FLAGS) \
	    || failed=$$((failed + 1)); ) \
	echo "metal-eco $(ECO): $$failed of $(words $(ECO_LEVELS) registers) steps failed"; test $$failed -eq 0

# ----------------------------------------------------------------------------
# A start that differs from the release
# ----------------------------------------------------------------------------

# port_west's start must be refused against a digest whose components differ
# from the build's, as they would after another tool version had placed it
ECO_REFUSE = $(BUILD)/eco/refuse

metal-eco-refuse-case: $(BUILD)/port_west/6_final.gds
	rm -rf $(ECO_REFUSE)
	mkdir -p $(ECO_REFUSE)/digests
	$(BASE_LAYERS) write --brief --def $(BUILD)/port_west/6_final.def --gds $< --out $(ECO_REFUSE)/own.txt
	sed '/^\[components\]/,/^sha256/ { s/^sha256 0/sha256 1/; t; s/^sha256 [1-9a-f]/sha256 0/ }' \
	    $(ECO_REFUSE)/own.txt > $(ECO_REFUSE)/digests/port_west_base_layers.txt
	! cmp -s $(ECO_REFUSE)/own.txt $(ECO_REFUSE)/digests/port_west_base_layers.txt
	if $(MAKE) --no-print-directory -o $< ECO=refuse ECO_DIGESTS=$(ECO_REFUSE)/digests $(ECO_REFUSE)/port_west/start.odb \
	    > $(ECO_REFUSE)/start.log 2>&1; then \
	    echo "metal-eco started from a level that differs from its digest"; exit 1; \
	fi
	grep "^FAIL components" $(ECO_REFUSE)/start.log
	test ! -e $(ECO_REFUSE)/port_west/start.odb
