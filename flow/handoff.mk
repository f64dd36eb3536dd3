# hand-off views of both levels from their final layouts, and the checks of those views

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_RUNS = $(HANDOFF_WORK)/runs.tsv
HANDOFF_SLICE_SIGNOFF ?= $(SIGNOFF_OUT)/filter_slice
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/snoop_filter
HANDOFF_SLICE_ODB ?= $(SLICE_FINAL)/filter_slice.odb
HANDOFF_TOP_ODB ?= $(SF_RESULTS)/6_final.odb
HANDOFF_CORNERS = SS TT FF
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+changes)

# each file's run, for the manifest
handoff_run = printf '%s\t%s\n' "$(1)" "$(2)" >> $(HANDOFF_RUNS)
handoff_real = $$(readlink -f $(1))

SLICE_LOGS = $(SLICE_WORK)/logs/asap7/filter_slice/base
SF_LOGS = $(SF_WORK)/logs/asap7/snoop_filter/base

.PHONY: handoff handoff-slice handoff-top handoff-kit handoff-checks handoff-check-liberty handoff-liberty-sdc \
	handoff-check-lef handoff-check-lvs handoff-check-cases handoff-manifest

# a failing check does not hide the others, and the manifest is written either way
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-slice
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory handoff-kit
	@status=0; \
	$(MAKE) --no-print-directory handoff-checks || status=1; \
	$(MAKE) --no-print-directory handoff-manifest || exit 1; \
	echo "hand-off views in $(HANDOFF)"; \
	test $$status -eq 0 || echo "hand-off: a check of the views failed, see $(HANDOFF)/checks"; \
	exit $$status

# the slice: its layout, the abstract the top was built with, and views written from the
# routed slice with its sign-off extraction, one session a corner
handoff-slice:
	mkdir -p $(HANDOFF)/filter_slice $(HANDOFF_WORK)/filter_slice
	cp $(SLICE_FINAL)/filter_slice.gds $(HANDOFF)/filter_slice/
	$(call handoff_run,filter_slice/filter_slice.gds,slice layout final stage (make final-slice) $(SLICE_FINAL)/filter_slice.gds)
	cp $(SLICE_VIEWS)/filter_slice.lef $(HANDOFF)/filter_slice/
	$(call handoff_run,filter_slice/filter_slice.lef,slice views session views_func_SS (make slice-views) $(SLICE_VIEWS)/filter_slice.lef)
	$(call SLICE_VIEW_SDC,set scan_held 1,$(SLICE_SDC)) > $(HANDOFF_WORK)/filter_slice/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
		rm -f $(HANDOFF)/filter_slice/filter_slice_$$corner.lib; \
		$(SLICE_FLOW) run CORNERS= CORNER=$$(case $$corner in SS) echo WC;; TT) echo TC;; *) echo BC;; esac) \
			HANDOFF_ODB=$(HANDOFF_SLICE_ODB) HANDOFF_SDC=$(HANDOFF_WORK)/filter_slice/views.sdc \
			HANDOFF_SPEF=$(HANDOFF_SLICE_SIGNOFF)/parasitics/$$corner.spef HANDOFF_LIBRARY=filter_slice \
			HANDOFF_LIB=$(CURDIR)/$(HANDOFF_WORK)/filter_slice/filter_slice_$$corner.lib \
			VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) \
			RUN_SCRIPT=$(CURDIR)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=handoff_views_$$corner || exit 1; \
		python3 scripts/handoff_note.py $(HANDOFF_WORK)/filter_slice/filter_slice_$$corner.lib \
			$(HANDOFF)/filter_slice/filter_slice_$$corner.lib \
			"filter_slice at $$corner from the routed slice and its sign-off extraction, make handoff session handoff_views_$$corner at $(HANDOFF_COMMIT)" \
			|| exit 1; \
		$(call handoff_run,filter_slice/filter_slice_$$corner.lib,make handoff session $(SLICE_LOGS)/handoff_views_$$corner.log); \
		cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/filter_slice/filter_slice_$$corner.spef || exit 1; \
		$(call handoff_run,filter_slice/filter_slice_$$corner.spef,sign-off extraction $(call handoff_real,$(HANDOFF_SLICE_SIGNOFF))/parasitics/$$corner.spef); \
	done
	for mode in func shift; do \
		{ echo "set ::clock_tree_built 1"; echo "source constraints/filter_slice.$$mode.sdc"; } \
			> $(HANDOFF_WORK)/filter_slice/$$mode.sdc; \
		rm -f $(HANDOFF)/filter_slice/filter_slice.$$mode.sdc; \
		$(SLICE_FLOW) run CORNERS= CORNER=WC HANDOFF_MODE=$$mode HANDOFF_ODB=$(HANDOFF_SLICE_ODB) \
			HANDOFF_SDC=$(HANDOFF_WORK)/filter_slice/$$mode.sdc \
			HANDOFF_MODE_SDC=$(CURDIR)/$(HANDOFF)/filter_slice/filter_slice.$$mode.sdc \
			HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF)/filter_slice/filter_slice.v \
			HANDOFF_LVS_NETLIST=$(CURDIR)/$(HANDOFF)/filter_slice/filter_slice.lvs.v \
			RUN_SCRIPT=$(CURDIR)/flow/handoff/export.tcl RUN_LOG_NAME_STEM=handoff_export_$$mode || exit 1; \
		test -s $(HANDOFF)/filter_slice/filter_slice.$$mode.sdc || exit 1; \
		$(call handoff_run,filter_slice/filter_slice.$$mode.sdc,make handoff session $(SLICE_LOGS)/handoff_export_$$mode.log); \
	done
	$(call handoff_run,filter_slice/filter_slice.v,make handoff session $(SLICE_LOGS)/handoff_export_func.log)
	$(call handoff_run,filter_slice/filter_slice.lvs.v,make handoff session $(SLICE_LOGS)/handoff_export_func.log)

