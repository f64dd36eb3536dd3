# Setup endpoints that miss a period, by path class (scripts/gap_report.tcl), for the slice, the
# top and flat over both, from a build folder that holds both levels' sign-off runs and the
# slice's sign-off views. The constraints are the committed ones with the core period replaced,
# so that a layout made for one period can be timed at another:
#   make gap GAP_BUILD=/path/to/build GAP_PERIOD=1052
GAP_BUILD ?= $(BUILD)
GAP_PERIOD ?= 1052
GAP_OUT ?= $(BUILD)/gap/$(GAP_PERIOD)
GAP_THREADS ?= $(THREADS)
# ports whose own worst path is listed at the top and flat
GAP_FROM ?= ioc_binv_ready
GAP_CELL_LIBS = $(foreach group,$(SYNTH_LIB_GROUPS),$(foreach vt,RVT LVT,\
	$(SYNTH_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group))))
GAP_MACRO_LIBS = $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram7_64x28.lib
GAP_SLICE_RUN = $(GAP_BUILD)/signoff/filter_slice
GAP_TOP_RUN = $(GAP_BUILD)/signoff/snoop_filter

.PHONY: gap gap-sdc
gap-sdc:
	@mkdir -p $(GAP_OUT)
	{ echo "set scan_held 1"; sed 's/^set period .*/set period $(GAP_PERIOD)/' constraints/filter_slice.sdc; } \
		> $(GAP_OUT)/filter_slice.sdc
	{ echo "set scan_held 1"; sed 's/^set core_period .*/set core_period $(GAP_PERIOD)/' constraints/snoop_filter.sdc; } \
		> $(GAP_OUT)/snoop_filter.sdc
	@grep -q '^set period $(GAP_PERIOD)$$' $(GAP_OUT)/filter_slice.sdc && \
		grep -q '^set core_period $(GAP_PERIOD)$$' $(GAP_OUT)/snoop_filter.sdc || \
		{ echo "gap-sdc: the period line was not found"; exit 1; }

# one session a level, side by side
gap: gap-sdc
	@status=0; \
	GAP_LEVEL=slice GAP_TOP=filter_slice GAP_LIBS="$(GAP_CELL_LIBS) $(GAP_MACRO_LIBS)" \
		GAP_NETLISTS=$(GAP_SLICE_RUN)/layout/final.v GAP_SPEF=$(GAP_SLICE_RUN)/parasitics/SS.spef \
		GAP_SDC=$(GAP_OUT)/filter_slice.sdc GAP_CLASSES=scripts/gap_classes.tsv GAP_OUT=$(GAP_OUT)/slice.rpt \
		$(PNR_EXE) -no_splash -threads $(GAP_THREADS) -exit scripts/gap_report.tcl > $(GAP_OUT)/slice.log 2>&1 & \
	GAP_LEVEL=top GAP_TOP=snoop_filter \
		GAP_LIBS="$(GAP_CELL_LIBS) $(GAP_BUILD)/filter_slice/signoff_views/filter_slice_SS.lib" \
		GAP_NETLISTS=$(GAP_TOP_RUN)/layout/final.v GAP_SPEF=$(GAP_TOP_RUN)/parasitics/SS.spef \
		GAP_SDC=$(GAP_OUT)/snoop_filter.sdc GAP_CLASSES=scripts/gap_classes.tsv GAP_OUT=$(GAP_OUT)/top.rpt GAP_FROM="$(GAP_FROM)" \
		$(PNR_EXE) -no_splash -threads $(GAP_THREADS) -exit scripts/gap_report.tcl > $(GAP_OUT)/top.log 2>&1 & \
	GAP_LEVEL=flat GAP_TOP=snoop_filter GAP_LIBS="$(GAP_CELL_LIBS) $(GAP_MACRO_LIBS)" \
		GAP_NETLISTS="$(GAP_SLICE_RUN)/layout/final.v $(GAP_TOP_RUN)/layout/final.v" \
		GAP_SPEF=$(GAP_TOP_RUN)/parasitics/SS.spef GAP_SLICE_SPEF=$(GAP_SLICE_RUN)/parasitics/SS.spef \
		GAP_SDC=$(GAP_OUT)/snoop_filter.sdc GAP_CLASSES=scripts/gap_classes.tsv GAP_OUT=$(GAP_OUT)/flat.rpt GAP_FROM="$(GAP_FROM)" \
		$(PNR_EXE) -no_splash -threads $(GAP_THREADS) -exit scripts/gap_report.tcl > $(GAP_OUT)/flat.log 2>&1 & \
	for job in 1 2 3; do wait -n || status=1; done; \
	for level in slice top flat; do echo "== $$level"; cat $(GAP_OUT)/$$level.rpt 2>/dev/null | sed -n '1,/^==== /p' | head -n -1 \
		|| { echo "no report"; status=1; }; done; \
	exit $$status
