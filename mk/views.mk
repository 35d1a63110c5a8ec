# ============================================================================
# views.mk : hand-off views of every level
# ============================================================================

# Read after top.mk, whose variables the rules below expand as they are read

HANDOFF_DIR    = $(BUILD)/handoff
HANDOFF_LEVELS = port_west port_south saponite
HANDOFF_MODES  = func shift
HANDOFF_VIEWS  = $(foreach level,$(HANDOFF_LEVELS), \
                     $(foreach suffix,.gds .lef .v .spef _slow.lib _typical.lib _fast.lib \
                                      $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc), \
                         $(HANDOFF_DIR)/$(level)/$(level)$(suffix)) \
                     $(HANDOFF_DIR)/$(level)/$(level)_base_layers.txt)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum */* > SHA256SUMS

# The constraints family of each level
handoff_family = $(if $(filter saponite,$(1)),saponite,port)

# ----------------------------------------------------------------------------
# The top's own views, one corner a session
# ----------------------------------------------------------------------------

TOP_PORT_LIBS_TYPICAL = $(BUILD)/port_west/$(TOP_PORT_VIEW)_typical.lib $(BUILD)/port_south/$(TOP_PORT_VIEW)_typical.lib

$(TOP_DIR)/stamps/handoff.sha: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef flow/top/handoff.tcl $(TOP_TCL) \
                               $(TOP_SDC) $(TOP_PORT_LIBS_SLOW) $(TOP_PORT_LIBS_TYPICAL) $(TOP_PORT_LIBS_FAST) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/6_final_slow.lib: $(TOP_DIR)/stamps/handoff.sha
	$(call top_run,flow/top/handoff.tcl,handoff_slow,slow)

$(TOP_DIR)/6_final.lef: $(TOP_DIR)/6_final_slow.lib ;

$(TOP_DIR)/6_final_typical.lib: $(TOP_DIR)/6_final_slow.lib
	export SAPONITE_MACRO_LIBS_TYPICAL="$(TOP_PORT_LIBS_TYPICAL) $(TOP_SRAM_LIBS)"; \
	$(call top_run,flow/top/handoff.tcl,handoff_typical,typical)

$(TOP_DIR)/6_final_fast.lib: $(TOP_DIR)/6_final_typical.lib
	$(call top_run,flow/top/handoff.tcl,handoff_fast,fast)

# ----------------------------------------------------------------------------
# Copies under the hand-off names
# ----------------------------------------------------------------------------

# $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
$(HANDOFF_DIR)/$(1)/$(1).lef: $(BUILD)/$(1)/6_final.lef
$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.v
$(HANDOFF_DIR)/$(1)/$(1).spef: $(BUILD)/$(1)/6_final.spef
$(foreach corner,slow typical fast,
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib: $(BUILD)/$(1)/6_final_$(corner).lib)
$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef _slow.lib _typical.lib _fast.lib):
	@mkdir -p $$(@D)
	cp $$< $$@

# The base-layer digest that a later metal-only change must match, in full
# with the views. Only a release records it in runs/ (base-layers-record).
$(HANDOFF_DIR)/$(1)/$(1)_base_layers.txt: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	$(BASE_LAYERS) write --def $(BUILD)/$(1)/6_final.def --gds $$< --out $$@

# Each mode's constraints as sign-off reads them, with propagated clocks
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc: $(BUILD)/$(1)/6_final.odb constraints/$(call handoff_family,$(1))_$(mode).sdc \
                                      flow/common/handoff_sdc.tcl
	@mkdir -p $$(@D)
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow STAGE_LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) \
	STAGE_CORNER=slow HANDOFF_SDC=constraints/$(call handoff_family,$(1))_$(mode).sdc HANDOFF_OUT=$$@ \
	SAPONITE_MACRO_LIBS_SLOW="$(TOP_PORT_LIBS_SLOW) $(TOP_SRAM_LIBS)" \
	$(OPENROAD) -exit -no_splash -no_init flow/common/handoff_sdc.tcl > $(BUILD)/$(1)/logs/handoff_$(mode)_sdc.log 2>&1
)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