# the top: its merged layout, and views written from the routed top, one session a corner,
# from the constraints without set_driving_cell, the sign-off extraction and the slice's
# hand-off views
handoff-top: $(HANDOFF_TOP_ODB)
	mkdir -p $(HANDOFF)/snoop_filter $(HANDOFF_WORK)/snoop_filter
	cp $(SF_FINAL)/snoop_filter.gds $(HANDOFF)/snoop_filter/
	$(call handoff_run,snoop_filter/snoop_filter.gds,top layout final stage (make top-final) $(SF_FINAL)/snoop_filter.gds)
	$(call SLICE_VIEW_SDC,set scan_held 1,$(TOP_SDC)) > $(HANDOFF_WORK)/snoop_filter/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
		rm -f $(HANDOFF)/snoop_filter/snoop_filter_$$corner.lib; \
		$(SF_FLOW) $(SF_HOLD) run CORNERS= CORNER=$$(case $$corner in SS) echo WC;; TT) echo TC;; *) echo BC;; esac) \
			ADDITIONAL_LIBS=$(CURDIR)/$(HANDOFF)/filter_slice/filter_slice_$$corner.lib HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
			HANDOFF_SDC=$(HANDOFF_WORK)/snoop_filter/views.sdc \
			HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef HANDOFF_LIBRARY=snoop_filter \
			HANDOFF_LIB=$(CURDIR)/$(HANDOFF_WORK)/snoop_filter/snoop_filter_$$corner.lib \
			HANDOFF_LEF=$$(test $$corner = SS && echo $(CURDIR)/$(HANDOFF)/snoop_filter/snoop_filter.lef) \
			VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) RUN_SCRIPT=$(CURDIR)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=handoff_views_$$corner || exit 1; \
		python3 scripts/handoff_note.py $(HANDOFF_WORK)/snoop_filter/snoop_filter_$$corner.lib \
			$(HANDOFF)/snoop_filter/snoop_filter_$$corner.lib \
			"snoop_filter at $$corner from the routed top and its sign-off extraction, make handoff session handoff_views_$$corner at $(HANDOFF_COMMIT)" \
			|| exit 1; \
		$(call handoff_run,snoop_filter/snoop_filter_$$corner.lib,make handoff session $(SF_LOGS)/handoff_views_$$corner.log); \
		cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/snoop_filter/snoop_filter_$$corner.spef || exit 1; \
		$(call handoff_run,snoop_filter/snoop_filter_$$corner.spef,sign-off extraction $(call handoff_real,$(HANDOFF_TOP_SIGNOFF))/parasitics/$$corner.spef); \
	done
	test -s $(HANDOFF)/snoop_filter/snoop_filter.lef
	$(call handoff_run,snoop_filter/snoop_filter.lef,make handoff session $(SF_LOGS)/handoff_views_SS.log)
	for mode in func shift; do \
		{ echo "set ::clock_tree_built 1"; echo "source constraints/snoop_filter.$$mode.sdc"; } \
			> $(HANDOFF_WORK)/snoop_filter/$$mode.sdc; \
		rm -f $(HANDOFF)/snoop_filter/snoop_filter.$$mode.sdc; \
		$(SF_FLOW) $(SF_HOLD) run CORNERS= CORNER=WC HANDOFF_MODE=$$mode HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
			HANDOFF_SDC=$(HANDOFF_WORK)/snoop_filter/$$mode.sdc \
			HANDOFF_MODE_SDC=$(CURDIR)/$(HANDOFF)/snoop_filter/snoop_filter.$$mode.sdc \
			HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF)/snoop_filter/snoop_filter.v \
			HANDOFF_LVS_NETLIST=$(CURDIR)/$(HANDOFF)/snoop_filter/snoop_filter.lvs.v \
			RUN_SCRIPT=$(CURDIR)/flow/handoff/export.tcl RUN_LOG_NAME_STEM=handoff_export_$$mode || exit 1; \
		test -s $(HANDOFF)/snoop_filter/snoop_filter.$$mode.sdc || exit 1; \
		$(call handoff_run,snoop_filter/snoop_filter.$$mode.sdc,make handoff session $(SF_LOGS)/handoff_export_$$mode.log); \
	done
	$(call handoff_run,snoop_filter/snoop_filter.v,make handoff session $(SF_LOGS)/handoff_export_func.log)
	$(call handoff_run,snoop_filter/snoop_filter.lvs.v,make handoff session $(SF_LOGS)/handoff_export_func.log)

