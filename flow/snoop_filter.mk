# top level layout of snoop_filter, from the floorplan to the merged GDS

SF_DIR := $(CURDIR)/flow/snoop_filter
SF_WORK := $(CURDIR)/$(BUILD)/snoop_filter/layout
SF_RESULTS := $(SF_WORK)/results/asap7/snoop_filter/base
SF_REPORTS := $(SF_WORK)/reports/asap7/snoop_filter/base

TOP_NETLIST ?= $(CURDIR)/$(BUILD)/snoop_filter/synth/snoop_filter.v
TOP_SDC ?= $(CURDIR)/constraints/snoop_filter.sdc
SLICE_VIEWS ?= $(CURDIR)/$(BUILD)/filter_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/filter_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_SIGNOFF_VIEWS)/filter_slice_SS.lib
SLICE_FAST_LIB ?= $(SLICE_SIGNOFF_VIEWS)/filter_slice_FF.lib
SLICE_GDS ?= $(CURDIR)/$(BUILD)/filter_slice/final/filter_slice.gds
SF_FINAL := $(CURDIR)/$(BUILD)/snoop_filter/final

# the flow's own make; a stage is redone when the content of its inputs changes, and the
# copied netlist is held so that a later call does not redo every stage
SF_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(SF_DIR)/config.mk WORK_HOME=$(SF_WORK) \
  NUM_CORES=$(THREADS) PLATFORM_DIR=$(CURDIR)/$(KIT) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) \
  SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) SLICE_GDS=$(SLICE_GDS)
SF_HOLD = -o $(SF_RESULTS)/1_2_yosys.v -o $(SF_RESULTS)/1_2_yosys.sdc

SF_PICTURE_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_LEF)

.PHONY: top-floorplan top-place top-cts top-route top-final top-reports top-wire-calibration top-clock \
	top-clock-flat top-picture top-bumps top-ir top-ir-levels top-clean

top-floorplan: $(SF_RESULTS)/2_floorplan.odb
top-place: $(SF_RESULTS)/3_place.odb
top-cts: $(SF_RESULTS)/4_cts.odb
top-route: $(SF_RESULTS)/5_route.odb
top-final: $(SF_FINAL)/snoop_filter.def $(SF_FINAL)/snoop_filter.gds
top-reports: $(SF_REPORTS)/top_place_timing.rpt

# the top is laid out with the slice's LEF and its timing views written from the slice's
# sign-off extraction (make signoff-slice slice-signoff-views)
$(SF_WORK)/inputs.sha: $(KIT_MANIFEST) FORCE
	@for file in $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB); do \
		test -f $$file || { echo "top layout: $$file is missing (make signoff-slice slice-signoff-views)"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@$(STAMP) $@ $(KIT_MANIFEST) $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_SLOW_LIB) \
		$(SLICE_FAST_LIB)

$(SF_WORK)/floorplan.sha: $(SF_WORK)/inputs.sha FORCE
	@$(STAMP) $@ -text "$(THREADS)" $< $(SF_DIR)/config.mk $(SF_DIR)/layout.tcl \
		$(SF_DIR)/floorplan.tcl $(SF_DIR)/pins.tcl $(SF_DIR)/pdn.tcl $(SF_DIR)/scan_swap.tcl \
		$(SF_DIR)/scan_stitch.tcl

$(SF_RESULTS)/1_synth.odb: $(SF_WORK)/inputs.sha
	rm -rf $(SF_WORK)/results $(SF_WORK)/logs $(SF_WORK)/reports $(SF_WORK)/objects
	$(SF_FLOW) synth

$(SF_RESULTS)/2_floorplan.odb: $(SF_WORK)/floorplan.sha $(SF_RESULTS)/1_synth.odb
	$(SF_FLOW) clean_floorplan clean_place
	$(SF_FLOW) $(SF_HOLD) floorplan
	$(SF_FLOW) $(SF_HOLD) 2_floorplan.odb.def

