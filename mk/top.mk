# ============================================================================
# top.mk : synthesis and placement of the saponite top
# ============================================================================

TOP_DIR      = $(BUILD)/saponite
TOP_RTL      = $(sort $(wildcard rtl/saponite.sv rtl/top/*.sv rtl/lib/*.sv rtl/port/*.sv))
TOP_SDC      = constraints/saponite_func.sdc
TOP_THREADS  = 4

# The detailed router's memory (about 21 GB) does not grow with its threads.
# The detailed route and the finish stage, whose ECO routes again, run alone
# and take 12 threads; the count is fixed, since the router's result follows it.
TOP_ROUTE_THREADS = 12
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7

# On make's command line, because the platform overwrites DONT_USE_CELLS.
# DFFHQx4 has no scan twin, and the RTL's own ICG instances stay untouched.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_SRAM_LEFS = $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(TOP_PLATFORM)/lef/fakeram_256x64.lef
TOP_SRAM_LIBS = $(TOP_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib

# Hand-off views of the routed partitions; the placed ones (3_place) serve
# the early checks
TOP_PORT_VIEW     ?= 6_final
TOP_PORT_LEFS      = $(BUILD)/views/$(TOP_PORT_VIEW)/port_west.lef $(BUILD)/views/$(TOP_PORT_VIEW)/port_south.lef
TOP_PORT_LIBS_SLOW = $(BUILD)/port_west/$(TOP_PORT_VIEW)_slow.lib $(BUILD)/port_south/$(TOP_PORT_VIEW)_slow.lib
TOP_PORT_LIBS_FAST = $(BUILD)/port_west/$(TOP_PORT_VIEW)_fast.lib $(BUILD)/port_south/$(TOP_PORT_VIEW)_fast.lib
TOP_PORT_GDS       = $(BUILD)/port_west/6_final.gds $(BUILD)/port_south/6_final.gds

TOP_TCL = flow/top/setup.tcl flow/common/setup.tcl

# The finish stage repairs timing on extracted parasitics and routes the
# changed nets again; TOP_ECO=0 takes the detailed route as it is
TOP_ECO ?= 1

# Power of one partition in the IR estimate, an estimate scaled from the
# top's own cells until the port flow reports its power
TOP_PARTITION_MW = 17

.PHONY: synth-saponite place-saponite ir-saponite offsets-saponite cts-saponite \
        global-route-saponite route-saponite latency-groups-saponite latency-groups-case-saponite
all: place-saponite

synth-saponite: $(TOP_DIR)/1_synth.v ;

place-saponite: $(TOP_DIR)/3_place.odb runs/saponite_place.png runs/saponite_place.txt ;

.PRECIOUS: $(TOP_DIR)/1_synth.v $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_grid.odb \
           $(TOP_DIR)/2_scan.odb $(TOP_DIR)/3_gplace.odb $(TOP_DIR)/3_place.odb \
           $(TOP_DIR)/stamps/synth.sha $(TOP_DIR)/stamps/floorplan.sha $(TOP_DIR)/stamps/grid.sha \
           $(TOP_DIR)/stamps/scan.sha $(TOP_DIR)/stamps/global_place.sha \
           $(TOP_DIR)/stamps/place.sha $(TOP_DIR)/stamps/picture.sha

# openroad on one script in the top's environment:
# $(call top_run,SCRIPT,LOG[,CORNERS[,THREADS]]); the corners default to slow
top_run = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && \
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow STAGE_LEVEL=saponite \
	STAGE_DIR=$(TOP_DIR) STAGE_SDC=$(TOP_SDC) STAGE_CORNER="$(or $(3),slow)" \
	SAPONITE_MACRO_LEFS="$(TOP_PORT_LEFS) $(TOP_SRAM_LEFS)" \
	SAPONITE_MACRO_LIBS_SLOW="$(TOP_PORT_LIBS_SLOW) $(TOP_SRAM_LIBS)" \
	SAPONITE_MACRO_LIBS_FAST="$(TOP_PORT_LIBS_FAST) $(TOP_SRAM_LIBS)" \
	SAPONITE_PARTITION_MW=$(TOP_PARTITION_MW) SAPONITE_ECO=$(TOP_ECO) \
	OMP_NUM_THREADS=$(or $(4),$(TOP_THREADS)) \
	$(OPENROAD) -exit -no_splash -no_init -threads $(or $(4),$(TOP_THREADS)) \
	-log $(TOP_DIR)/logs/$(2).log $(1)

# openroad on one stage script: $(call top_stage,SCRIPT[,CORNERS])
top_stage = $(call top_run,flow/top/$(1).tcl,$(1),$(2))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TOP_ORFS = $(TOP_DIR)/orfs

# The stamp leaves the SDC out: synthesis reads only its clock period, which
# config.mk sets.
$(TOP_DIR)/stamps/synth.sha: $(TOP_RTL) flow/top/config.mk flow/common/orfs.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),saponite $(TOP_DONT_USE))

# The flow's synthesis of RTL files into a work folder:
# $(call synth_top,WORK,RTL). Its two steps must run in turn, whatever -j
# the caller gives.
synth_top = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  WORK_HOME=$(abspath $(1)) \
	  SAPONITE_VERILOG="$(abspath $(2))" \
	  SAPONITE_SDC=$(abspath $(TOP_SDC)) \
	  SAPONITE_SRAM_LEFS="$(TOP_SRAM_LEFS)" \
	  SAPONITE_SRAM_LIBS="$(TOP_SRAM_LIBS)" \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  NUM_CORES=$(TOP_THREADS) \
	  do-yosys-canonicalize do-yosys

# synth.v is the name that the sign-off configuration reads
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth.sha
	rm -rf $(TOP_ORFS)
	$(call synth_top,$(TOP_ORFS),$(TOP_RTL))
	mkdir -p $(TOP_DIR)/reports
	cp $(TOP_ORFS)/reports/asap7/saponite/base/synth_stat.txt $(TOP_DIR)/reports/1_synth_stat.txt
	cp $(TOP_ORFS)/results/asap7/saponite/base/1_2_yosys.v $(TOP_DIR)/synth.v
	cp $(TOP_DIR)/synth.v $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan
# ----------------------------------------------------------------------------

$(TOP_DIR)/stamps/floorplan.sha: $(TOP_DIR)/1_synth.v flow/top/floorplan.tcl $(TOP_TCL) \
                                 $(TOP_PORT_LEFS) $(TOP_PORT_LIBS_SLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(TOP_THREADS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan.sha
	$(call top_stage,floorplan)

$(TOP_DIR)/stamps/grid.sha: $(TOP_DIR)/2_floorplan.odb flow/top/grid.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(TOP_THREADS))

$(TOP_DIR)/2_grid.odb: $(TOP_DIR)/stamps/grid.sha
	$(call top_stage,grid)

$(TOP_DIR)/stamps/scan.sha: $(TOP_DIR)/2_grid.odb flow/top/scan.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(TOP_THREADS))

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/stamps/scan.sha
	$(call top_stage,scan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(TOP_DIR)/stamps/global_place.sha: $(TOP_DIR)/2_scan.odb flow/top/global_place.tcl flow/common/spares.tcl $(TOP_TCL) \
                                    $(TOP_SDC) $(TOP_PORT_LIBS_SLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(TOP_THREADS))

$(TOP_DIR)/3_gplace.odb: $(TOP_DIR)/stamps/global_place.sha
	$(call top_stage,global_place)

$(TOP_DIR)/stamps/place.sha: $(TOP_DIR)/3_gplace.odb flow/top/place.tcl $(TOP_TCL) \
                             $(TOP_SDC) $(TOP_PORT_LIBS_SLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(TOP_THREADS))

# place.tcl also writes 3_place.def for the picture
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/place.sha
	$(call top_stage,place)

runs/saponite_place.txt: $(TOP_DIR)/3_place.odb
	cp $(TOP_DIR)/reports/3_place_summary.txt $@

# Static IR drop of the placed grid, reports/3_place_ir_VDD.csv and VSS
ir-saponite: $(TOP_DIR)/3_place.odb
	$(call top_stage,ir)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

$(TOP_DIR)/stamps/picture.sha: $(TOP_DIR)/3_place.odb flow/top/image.py FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

runs/saponite_place.png: $(TOP_DIR)/stamps/picture.sha
	FLOW_HOME=$(FLOW_HOME) SAPONITE_MACRO_LEFS="$(TOP_PORT_LEFS) $(TOP_SRAM_LEFS)" \
	  $(PYTHON_EXE) flow/top/image.py $(TOP_DIR)/3_place.def $@

# ----------------------------------------------------------------------------
# Latency-group offsets
# ----------------------------------------------------------------------------

# Slack intervals of the SRAM clock pins at the placed database and their
# clustering into groups; flow/top/groups.tcl holds the offsets chosen
offsets-saponite: runs/saponite_offsets.txt ;

$(TOP_DIR)/reports/3_place_offsets.txt: $(TOP_DIR)/3_place.odb flow/top/offsets.tcl $(TOP_TCL)
	$(call top_stage,offsets,$(TOP_REPAIR_CORNERS))

runs/saponite_offsets.txt: $(TOP_DIR)/reports/3_place_offsets.txt
	cp $< $@

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The trees are built and tuned at the slow corner, where the offsets are
# planned. Timing repair and the later stages load both corners.
TOP_REPAIR_CORNERS = slow fast
TOP_CTS_TCL        = flow/top/cts.tcl flow/top/groups.tcl flow/common/far_flops.tcl
TOP_REPORT_TCL     = flow/top/report.tcl

cts-saponite: $(TOP_DIR)/4_cts.odb runs/saponite_cts.png runs/saponite_cts.txt ;

.PRECIOUS: $(TOP_DIR)/4_tree.odb $(TOP_DIR)/4_cts.odb $(TOP_DIR)/5_grt.odb $(TOP_DIR)/5_route.odb \
           $(TOP_DIR)/stamps/cts.sha $(TOP_DIR)/stamps/cts_repair.sha \
           $(TOP_DIR)/stamps/global_route.sha $(TOP_DIR)/stamps/route.sha $(TOP_DIR)/stamps/cts_picture.sha $(TOP_DIR)/stamps/final_picture.sha

$(TOP_DIR)/stamps/cts.sha: $(TOP_DIR)/3_place.odb $(TOP_CTS_TCL) flow/common/spares.tcl $(TOP_TCL) $(TOP_SDC) \
                           $(TOP_PORT_LIBS_SLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(TOP_THREADS))

$(TOP_DIR)/4_tree.odb: $(TOP_DIR)/stamps/cts.sha
	$(call top_stage,cts)

# The stitching record comes with the global placement
$(TOP_DIR)/reports/3_scan_chains.txt: $(TOP_DIR)/3_gplace.odb ;

$(TOP_DIR)/stamps/cts_repair.sha: $(TOP_DIR)/4_tree.odb flow/top/cts_repair.tcl flow/top/clock_cells.tcl flow/top/scan_reorder.tcl \
                                  $(TOP_DIR)/reports/3_scan_chains.txt $(TOP_REPORT_TCL) \
                                  $(TOP_TCL) $(TOP_SDC) $(TOP_PORT_LIBS_SLOW) $(TOP_PORT_LIBS_FAST) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOP_REPAIR_CORNERS) threads=$(TOP_THREADS))

# cts_repair.tcl also writes 4_cts.def for the picture
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts_repair.sha
	$(call top_stage,cts_repair,$(TOP_REPAIR_CORNERS))

runs/saponite_cts.txt: $(TOP_DIR)/4_cts.odb
	cp $(TOP_DIR)/reports/4_cts_summary.txt $@

$(TOP_DIR)/stamps/cts_picture.sha: $(TOP_DIR)/4_cts.odb flow/top/image.py FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

# Register trees and their delay cells orange, GR blue, GW green, the G0
# SRAM pins violet, the partition pins cyan, the ring tree crimson
TOP_CLOCK_COLOURS = e07000:clkbuf_*core_clk*,delaybuf_*core_clk*,clock_delay_*,clock_leaf_*,core_clk_trunk*,core_clk_srams* \
                    0060ff:core_clk_GR* 00a000:core_clk_GW* a000c0:core_clk_G0* \
                    00c0c0:core_clk_port_*,core_clk_u_port* c00060:*ring_clk*

runs/saponite_cts.png: $(TOP_DIR)/stamps/cts_picture.sha
	FLOW_HOME=$(FLOW_HOME) SAPONITE_MACRO_LEFS="$(TOP_PORT_LEFS) $(TOP_SRAM_LEFS)" \
	  $(PYTHON_EXE) flow/top/image.py $(TOP_DIR)/4_cts.def $@ $(TOP_CLOCK_COLOURS)

# The routed top, for the README
$(TOP_DIR)/stamps/final_picture.sha: $(TOP_DIR)/6_final.odb flow/top/image.py FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

runs/saponite_final.png: $(TOP_DIR)/stamps/final_picture.sha
	FLOW_HOME=$(FLOW_HOME) SAPONITE_MACRO_LEFS="$(TOP_PORT_LEFS) $(TOP_SRAM_LEFS)" \
	  $(PYTHON_EXE) flow/top/image.py $(TOP_DIR)/6_final.def $@ $(TOP_CLOCK_COLOURS)

# ----------------------------------------------------------------------------
# Latency groups
# ----------------------------------------------------------------------------

# make latency-groups-saponite [LATENCY_ODB=...]; the clock tree database by
# default. Every sink's insertion goes to reports/latency_groups_sinks.txt.
LATENCY_ODB ?= $(TOP_DIR)/4_cts.odb

latency-groups-saponite: $(LATENCY_ODB)
	export CHECK_ODB=$(LATENCY_ODB) CHECK_SINKS=$(TOP_DIR)/reports/latency_groups_sinks.txt; \
	$(call top_run,tools/latency_groups.tcl,latency_groups)

# The check must fail a tree whose bank 0 read clock is 170 ps late
latency-groups-case-saponite: $(TOP_DIR)/4_cts.odb
	export CASE_INPUT=$(TOP_DIR)/4_cts.odb CASE_OUTPUT=$(TOP_DIR)/case_late_bank.odb; \
	$(call top_run,tests/cases/latency_groups_late_bank.tcl,case_late_bank)
	if $(MAKE) --no-print-directory latency-groups-saponite LATENCY_ODB=$(TOP_DIR)/case_late_bank.odb \
	    > $(TOP_DIR)/logs/case_late_bank_check.log 2>&1; then \
	    echo "the latency-group check passed a late bank clock"; exit 1; \
	fi
	grep "FAIL GR_skew" $(TOP_DIR)/logs/case_late_bank_check.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global-route-saponite: $(TOP_DIR)/5_grt.odb runs/saponite_grt.txt ;

route-saponite: $(TOP_DIR)/5_route.odb runs/saponite_route.txt ;

$(TOP_DIR)/stamps/global_route.sha: $(TOP_DIR)/4_cts.odb flow/top/global_route.tcl flow/top/clock_cells.tcl flow/common/spares.tcl $(TOP_REPORT_TCL) \
                                    $(TOP_TCL) $(TOP_SDC) $(TOP_PORT_LIBS_SLOW) $(TOP_PORT_LIBS_FAST) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOP_REPAIR_CORNERS) threads=$(TOP_THREADS))

# Stops on any overflow, before the detailed router
$(TOP_DIR)/5_grt.odb: $(TOP_DIR)/stamps/global_route.sha
	$(call top_stage,global_route,$(TOP_REPAIR_CORNERS))

runs/saponite_grt.txt: $(TOP_DIR)/5_grt.odb
	cp $(TOP_DIR)/reports/5_grt_summary.txt $@

# The router reads no timing, so one corner serves
$(TOP_DIR)/stamps/route.sha: $(TOP_DIR)/5_grt.odb flow/top/route.tcl $(TOP_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(TOP_ROUTE_THREADS))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route.sha
	$(call top_run,flow/top/route.tcl,route,,$(TOP_ROUTE_THREADS))

runs/saponite_route.txt: $(TOP_DIR)/5_route.odb
	cp $(TOP_DIR)/reports/5_route_summary.txt $@

# ----------------------------------------------------------------------------
# Extraction and the final database
# ----------------------------------------------------------------------------

.PHONY: final-saponite signoff-saponite
final-saponite: $(TOP_DIR)/6_final.gds runs/saponite_final.txt runs/saponite_final.png ;

.PRECIOUS: $(TOP_DIR)/stamps/extract.sha $(TOP_DIR)/5_route.spef $(TOP_DIR)/6_finish.odb $(TOP_DIR)/6_finish.spef \
           $(TOP_DIR)/stamps/extract_finish.sha $(TOP_DIR)/stamps/eco.sha $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.gds \
           $(TOP_DIR)/stamps/finish.sha $(TOP_DIR)/stamps/final_report.sha $(TOP_DIR)/stamps/gds.sha

# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads. The SPEF carries its date, so the
# finish stage's stamp takes the extraction's inputs in its place.
$(TOP_DIR)/stamps/extract.sha: $(TOP_DIR)/5_route.odb flow/common/extract.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(TOP_DIR)/5_route.spef: $(TOP_DIR)/stamps/extract.sha
	$(call top_run,flow/common/extract.tcl,extract)

$(TOP_DIR)/stamps/finish.sha: $(TOP_DIR)/stamps/extract.sha $(TOP_DIR)/5_route.spef flow/top/finish.tcl flow/top/supply.tcl flow/common/droute.tcl \
                              $(TOP_REPORT_TCL) $(TOP_TCL) $(TOP_SDC) $(TOP_PORT_LIBS_SLOW) $(TOP_PORT_LIBS_FAST) FORCE
	$(call content_stamp,$(filter-out FORCE %.spef,$^),$(TOP_REPAIR_CORNERS) eco=$(TOP_ECO) threads=$(TOP_ROUTE_THREADS))

$(TOP_DIR)/6_finish.odb: $(TOP_DIR)/stamps/finish.sha
	$(call top_run,flow/top/finish.tcl,finish,$(TOP_REPAIR_CORNERS),$(TOP_ROUTE_THREADS))

# The eco stage fixes what the finish stage's new route left, on that
# route's own extraction, and routes only the nets that it changed
$(TOP_DIR)/stamps/extract_finish.sha: $(TOP_DIR)/6_finish.odb flow/common/extract.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(TOP_DIR)/6_finish.spef: $(TOP_DIR)/stamps/extract_finish.sha
	export EXTRACT_NAME=6_finish; $(call top_run,flow/common/extract.tcl,extract_finish)

$(TOP_DIR)/stamps/eco.sha: $(TOP_DIR)/stamps/extract_finish.sha $(TOP_DIR)/6_finish.spef flow/top/eco.tcl flow/top/eco_reroute.tcl \
                           flow/top/supply.tcl flow/common/droute.tcl \
                           $(TOP_REPORT_TCL) $(TOP_TCL) $(TOP_SDC) $(TOP_PORT_LIBS_SLOW) $(TOP_PORT_LIBS_FAST) FORCE
	$(call content_stamp,$(filter-out FORCE %.spef,$^),$(TOP_REPAIR_CORNERS) eco=$(TOP_ECO) threads=$(TOP_ROUTE_THREADS))

# Also writes 6_final.def and 6_final.v. A route of the changed nets that
# stops or ends with markers leaves 6_eco_reroute.odb, whose wires are all
# laid again in a new session (eco_reroute.tcl).
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/stamps/eco.sha
	rm -f $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_eco_reroute.odb
	$(call top_run,flow/top/eco.tcl,eco,$(TOP_REPAIR_CORNERS),$(TOP_ROUTE_THREADS))
	if [ -f $(TOP_DIR)/6_eco_reroute.odb ]; then \
	    $(call top_run,flow/top/eco_reroute.tcl,eco_reroute,$(TOP_REPAIR_CORNERS),$(TOP_ROUTE_THREADS)); fi
	test -f $@

$(TOP_DIR)/stamps/final_report.sha: $(TOP_DIR)/6_final.odb flow/top/final_report.tcl $(TOP_REPORT_TCL) \
                                    $(TOP_TCL) $(TOP_SDC) $(TOP_PORT_LIBS_SLOW) $(TOP_PORT_LIBS_FAST) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOP_REPAIR_CORNERS))

$(TOP_DIR)/6_final.spef: $(TOP_DIR)/stamps/final_report.sha
	$(call top_stage,final_report,$(TOP_REPAIR_CORNERS))

runs/saponite_final.txt: $(TOP_DIR)/6_final.spef
	cp $(TOP_DIR)/reports/6_final_summary.txt $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(TOP_DIR)/stamps/gds.sha: $(TOP_DIR)/6_final.odb $(TOP_PORT_GDS) FORCE
	$(call content_stamp,$(TOP_DIR)/6_final.def $(PORT_LEFS) $(TOP_PORT_LEFS) $(TOP_SRAM_LEFS) $(PORT_GDS_CELLS) $(TOP_PORT_GDS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/gds.sha
	$(call stream_gds,$(TOP_DIR),saponite,$(PORT_LEFS) $(TOP_PORT_LEFS) $(TOP_SRAM_LEFS),$(PORT_GDS_CELLS) $(TOP_PORT_GDS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

TOP_SIGNOFF_INPUTS = $(TOP_DIR)/6_final.gds $(TOP_DIR)/synth.v $(TOP_PORT_GDS) $(TOP_PORT_LIBS_SLOW) \
                     signoff/saponite.toml signoff/saponite.limits.toml designs/saponite.json \
                     $(wildcard signoff/pending) $(wildcard constraints/saponite_*.sdc) \
                     $(sort $(wildcard rtl/*.sv rtl/*/*.sv rtl/models/*.v tb/*.sv))

$(TOP_DIR)/stamps/signoff.sha: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.odb FORCE
	$(call content_stamp,$(TOP_SIGNOFF_INPUTS))

$(BUILD)/signoff/saponite/report.json: $(TOP_DIR)/stamps/signoff.sha
	$(SIGNOFF) run signoff/saponite.toml -j 8 $(SIGNOFF_FLAGS)

signoff-saponite: $(BUILD)/signoff/saponite/report.json ;