# the kit's set-up script, the files it wrote, and the Vt flavours of both levels, named as the
# delivery names its files
handoff-kit: $(KIT_MANIFEST)
	cp scripts/make_kit.tcl $(HANDOFF)/
	$(call handoff_run,make_kit.tcl,repository scripts/make_kit.tcl)
	cp $(KIT_MANIFEST) $(HANDOFF)/kit_files.sha256
	$(call handoff_run,kit_files.sha256,kit set-up (make kit) $(KIT_MANIFEST))
	cd $(HANDOFF) && tclsh $(CURDIR)/scripts/vt_report.tcl filter_slice/filter_slice.lvs.v \
		snoop_filter/snoop_filter.lvs.v > vt_report.txt
	$(call handoff_run,vt_report.txt,make handoff scripts/vt_report.tcl on both LVS netlists of the delivery)

# checks of the views against the layouts they came from
handoff-checks:
	mkdir -p $(HANDOFF)/checks
	status=0; \
	for check in handoff-check-lef handoff-check-lvs handoff-check-liberty handoff-equiv-slice handoff-equiv-top; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for check in lef_filter_slice lef_snoop_filter lvs_filter_slice lvs_snoop_filter \
		$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),liberty_$(level)_$(corner))) \
		equiv_filter_slice equiv_snoop_filter; do \
		cp $(HANDOFF_WORK)/checks/$$check.txt $(HANDOFF)/checks/ || { status=1; continue; }; \
		$(call handoff_run,checks/$$check.txt,make handoff-checks $(HANDOFF_WORK)/checks/$$check.txt); \
	done; \
	exit $$status

handoff-check-lef:
	mkdir -p $(HANDOFF_WORK)/checks
	status=0; \
	python3 scripts/lef_check.py $(HANDOFF)/filter_slice/filter_slice.lef $(SLICE_FINAL)/filter_slice.def \
		--layers M1 M2 M3 M4 M5 M6 > $(HANDOFF_WORK)/checks/lef_filter_slice.txt || status=1; \
	python3 scripts/lef_check.py $(HANDOFF)/snoop_filter/snoop_filter.lef $(SF_FINAL)/snoop_filter.def \
		--layers M1 M2 M3 M4 M5 M6 M7 M8 M9 > $(HANDOFF_WORK)/checks/lef_snoop_filter.txt || status=1; \
	cat $(HANDOFF_WORK)/checks/lef_filter_slice.txt $(HANDOFF_WORK)/checks/lef_snoop_filter.txt; \
	exit $$status

handoff-check-lvs:
	mkdir -p $(HANDOFF_WORK)/checks
	status=0; \
	for level in filter_slice snoop_filter; do \
		python3 scripts/lvs_netlist_check.py $(HANDOFF)/$$level/$$level.v $(HANDOFF)/$$level/$$level.lvs.v \
			> $(HANDOFF_WORK)/checks/lvs_$$level.txt || status=1; \
		cat $(HANDOFF_WORK)/checks/lvs_$$level.txt; \
	done; \
	exit $$status