$(SF_RESULTS)/3_place.odb: $(SF_RESULTS)/2_floorplan.odb
	$(SF_FLOW) clean_place
	$(SF_FLOW) $(SF_HOLD) place
	$(SF_FLOW) $(SF_HOLD) 3_3_place_gp.odb.def 3_place.odb.def

$(SF_RESULTS)/4_cts.odb: $(SF_RESULTS)/3_place.odb $(SF_DIR)/clock_trunk.tcl \
		$(SF_DIR)/clock_post.tcl $(SF_DIR)/clock_balance.tcl $(SF_DIR)/port_buffers.tcl
	$(SF_FLOW) clean_cts
	$(SF_FLOW) $(SF_HOLD) cts
	$(SF_FLOW) $(SF_HOLD) 4_cts.odb.def

$(SF_RESULTS)/5_route.odb: $(SF_RESULTS)/4_cts.odb
	$(SF_FLOW) clean_route
	$(SF_FLOW) $(SF_HOLD) route
	$(SF_FLOW) $(SF_HOLD) 5_1_grt.odb.def 5_route.odb.def

# the slice's GDS is merged as it stands, so a missing one stops the stream
$(SF_RESULTS)/6_final.gds: $(SF_RESULTS)/5_route.odb $(SF_DIR)/final_pre.tcl $(SLICE_GDS)
	$(SF_FLOW) clean_finish
	$(SF_FLOW) $(SF_HOLD) finish

$(SF_FINAL)/snoop_filter.def: $(SF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(SF_RESULTS)/6_final.def $@

$(SF_FINAL)/snoop_filter.gds: $(SF_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# core_clk insertion and skew over the top's registers and the slices' views
top-clock: $(SF_RESULTS)/4_cts.odb
	$(SF_FLOW) $(SF_HOLD) run RUN_SCRIPT=$(SF_DIR)/clock_report.tcl RUN_LOG_NAME_STEM=top_clock \
		CLOCK_STAGE=$(or $(CLOCK_STAGE),4_cts)

# the same measured flat over both levels' routed netlists and parasitics, by default
# the slice's sign-off netlist and extraction
SLICE_SIGNOFF ?= $(SIGNOFF_OUT)/filter_slice
SLICE_FINAL_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
SLICE_FINAL_SPEF ?= $(SLICE_SIGNOFF)/parasitics/SS.spef
TOP_FINAL_NETLIST ?= $(SF_RESULTS)/6_final.v
TOP_FINAL_SPEF ?= $(SF_RESULTS)/6_final.spef
FLAT_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard \
  $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_[RL]VT_SS_*.lib*)) \
  $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram7_64x28.lib

top-clock-flat: $(SF_RESULTS)/6_final.gds
	FLAT_LIBS="$(FLAT_LIBS)" FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) \
		FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) FLAT_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
		FLAT_SLICE_SPEF=$(SLICE_FINAL_SPEF) \
		sta -no_splash -exit $(SF_DIR)/clock_flat.tcl 2>&1 | tee $(SF_REPORTS)/top_clock_flat.rpt

# The target is the first report written, so it is removed again when the session fails or
# ends before its last report.
$(SF_REPORTS)/top_place_timing.rpt: $(SF_RESULTS)/3_place.odb $(SF_DIR)/place_report.tcl \
		$(SF_DIR)/layout.tcl
	rm -f $(SF_REPORTS)/top_place_predicted.rpt
	$(SF_FLOW) $(SF_HOLD) run RUN_SCRIPT=$(SF_DIR)/place_report.tcl \
		RUN_LOG_NAME_STEM=top_place_report || { rm -f $@; exit 1; }
	@grep -q "^worst slack max" $(SF_REPORTS)/top_place_predicted.rpt 2>/dev/null || \
		{ echo "top-reports: no predicted slack in $(SF_REPORTS)/top_place_predicted.rpt"; \
		rm -f $@; exit 1; }

