# ============================================================================
# port.mk : synthesis and placement of the port partitions
# ============================================================================

PORT_LEVELS   = port_west port_south
PORT_RTL      = $(sort $(wildcard rtl/port/*.sv) $(wildcard rtl/lib/*.sv))
PORT_THREADS  = 6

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
           $(BUILD)/port_%/3_place_typical.lib \
           $(BUILD)/port_%/stamps/synth.sha $(BUILD)/port_%/stamps/floorplan.sha \
           $(BUILD)/port_%/stamps/grid.sha $(BUILD)/port_%/stamps/scan.sha \
           $(BUILD)/port_%/stamps/global_place.sha $(BUILD)/port_%/stamps/place.sha \
           $(BUILD)/port_%/stamps/views.sha $(BUILD)/port_%/stamps/picture.sha \
           $(RUNS)/port_%_place.png $(RUNS)/port_%_place.txt

# openroad on one script: $(call port_run,LEVEL,SCRIPT,LOG[,CORNER])
port_run = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow STAGE_LEVEL=$(1) \
	STAGE_DIR=$(BUILD)/$(1) STAGE_SDC=$(PORT_SDC) STAGE_CORNER=$(or $(4),slow) \
	STAGE_RUNS=$(abspath $(RUNS)) QT_QPA_PLATFORM=offscreen OMP_NUM_THREADS=$(PORT_THREADS) \
	$(OPENROAD) -exit -no_splash -no_init -threads $(PORT_THREADS) \
	-log $(BUILD)/$(1)/logs/$(3)$(if $(4),_$(4)).log $(2)

# openroad on one stage script: $(call port_stage,LEVEL,SCRIPT[,CORNER])
port_stage = $(call port_run,$(1),flow/port/$(2).tcl,$(2),$(3))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

PORT_ORFS_RESULTS = $(BUILD)/port_$*/orfs/results/asap7/port_$*/base

# The stamp leaves the SDC out, because synthesis takes only the clock period
# from config.mk
$(BUILD)/port_%/stamps/synth.sha: $(PORT_RTL) flow/port/config.mk flow/common/orfs.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),port_$* $(PORT_DONT_USE) threads=$(PORT_THREADS))

# The flow's synthesis of a port from RTL files into a work folder:
# $(call synth_port,LEVEL,WORK,RTL)
synth_port = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/port/config.mk \
	  WORK_HOME=$(abspath $(2)) \
	  PORT_DESIGN=$(1) \
	  PORT_VERILOG="$(abspath $(3))" \
	  PORT_SDC=$(abspath $(PORT_SDC)) \
	  DONT_USE_CELLS="$(PORT_DONT_USE)" \
	  NUM_CORES=$(PORT_THREADS) \
	  synth