# The check times each level's routed netlist and its view with clocks taken from their
# ports, so the mean-arrival reference of the port budgets is left out of its constraints.
# The top's resets are bounded by a set_max_delay that ignores clock latency, which no arc of
# a view can express, so only the set of clocks that they reach is compared.
HANDOFF_TOLERANCE ?= 5
HANDOFF_PESSIMISM ?= 5
HANDOFF_LEVELS = filter_slice snoop_filter
handoff_libs = $(foreach vt,RVT LVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(subst _SS_,_$(1)_,$(SYNTH_LIB_GROUPS)))))
handoff_macro_libs_filter_slice = $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram7_64x28.lib
handoff_macro_libs_snoop_filter = $(HANDOFF)/filter_slice/filter_slice_$(1).lib
handoff_bounded_snoop_filter = --bounded core_rst_n reg_rst_n
# $(call handoff_liberty_check,LEVEL,CORNER,VIEW,WORK FOLDER)
handoff_liberty_check = python3 scripts/liberty_check.py --top $(1) --corner $(2) \
	--netlist $(HANDOFF)/$(1)/$(1).v --spef $(HANDOFF)/$(1)/$(1)_$(2).spef \
	--sdc $(HANDOFF_WORK)/checks/$(1).liberty.sdc --model $(3) --libs $(call handoff_libs,$(2)) \
	--macro-libs $(call handoff_macro_libs_$(1),$(2)) --work $(4) \
	--tolerance $(HANDOFF_TOLERANCE) --pessimism $(HANDOFF_PESSIMISM) $(handoff_bounded_$(1))

handoff-liberty-sdc:
	mkdir -p $(HANDOFF_WORK)/checks
	for level in $(HANDOFF_LEVELS); do \
		sed '/clock_tree_built/d' $(HANDOFF_WORK)/$$level/views.sdc > $(HANDOFF_WORK)/checks/$$level.liberty.sdc || exit 1; \
	done

handoff-check-liberty: handoff-liberty-sdc
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_liberty_check,$(level),$(corner),$(HANDOFF)/$(level)/$(level)_$(corner).lib,$(HANDOFF_WORK)/liberty_$(level)_$(corner)) \
		> $(HANDOFF_WORK)/checks/liberty_$(level)_$(corner).txt & )) \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/checks/liberty_$(level)_$(corner).txt)); \
	exit $$status

