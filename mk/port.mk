# ============================================================================
# port.mk : synthesis and placement of the port partitions
# ============================================================================

PORT_LEVELS   = port_west port_south
PORT_RTL      = $(sort $(wildcard rtl/port/*.sv) $(wildcard rtl/lib/*.sv))
PORT_THREADS  = 4

PORT_SDC      = constraints/port_func.sdc

# On make's command line, because the platform overwrites DONT_USE_CELLS.
# DFFHQx4 has no scan twin, and the RTL's own ICG instances stay untouched.
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PORT_TCL      = flow/common/setup.tcl

.PHONY: place-ports synth-ports ci-port
all: place-ports
place-ports: $(addprefix place-,$(PORT_LEVELS))
synth-ports: $(addprefix synth-,$(PORT_LEVELS))

synth-port_%: $(BUILD)/port_%/1_synth.odb ;

place-port_%: $(BUILD)/port_%/3_place.odb $(BUILD)/port_%/3_place.lef $(BUILD)/port_%/3_place_fast.lib \
              $(RUNS)/port_%_place.png $(RUNS)/port_%_place.txt ;

.PRECIOUS: $(BUILD)/port_%/1_synth.odb $(BUILD)/port_%/2_floorplan.odb $(BUILD)/port_%/2_grid.odb \
           $(BUILD)/port_%/2_scan.odb $(BUILD)/port_%/3_gplace.odb $(BUILD)/port_%/3_place.odb \
           $(BUILD)/port_%/3_place_slow.lib $(BUILD)/port_%/3_place_fast.lib $(BUILD)/port_%/3_place.lef \
           $(BUILD)/port_%/stamps/synth.sha $(BUILD)/port_%/stamps/floorplan.sha \
           $(BUILD)/port_%/stamps/grid.sha $(BUILD)/port_%/stamps/scan.sha \
           $(BUILD)/port_%/stamps/global_place.sha $(BUILD)/port_%/stamps/place.sha \
           $(BUILD)/port_%/stamps/views.sha $(BUILD)/port_%/stamps/picture.sha \
           $(RUNS)/port_%_place.png $(RUNS)/port_%_place.txt

# openroad on one stage script: $(call port_stage,LEVEL,SCRIPT[,CORNER])
port_stage = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow STAGE_LEVEL=$(1) \
	STAGE_DIR=$(BUILD)/$(1) STAGE_SDC=$(PORT_SDC) STAGE_CORNER=$(or $(3),slow) \
	STAGE_RUNS=$(abspath $(RUNS)) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash -no_init -threads $(PORT_THREADS) \
	-log $(BUILD)/$(1)/logs/$(2)$(if $(3),_$(3)).log flow/port/$(2).tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

PORT_ORFS_RESULTS = $(BUILD)/port_$*/orfs/results/asap7/port_$*/base

# The stamp leaves the SDC out, because synthesis takes only the clock period
# from config.mk
$(BUILD)/port_%/stamps/synth.sha: $(PORT_RTL) flow/port/config.mk flow/common/orfs.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),port_$* $(PORT_DONT_USE))

$(BUILD)/port_%/1_synth.odb: $(BUILD)/port_%/stamps/synth.sha
	rm -rf $(BUILD)/port_$*/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/port/config.mk \
	  WORK_HOME=$(abspath $(BUILD))/port_$*/orfs \
	  PORT_DESIGN=port_$* \
	  PORT_VERILOG="$(abspath $(PORT_RTL))" \
	  PORT_SDC=$(abspath $(PORT_SDC)) \
	  DONT_USE_CELLS="$(PORT_DONT_USE)" \
	  NUM_CORES=$(PORT_THREADS) \
	  synth
	mkdir -p $(BUILD)/port_$*/reports
	cp $(PORT_ORFS_RESULTS)/1_2_yosys.v $(BUILD)/port_$*/1_synth.v
	cp $(BUILD)/port_$*/orfs/reports/asap7/port_$*/base/synth_stat.txt $(BUILD)/port_$*/reports/1_synth_stat.txt
	cp $(PORT_ORFS_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan
# ----------------------------------------------------------------------------

$(BUILD)/port_%/stamps/floorplan.sha: $(BUILD)/port_%/1_synth.odb flow/port/floorplan.tcl $(PORT_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(BUILD)/port_%/2_floorplan.odb: $(BUILD)/port_%/stamps/floorplan.sha
	$(call port_stage,port_$*,floorplan)

$(BUILD)/port_%/stamps/grid.sha: $(BUILD)/port_%/2_floorplan.odb flow/port/grid.tcl $(PORT_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(BUILD)/port_%/2_grid.odb: $(BUILD)/port_%/stamps/grid.sha
	$(call port_stage,port_$*,grid)

$(BUILD)/port_%/stamps/scan.sha: $(BUILD)/port_%/2_grid.odb flow/port/scan.tcl $(PORT_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(BUILD)/port_%/2_scan.odb: $(BUILD)/port_%/stamps/scan.sha
	$(call port_stage,port_$*,scan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(BUILD)/port_%/stamps/global_place.sha: $(BUILD)/port_%/2_scan.odb flow/port/global_place.tcl $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(BUILD)/port_%/3_gplace.odb: $(BUILD)/port_%/stamps/global_place.sha
	$(call port_stage,port_$*,global_place)

$(BUILD)/port_%/stamps/place.sha: $(BUILD)/port_%/3_gplace.odb flow/port/place.tcl $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(BUILD)/port_%/3_place.odb: $(BUILD)/port_%/stamps/place.sha
	$(call port_stage,port_$*,place)

$(RUNS)/port_%_place.txt: $(BUILD)/port_%/3_place.odb
	mkdir -p $(RUNS)
	cp $(BUILD)/port_$*/reports/3_place_summary.txt $@

# ----------------------------------------------------------------------------
# Views for the top and the layout picture
# ----------------------------------------------------------------------------

$(BUILD)/port_%/stamps/views.sha: $(BUILD)/port_%/3_place.odb flow/port/views.tcl $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

# The slow session also writes the abstract LEF. The fast one follows it
# rather than the stamp, because make takes a stamp that it has visited
# once for a changed file at its second target.
$(BUILD)/port_%/3_place_slow.lib: $(BUILD)/port_%/stamps/views.sha
	$(call port_stage,port_$*,views,slow)

$(BUILD)/port_%/3_place.lef: $(BUILD)/port_%/3_place_slow.lib ;

$(BUILD)/port_%/3_place_fast.lib: $(BUILD)/port_%/3_place_slow.lib
	$(call port_stage,port_$*,views,fast)

$(BUILD)/port_%/stamps/picture.sha: $(BUILD)/port_%/3_place.odb flow/port/picture.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(RUNS)/port_%_place.png: $(BUILD)/port_%/stamps/picture.sha
	$(call port_stage,port_$*,picture)

# ----------------------------------------------------------------------------
# CI: port_west through global placement
# ----------------------------------------------------------------------------

ci-port: $(BUILD)/port_west/3_gplace.odb
	$(call port_stage,port_west,ci_check)