# wire values of the routed top's long nets against its sign-off extraction at SS, which
# place_report.tcl takes up
top-wire-calibration: $(SF_FINAL)/snoop_filter.def
	$(SF_FLOW) $(SF_HOLD) run CALIBRATION_ODB=6_final.odb CALIBRATION_SDC=6_final.sdc \
		CALIBRATION_DEF=$(SF_FINAL)/snoop_filter.def \
		CALIBRATION_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/snoop_filter/parasitics/SS.spef CALIBRATION_PATHS=300 \
		CALIBRATION_REPORT=$(SF_REPORTS)/top_wire_calibration.rpt \
		RUN_SCRIPT=$(SF_DIR)/wire_calibration.tcl RUN_LOG_NAME_STEM=top_wire_calibration

# routed top for the README, at 800 px
top-picture: doc/images/snoop_filter_routed.png

doc/images/snoop_filter_routed.png: $(SF_RESULTS)/6_final.gds $(SF_DIR)/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEFS="$(SF_PICTURE_LEFS)" PICTURE_DEF=$(SF_RESULTS)/6_final.def PICTURE_GRID=0 \
		PICTURE_NETS=1 PICTURE_WIDTH=800 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit $(SF_DIR)/picture.tcl

top-clean:
	rm -rf $(SF_WORK)

# feed points of the supply bumps, for the sign-off's drop analysis
top-bumps: $(SF_RESULTS)/2_floorplan.odb $(SF_DIR)/bumps.tcl
	$(SF_FLOW) $(SF_HOLD) run RUN_SCRIPT=$(SF_DIR)/bumps.tcl RUN_LOG_NAME_STEM=top_bumps \
		BUMPS_FILE=$(SF_DIR)/power_sources.toml BUMPS_VOLTAGE=0.63

# static drop from the bumps, the slices taken at their macros' power and their logic's
# estimate
SLICE_CELLS ?= $(or $(shell awk '$$1 == "cells" { print $$2 }' \
  $(BUILD)/filter_slice/synth/stats.txt 2>/dev/null),24000)

top-ir: top-bumps $(SF_RESULTS)/3_place.odb $(SF_DIR)/ir_report.tcl
	$(SF_FLOW) $(SF_HOLD) run RUN_SCRIPT=$(SF_DIR)/ir_report.tcl RUN_LOG_NAME_STEM=top_ir \
		SLICE_CELLS=$(SLICE_CELLS)

# worst static drop of the routed top at the sign-off's feed points and supply, with each
# slice at the power of its own sign-off run, and each metal and via level's share of it
SLICE_POWER_MW ?= 29.28
IR_LEVELS ?= M6 V6 M7 V7 M8 V8 M9
IR_NETS ?= VDD VSS
IR_OUT ?= $(SF_WORK)/ir_levels
IR_DEF ?= $(SF_FINAL)/snoop_filter.def
IR_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard \
  $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_[RL]VT_TT_*.lib.gz)) \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_[RL]VT_TT_nldm_220123.lib) \
  $(SLICE_VIEWS)/filter_slice_TT.lib

# the layout is taken as it stands, so that a sign-off run's own copy can be analysed too
top-ir-levels:
	@mkdir -p $(IR_OUT)
	IR_LEFS="$(SF_PICTURE_LEFS)" IR_LIBS="$(IR_LIBS)" IR_DEF=$(IR_DEF) \
		IR_SDC=$(TOP_SDC) IR_RC=$(KIT)/setRC.tcl IR_SUPPLY=0.7 IR_SLICE_MW=$(SLICE_POWER_MW) \
		IR_SOURCES=$(SF_DIR)/power_sources.toml IR_LEVELS="$(IR_LEVELS)" IR_NETS="$(IR_NETS)" \
		IR_OUT=$(IR_OUT) openroad -no_splash -threads $(THREADS) -exit $(SF_DIR)/ir_layers.tcl
	cat $(IR_OUT)/ir_layers.txt
