SLICE_CONFIG := $(CURDIR)/flow/filter_slice/config.mk
SLICE_NETLIST ?= $(CURDIR)/$(BUILD)/filter_slice/synth/filter_slice.v
SLICE_SDC ?= $(CURDIR)/constraints/filter_slice.sdc
SLICE_WORK ?= $(CURDIR)/$(BUILD)/filter_slice/flow
SLICE_VIEWS ?= $(CURDIR)/$(BUILD)/filter_slice/views
SLICE_SIGNOFF_VIEWS ?= $(CURDIR)/$(BUILD)/filter_slice/signoff_views
SLICE_FINAL ?= $(CURDIR)/$(BUILD)/filter_slice/final
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/filter_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/filter_slice/base
SLICE_SETTINGS ?= $(SLICE_CONFIG)
SLICE_CHECKED ?= $(SLICE_RESULTS)/3_place.odb
PICTURE_EXE ?= openroad

# DFFHQx4 has no scan twin, and the scan flops must stay sizable
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

SLICE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
	SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) SLICE_SDC_FILE=$(SLICE_SDC) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" NUM_CORES=$(THREADS) \
	PLATFORM_DIR=$(CURDIR)/$(KIT) \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

SLICE_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_3_place_gp 3_4_place_resized 3_place
SLICE_ROUTE_STAGES = 5_1_grt 5_2_route 5_3_fillcell

.PHONY: floorplan-slice place-slice cts-slice route-slice final-slice layout-slice \
	slice-defs slice-timing slice-congestion slice-stage-reports slice-views slice-pictures \
	slice-routed-picture check-floorplan check-floorplan-cases clean-slice

# the synthesis rule's own target, so that its content stamp decides; the flow is
# called with -o on the netlist, so a new netlist clears the stages built from the old one,
# and so do new settings or hook scripts of the layout (their content stamp)
SLICE_LAYOUT_HOOKS = $(addprefix flow/filter_slice/,pins.tcl macros.tcl pin_face.tcl pdn.tcl \
	scan_swap.tcl scan_stitch.tcl cts_pre.tcl cts_post.tcl fastroute.tcl grt_pre.tcl)

$(SLICE_WORK)/settings.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ -text "$(THREADS) $(SLICE_DONT_USE)" $(SLICE_CONFIG) $(SLICE_LAYOUT_HOOKS)

$(SLICE_RESULTS)/1_2_yosys.v: $(BUILD)/filter_slice/synth/filter_slice.v $(SLICE_WORK)/settings.sha
	mkdir -p $(@D)
	find $(@D) -maxdepth 1 -type f ! -name '1_2_yosys.*' -delete
	cp $< $@

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	cp $< $@

floorplan-slice: $(KIT_MANIFEST) $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) floorplan

place-slice: $(KIT_MANIFEST) $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) place
	$(MAKE) --no-print-directory slice-defs slice-timing check-floorplan

cts-slice: place-slice
	$(SLICE_FLOW) cts
	$(SLICE_FLOW) 4_1_cts.odb.def

route-slice: cts-slice
	$(SLICE_FLOW) route
	$(SLICE_FLOW) $(addsuffix .odb.def,$(SLICE_ROUTE_STAGES))

# metal fill, final report and the merged GDS, copied where sign-off reads
# them when they changed, so that a sign-off run can read them meanwhile
final-slice: route-slice
	$(SLICE_FLOW) finish
	mkdir -p $(SLICE_FINAL)
	for kind in odb def gds v; do \
		cmp -s $(SLICE_RESULTS)/6_final.$$kind $(SLICE_FINAL)/filter_slice.$$kind || \
			cp $(SLICE_RESULTS)/6_final.$$kind $(SLICE_FINAL)/filter_slice.$$kind; \
	done

layout-slice: slice-views
	$(MAKE) --no-print-directory slice-stage-reports slice-routed-picture

# placement up to the stitched scan chains, with that stage's DEF and netlist
.PHONY: global-place-slice
global-place-slice: $(KIT_MANIFEST) $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_RESULTS)/3_3_place_gp.odb.def $(SLICE_RESULTS)/3_3_place_gp.odb.v
	$(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_FLOW) 3_3_place_gp.odb.def 3_3_place_gp.odb.v

slice-defs:
	$(SLICE_FLOW) $(addsuffix .odb.def,$(SLICE_STAGES))

# placed timing at each corner, one session a corner, from the committed SDC
slice-timing:
	$(SLICE_FLOW) run CORNERS= CORNER=WC SLICE_CORNER=SS \
		RUN_SCRIPT=$(CURDIR)/flow/filter_slice/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_SS

slice-congestion:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/filter_slice/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

# views for the top from the routed slice, one session a corner, from SDCs
# without their set_driving_cell lines, whose cell would otherwise be counted
# into every arc
SLICE_VIEW_SDC = { echo "set ::clock_tree_built 1"; echo "$(1)"; awk '/\\$$/ { line = line substr($$0, 1, length($$0) - 1); next } \
	{ line = line $$0; if (line !~ /^[ \t]*set_driving_cell/) print line; line = "" }' $(2); }
SLICE_VIEW_RUN = $(SLICE_FLOW) run CORNERS= CORNER=$(1) SLICE_CORNER=$(2) SLICE_VIEWS=$(SLICE_VIEWS) \
	SLICE_VIEW_MODE=$(3) RUN_SCRIPT=$(CURDIR)/flow/filter_slice/views.tcl RUN_LOG_NAME_STEM=views_$(3)_$(2)