$(BUILD)/port_%/1_synth.odb: $(BUILD)/port_%/stamps/synth.sha
	rm -rf $(BUILD)/port_$*/orfs
	$(call synth_port,port_$*,$(BUILD)/port_$*/orfs,$(PORT_RTL))
	mkdir -p $(BUILD)/port_$*/reports
	cp $(PORT_ORFS_RESULTS)/1_2_yosys.v $(BUILD)/port_$*/1_synth.v
	cp $(BUILD)/port_$*/orfs/reports/asap7/port_$*/base/synth_stat.txt $(BUILD)/port_$*/reports/1_synth_stat.txt
	cp $(PORT_ORFS_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan
# ----------------------------------------------------------------------------

$(BUILD)/port_%/stamps/floorplan.sha: $(BUILD)/port_%/1_synth.odb flow/port/floorplan.tcl $(PORT_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

$(BUILD)/port_%/2_floorplan.odb: $(BUILD)/port_%/stamps/floorplan.sha
	$(call port_stage,port_$*,floorplan)

$(BUILD)/port_%/stamps/grid.sha: $(BUILD)/port_%/2_floorplan.odb flow/port/grid.tcl $(PORT_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

$(BUILD)/port_%/2_grid.odb: $(BUILD)/port_%/stamps/grid.sha
	$(call port_stage,port_$*,grid)

$(BUILD)/port_%/stamps/scan.sha: $(BUILD)/port_%/2_grid.odb flow/port/scan.tcl $(PORT_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

$(BUILD)/port_%/2_scan.odb: $(BUILD)/port_%/stamps/scan.sha
	$(call port_stage,port_$*,scan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(BUILD)/port_%/stamps/global_place.sha: $(BUILD)/port_%/2_scan.odb flow/port/global_place.tcl flow/common/spares.tcl \
                                          $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

$(BUILD)/port_%/3_gplace.odb: $(BUILD)/port_%/stamps/global_place.sha
	$(call port_stage,port_$*,global_place)

$(BUILD)/port_%/stamps/place.sha: $(BUILD)/port_%/3_gplace.odb flow/port/place.tcl $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

$(BUILD)/port_%/3_place.odb: $(BUILD)/port_%/stamps/place.sha
	$(call port_stage,port_$*,place)

$(RUNS)/port_%_place.txt: $(BUILD)/port_%/3_place.odb
	mkdir -p $(RUNS)
	cp $(BUILD)/port_$*/reports/3_place_summary.txt $@

# ----------------------------------------------------------------------------
# Views for the top and the layout picture
# ----------------------------------------------------------------------------

$(BUILD)/port_%/stamps/views.sha: $(BUILD)/port_%/3_place.odb flow/port/views.tcl $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

# The slow session also writes the abstract LEF. The fast one follows it
# rather than the stamp, because make takes a stamp that it has visited
# once for a changed file at its second target.
$(BUILD)/port_%/3_place_slow.lib: $(BUILD)/port_%/stamps/views.sha
	$(call port_stage,port_$*,views,slow)

$(BUILD)/port_%/3_place.lef: $(BUILD)/port_%/3_place_slow.lib ;

$(BUILD)/port_%/3_place_fast.lib: $(BUILD)/port_%/3_place_slow.lib
	$(call port_stage,port_$*,views,fast)

$(BUILD)/port_%/3_place_typical.lib: $(BUILD)/port_%/3_place_fast.lib
	$(call port_stage,port_$*,views,typical)

# A reader names a LEF library after its file and refuses a second one of the
# same name, so the views are also kept under their macro's name
$(BUILD)/views/3_place/port_%.lef: $(BUILD)/port_%/3_place.lef
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/views/6_final/port_%.lef: $(BUILD)/port_%/6_final.lef
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/port_%/stamps/picture.sha: $(BUILD)/port_%/3_place.odb flow/port/picture.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

$(RUNS)/port_%_place.png: $(BUILD)/port_%/stamps/picture.sha
	$(call port_stage,port_$*,picture)

# The routed port
$(BUILD)/port_%/stamps/final_picture.sha: $(BUILD)/port_%/6_final.odb flow/port/picture.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

$(RUNS)/port_%_final.png: $(BUILD)/port_%/stamps/final_picture.sha
	export PICTURE_STAGE=final; $(call port_stage,port_$*,picture)

# ----------------------------------------------------------------------------
# CI: port_west through global placement
# ----------------------------------------------------------------------------

ci-port: $(BUILD)/port_west/3_gplace.odb
	$(call port_stage,port_west,ci_check)

# ----------------------------------------------------------------------------
# Clock tree, global route, detailed route and final database
# ----------------------------------------------------------------------------

.PHONY: route-ports final-ports signoff-ports
route-ports: $(addprefix route-,$(PORT_LEVELS))
final-ports: $(addprefix final-,$(PORT_LEVELS))

route-port_%: $(BUILD)/port_%/5_route.odb ;

final-port_%: $(BUILD)/port_%/6_final.gds $(BUILD)/port_%/6_final.lef $(BUILD)/port_%/6_final_slow.lib \
              $(BUILD)/port_%/6_final_typical.lib $(BUILD)/port_%/6_final_fast.lib \
              $(RUNS)/port_%_cts.txt $(RUNS)/port_%_final.txt $(RUNS)/port_%_final.png ;

.PRECIOUS: $(BUILD)/port_%/4_cts.odb $(BUILD)/port_%/5_grt.odb $(BUILD)/port_%/5_route.odb \
           $(BUILD)/port_%/6_final.odb $(BUILD)/port_%/6_final.gds $(BUILD)/port_%/stamps/final_picture.sha \
           $(BUILD)/port_%/6_final.lef $(BUILD)/port_%/6_final_slow.lib \
           $(BUILD)/port_%/6_final_typical.lib $(BUILD)/port_%/6_final_fast.lib \
           $(BUILD)/port_%/stamps/cts.sha $(BUILD)/port_%/stamps/global_route.sha \
           $(BUILD)/port_%/stamps/extract.sha $(BUILD)/port_%/5_route.spef $(BUILD)/port_%/6_final.spef \
           $(BUILD)/port_%/stamps/route.sha $(BUILD)/port_%/stamps/finish.sha $(BUILD)/port_%/stamps/final_report.sha \
           $(BUILD)/port_%/stamps/gds.sha $(BUILD)/port_%/stamps/handoff.sha \
           $(BUILD)/port_%/stamps/signoff.sha $(BUILD)/signoff/port_%/report.json \
           $(RUNS)/port_%_cts.txt $(RUNS)/port_%_final.txt

# Timing repair and the reports load both corners in one session
PORT_REPAIR_CORNERS = slow fast

# openroad on a stage script with both corners: $(call port_stage_repair,LEVEL,SCRIPT)
port_stage_repair = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow STAGE_LEVEL=$(1) \
	STAGE_DIR=$(BUILD)/$(1) STAGE_SDC=$(PORT_SDC) STAGE_CORNER="$(PORT_REPAIR_CORNERS)" \
	QT_QPA_PLATFORM=offscreen OMP_NUM_THREADS=$(PORT_THREADS) \
	$(OPENROAD) -exit -no_splash -no_init -threads $(PORT_THREADS) \
	-log $(BUILD)/$(1)/logs/$(2).log flow/port/$(2).tcl

PORT_REPORT_TCL = flow/port/report.tcl

$(BUILD)/port_%/stamps/cts.sha: $(BUILD)/port_%/3_place.odb flow/port/cts.tcl flow/common/spares.tcl flow/common/far_flops.tcl $(PORT_REPORT_TCL) \
                                 $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(PORT_REPAIR_CORNERS) threads=$(PORT_THREADS))

$(BUILD)/port_%/4_cts.odb: $(BUILD)/port_%/stamps/cts.sha
	$(call port_stage_repair,port_$*,cts)

$(BUILD)/port_%/stamps/global_route.sha: $(BUILD)/port_%/4_cts.odb flow/port/global_route.tcl flow/common/spares.tcl \
                                          $(PORT_REPORT_TCL) $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(PORT_REPAIR_CORNERS) threads=$(PORT_THREADS))

$(BUILD)/port_%/5_grt.odb: $(BUILD)/port_%/stamps/global_route.sha
	$(call port_stage_repair,port_$*,global_route)

# The router reads no timing, so one corner serves
$(BUILD)/port_%/stamps/route.sha: $(BUILD)/port_%/5_grt.odb flow/port/route.tcl flow/common/fill.tcl $(PORT_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

$(BUILD)/port_%/5_route.odb: $(BUILD)/port_%/stamps/route.sha
	$(call port_stage,port_$*,route)

# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads. The SPEF carries its date, so the
# finish stage's stamp takes the extraction's inputs in its place.
$(BUILD)/port_%/stamps/extract.sha: $(BUILD)/port_%/5_route.odb flow/common/extract.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(BUILD)/port_%/5_route.spef: $(BUILD)/port_%/stamps/extract.sha
	$(call port_run,port_$*,flow/common/extract.tcl,extract)

$(BUILD)/port_%/stamps/finish.sha: $(BUILD)/port_%/stamps/extract.sha $(BUILD)/port_%/5_route.spef flow/port/finish.tcl \
                                   flow/common/fill.tcl $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE %.spef,$^),$(PORT_REPAIR_CORNERS) threads=$(PORT_THREADS))

# Also writes 6_final.def and 6_final.v
$(BUILD)/port_%/6_final.odb: $(BUILD)/port_%/stamps/finish.sha
	$(call port_stage_repair,port_$*,finish)

$(BUILD)/port_%/stamps/final_report.sha: $(BUILD)/port_%/6_final.odb flow/port/final_report.tcl $(PORT_REPORT_TCL) \
                                         $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(PORT_REPAIR_CORNERS) threads=$(PORT_THREADS))

# Also writes the summary that runs/ keeps
$(BUILD)/port_%/6_final.spef: $(BUILD)/port_%/stamps/final_report.sha
	$(call port_stage_repair,port_$*,final_report)

$(RUNS)/port_%_cts.txt: $(BUILD)/port_%/4_cts.odb
	mkdir -p $(RUNS)
	cp $(BUILD)/port_$*/reports/4_cts_summary.txt $@

$(RUNS)/port_%_final.txt: $(BUILD)/port_%/6_final.spef
	mkdir -p $(RUNS)
	cp $(BUILD)/port_$*/reports/6_final_summary.txt $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PORT_KLAYOUT  ?= klayout
PYTHON_EXE    ?= python3
PORT_PLATFORM  = $(FLOW_HOME)/platforms/asap7
PORT_LEFS      = $(PORT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PORT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORT_GDS_CELLS = $(foreach vt,L R SL,$(PORT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/port_%/stamps/gds.sha: $(BUILD)/port_%/6_final.odb FORCE
	$(call content_stamp,$(BUILD)/port_$*/6_final.def $(PORT_LEFS) $(PORT_GDS_CELLS))

# The technology file is a run-time copy of the platform's, with LEF paths
# relative to the DEF's folder, where KLayout looks for them. The DEF is
# streamed from a folder of its own, because KLayout also reads every LEF
# beside it, and the port's own abstracts there repeat its macro. The flow's
# merge script keeps the standard cells as instances of their own GDS, and
# the SRAM views, which have no layout, as empty cells.
# $(call stream_gds,DIR,DESIGN,LEFS,CELL_GDS) streams DIR/6_final.def
define stream_gds
mkdir -p $(1)/gds $(1)/logs
cp $(1)/6_final.def $(1)/gds/6_final.def
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(PORT_PLATFORM)/KLayout/asap7.lyt \
  --output $(1)/gds/klayout.lyt \
  --lef-files $(3) \
  --reference-dir $(1)/gds
GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen $(PORT_KLAYOUT) -zz \
  -rd design_name=$(2) \
  -rd in_def=$(1)/gds/6_final.def \
  -rd in_files="$(4)" \
  -rd seal_file= \
  -rd out_file=$(1)/6_final.new.gds \
  -rd tech_file=$(1)/gds/klayout.lyt \
  -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1
mv -f $(1)/6_final.new.gds $(1)/6_final.gds
endef

$(BUILD)/port_%/6_final.gds: $(BUILD)/port_%/stamps/gds.sha
	$(call stream_gds,$(BUILD)/port_$*,port_$*,$(PORT_LEFS),$(PORT_GDS_CELLS))

# ----------------------------------------------------------------------------
# Hand-off views of the routed port
# ----------------------------------------------------------------------------

$(BUILD)/port_%/stamps/handoff.sha: $(BUILD)/port_%/6_final.odb $(BUILD)/port_%/6_final.spef flow/port/handoff.tcl \
                                    $(PORT_TCL) $(PORT_SDC) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),threads=$(PORT_THREADS))

# As for the placed views, the slow session also writes the abstract LEF,
# and the other corners follow it
$(BUILD)/port_%/6_final_slow.lib: $(BUILD)/port_%/stamps/handoff.sha
	$(call port_stage,port_$*,handoff,slow)

$(BUILD)/port_%/6_final.lef: $(BUILD)/port_%/6_final_slow.lib ;

$(BUILD)/port_%/6_final_typical.lib: $(BUILD)/port_%/6_final_slow.lib
	$(call port_stage,port_$*,handoff,typical)

$(BUILD)/port_%/6_final_fast.lib: $(BUILD)/port_%/6_final_typical.lib
	$(call port_stage,port_$*,handoff,fast)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

PORT_SIGNOFF_INPUTS = $(BUILD)/port_$*/6_final.gds $(BUILD)/port_$*/1_synth.v \
                      signoff/port_$*.toml signoff/port_$*.limits.toml designs/port_$*.json \
                      $(wildcard signoff/pending) $(wildcard constraints/port_*.sdc) \
                      $(sort $(wildcard rtl/*.sv rtl/*/*.sv rtl/models/*.v tb/*.sv))

$(BUILD)/port_%/stamps/signoff.sha: $(BUILD)/port_%/6_final.gds $(BUILD)/port_%/6_final.odb FORCE
	$(call content_stamp,$(PORT_SIGNOFF_INPUTS))

$(BUILD)/signoff/port_%/report.json: $(BUILD)/port_%/stamps/signoff.sha
	$(SIGNOFF) run signoff/port_$*.toml -j 8 $(SIGNOFF_FLAGS)

signoff-port_%: $(BUILD)/signoff/port_%/report.json ;

# Each sign-off run takes the whole thread budget, so the ports run in turn,
# and the second runs whatever the first gave
signoff-ports: final-ports
	@failed=0; \
	for level in $(PORT_LEVELS); do $(MAKE) --no-print-directory signoff-$$level || failed=1; done; \
	test $$failed -eq 0