# Each bad input must make its check fail with a finding (exit 1), not because the check
# could not run: LEF copies and slice LVS netlists edited by the cases' sed scripts, a slice
# netlist with one gate changed, the top's SS view timed as if it were the FF view, the top's
# SS view with the reset pin's register clock check moved to the core clock, and a top view
# written with the timer's joint switching of inputs left on.
handoff-check-cases: handoff-liberty-sdc
	rm -rf $(HANDOFF_WORK)/cases
	mkdir -p $(HANDOFF_WORK)/cases
	status=0; \
	for case in tests/cases/handoff/lef_*.sed; do \
		name=$$(basename $$case .sed); \
		sed -f $$case $(HANDOFF)/snoop_filter/snoop_filter.lef > $(HANDOFF_WORK)/cases/$$name.lef; \
		if cmp -s $(HANDOFF)/snoop_filter/snoop_filter.lef $(HANDOFF_WORK)/cases/$$name.lef; then \
			echo "$$name: the case changed nothing"; status=1; continue; \
		fi; \
		python3 scripts/lef_check.py $(HANDOFF_WORK)/cases/$$name.lef $(SF_FINAL)/snoop_filter.def \
			--layers M1 M2 M3 M4 M5 M6 M7 M8 M9 > $(HANDOFF_WORK)/cases/$$name.txt; \
		result=$$?; grep MISS $(HANDOFF_WORK)/cases/$$name.txt; \
		if [ $$result -eq 1 ]; then echo "$$name: check failed as it should"; \
		else echo "$$name: exit $$result, should have failed with a finding"; status=1; fi; \
	done; \
	for case in tests/cases/handoff/lvs_*.sed; do \
		name=$$(basename $$case .sed); \
		sed -f $$case $(HANDOFF)/filter_slice/filter_slice.lvs.v > $(HANDOFF_WORK)/cases/$$name.v; \
		if cmp -s $(HANDOFF)/filter_slice/filter_slice.lvs.v $(HANDOFF_WORK)/cases/$$name.v; then \
			echo "$$name: the case changed nothing"; status=1; continue; \
		fi; \
		python3 scripts/lvs_netlist_check.py $(HANDOFF)/filter_slice/filter_slice.v $(HANDOFF_WORK)/cases/$$name.v \
			> $(HANDOFF_WORK)/cases/$$name.txt; \
		result=$$?; grep MISS $(HANDOFF_WORK)/cases/$$name.txt; \
		if [ $$result -eq 1 ]; then echo "$$name: check failed as it should"; \
		else echo "$$name: exit $$result, should have failed with a finding"; status=1; fi; \
	done; \
	sed -f tests/cases/handoff/equiv_gate.sed $(HANDOFF)/filter_slice/filter_slice.v > $(HANDOFF_WORK)/cases/equiv_gate.v; \
	$(MAKE) --no-print-directory handoff-equiv-slice HANDOFF_EQUIV_SLICE_NETLIST=$(HANDOFF_WORK)/cases/equiv_gate.v \
		HANDOFF_EQUIV_SLICE_NAME=case_equiv_gate > $(HANDOFF_WORK)/cases/equiv_gate.log 2>&1; \
	if grep -q "exit 1," $(HANDOFF_WORK)/checks/case_equiv_gate.txt; then echo "equiv_gate: check failed as it should"; \
	else echo "equiv_gate: should have failed with a finding"; status=1; fi; \
	$(call handoff_liberty_check,snoop_filter,FF,$(HANDOFF)/snoop_filter/snoop_filter_SS.lib,$(HANDOFF_WORK)/cases/liberty_corner) \
		> $(HANDOFF_WORK)/cases/liberty_corner.txt; \
	result=$$?; head -n 4 $(HANDOFF_WORK)/cases/liberty_corner.txt; \
	if [ $$result -eq 1 ]; then echo "liberty_corner: check failed as it should"; \
	else echo "liberty_corner: exit $$result, should have failed with a finding"; status=1; fi; \
	sed -f tests/cases/handoff/liberty_reset_clock.sed $(HANDOFF)/snoop_filter/snoop_filter_SS.lib \
		> $(HANDOFF_WORK)/cases/liberty_reset_clock_SS.lib; \
	if cmp -s $(HANDOFF)/snoop_filter/snoop_filter_SS.lib $(HANDOFF_WORK)/cases/liberty_reset_clock_SS.lib; then \
		echo "liberty_reset_clock: the case changed nothing"; status=1; \
	fi; \
	$(call handoff_liberty_check,snoop_filter,SS,$(HANDOFF_WORK)/cases/liberty_reset_clock_SS.lib,$(HANDOFF_WORK)/cases/liberty_reset_clock) \
		> $(HANDOFF_WORK)/cases/liberty_reset_clock.txt; \
	result=$$?; grep MISS $(HANDOFF_WORK)/cases/liberty_reset_clock.txt; \
	if [ $$result -eq 1 ]; then echo "liberty_reset_clock: check failed as it should"; \
	else echo "liberty_reset_clock: exit $$result, should have failed with a finding"; status=1; fi; \
	$(SF_FLOW) $(SF_HOLD) run CORNERS= CORNER=WC \
		ADDITIONAL_LIBS=$(CURDIR)/$(HANDOFF)/filter_slice/filter_slice_SS.lib HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
		HANDOFF_SDC=$(HANDOFF_WORK)/snoop_filter/views.sdc HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
		HANDOFF_LIBRARY=snoop_filter HANDOFF_LIB=$(CURDIR)/$(HANDOFF_WORK)/cases/joint_inputs_SS.lib HANDOFF_LEF= \
		VIEW_TIMING_HOOK= RUN_SCRIPT=$(CURDIR)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=handoff_case_joint_inputs \
		> $(HANDOFF_WORK)/cases/joint_inputs.log 2>&1 || { echo "liberty_joint_inputs: the view was not written"; status=1; }; \
	$(call handoff_liberty_check,snoop_filter,SS,$(HANDOFF_WORK)/cases/joint_inputs_SS.lib,$(HANDOFF_WORK)/cases/liberty_joint_inputs) \
		> $(HANDOFF_WORK)/cases/liberty_joint_inputs.txt; \
	result=$$?; head -n 4 $(HANDOFF_WORK)/cases/liberty_joint_inputs.txt; \
	if [ $$result -eq 1 ]; then echo "liberty_joint_inputs: check failed as it should"; \
	else echo "liberty_joint_inputs: exit $$result, should have failed with a finding"; status=1; fi; \
	exit $$status

handoff-manifest:
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_RUNS) $(HANDOFF_COMMIT)