slice-views: final-slice
	mkdir -p $(SLICE_VIEWS)
	$(call SLICE_VIEW_SDC,set scan_held 1,$(SLICE_SDC)) > $(SLICE_VIEWS)/filter_slice_func.sdc
	$(call SLICE_VIEW_SDC,,$(CURDIR)/constraints/filter_slice.shift.sdc) > $(SLICE_VIEWS)/filter_slice_shift.sdc
	$(call SLICE_VIEW_RUN,WC,SS,func)
	$(call SLICE_VIEW_RUN,TC,TT,func)
	$(call SLICE_VIEW_RUN,BC,FF,func)
	$(call SLICE_VIEW_RUN,WC,SS,shift)
	$(call SLICE_VIEW_RUN,BC,FF,shift)

.PHONY: slice-signoff-views
# the slice's timing views for the top, written from the routed slice and the slice's
# sign-off extraction (make signoff-slice), one session a corner
SLICE_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/filter_slice
SLICE_VIEW_CORNER = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))

slice-signoff-views: $(SLICE_SIGNOFF_VIEWS)/filter_slice_FF.lib

$(SLICE_SIGNOFF_VIEWS)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
		test -f $(SLICE_SIGNOFF_RUN)/parasitics/$$corner.spef || \
			{ echo "slice-signoff-views: no sign-off extraction $(SLICE_SIGNOFF_RUN)/parasitics/$$corner.spef"; exit 1; }; \
	done
	@$(STAMP) $@ $(SLICE_FINAL)/filter_slice.odb $(SLICE_SDC) flow/handoff/views.tcl $(VIEW_TIMING_HOOK) \
		$(foreach corner,SS TT FF,$(SLICE_SIGNOFF_RUN)/parasitics/$(corner).spef)

$(SLICE_SIGNOFF_VIEWS)/filter_slice_FF.lib: $(SLICE_SIGNOFF_VIEWS)/inputs.sha
	rm -f $(SLICE_SIGNOFF_VIEWS)/*.lib
	$(call SLICE_VIEW_SDC,set scan_held 1,$(SLICE_SDC)) > $(SLICE_SIGNOFF_VIEWS)/views.sdc
	$(foreach corner,SS TT FF,$(SLICE_FLOW) run CORNERS= CORNER=$(call SLICE_VIEW_CORNER,$(corner)) \
		HANDOFF_ODB=$(SLICE_FINAL)/filter_slice.odb HANDOFF_SDC=$(SLICE_SIGNOFF_VIEWS)/views.sdc \
		HANDOFF_SPEF=$(CURDIR)/$(SLICE_SIGNOFF_RUN)/parasitics/$(corner).spef HANDOFF_LIBRARY=filter_slice \
		HANDOFF_LIB=$(SLICE_SIGNOFF_VIEWS)/filter_slice_$(corner).lib VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) \
		RUN_SCRIPT=$(CURDIR)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=signoff_views_$(corner) &&) true

slice-pictures:
	QT_QPA_PLATFORM=offscreen $(SLICE_FLOW) run OPENROAD_EXE=$(PICTURE_EXE) \
		RUN_SCRIPT=$(CURDIR)/flow/filter_slice/pictures.tcl RUN_LOG_NAME_STEM=pictures

# the routed slice, about 600 pixels wide, for the documents
SLICE_PICTURE_FILE ?= $(CURDIR)/doc/images/filter_slice_routed.png
slice-routed-picture:
	QT_QPA_PLATFORM=offscreen $(SLICE_FLOW) run OPENROAD_EXE=$(PICTURE_EXE) SLICE_PICTURE=$(SLICE_PICTURE_FILE) \
		RUN_SCRIPT=$(CURDIR)/flow/filter_slice/picture_routed.tcl RUN_LOG_NAME_STEM=picture_routed

check-floorplan:
	$(SLICE_FLOW) run SLICE_CHECKED=$(SLICE_CHECKED) SLICE_SETTINGS=$(SLICE_SETTINGS) \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# each case must make the check fail
check-floorplan-cases:
	@for settings in tests/cases/check_floorplan/*.mk; do \
		if $(MAKE) --no-print-directory check-floorplan SLICE_SETTINGS=$(CURDIR)/$$settings \
			> $(SLICE_WORK)/case_$$(basename $$settings .mk).log 2>&1; then \
			echo "$$settings: check passed, should have failed"; exit 1; \
		else \
			echo "$$settings: check failed as it should"; \
		fi; \
	done

clean-slice:
	rm -rf $(SLICE_WORK)

# setup, hold and the clock tree at both corners, one report a stage
slice-stage-reports:
	$(SLICE_FLOW) run SLICE_STAGE=4_1_cts SLICE_PARASITICS=placement \
		RUN_SCRIPT=$(CURDIR)/flow/filter_slice/report_stage.tcl RUN_LOG_NAME_STEM=stage_4_1_cts
	$(SLICE_FLOW) run SLICE_STAGE=5_1_grt SLICE_PARASITICS=global_routing \
		RUN_SCRIPT=$(CURDIR)/flow/filter_slice/report_stage.tcl RUN_LOG_NAME_STEM=stage_5_1_grt
	$(SLICE_FLOW) run SLICE_STAGE=6_final SLICE_PARASITICS=extracted \
		RUN_SCRIPT=$(CURDIR)/flow/filter_slice/report_stage.tcl RUN_LOG_NAME_STEM=stage_6_final
