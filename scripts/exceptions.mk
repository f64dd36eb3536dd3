EXCEPTION_OUT = $(BUILD)/exceptions
EXCEPTION_SLICE_RUN ?= $(SIGNOFF_OUT)/filter_slice
EXCEPTION_TOP_RUN ?= $(SIGNOFF_OUT)/snoop_filter
EXCEPTION_TIMER ?= sta -no_splash -threads 1 -exit
EXCEPTION_CELL_LIBS = $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
	OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz, \
	$(foreach vt,RVT LVT,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group))))

EXCEPTION_LIBS_filter_slice_func = $(EXCEPTION_CELL_LIBS) $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram7_64x28.lib
EXCEPTION_LIBS_filter_slice_shift = $(EXCEPTION_LIBS_filter_slice_func)
EXCEPTION_LIBS_snoop_filter_func = $(EXCEPTION_CELL_LIBS) $(BUILD)/filter_slice/views/filter_slice_SS.lib
EXCEPTION_LIBS_snoop_filter_shift = $(EXCEPTION_CELL_LIBS) $(BUILD)/filter_slice/views/filter_slice_shift_SS.lib
EXCEPTION_RUN_filter_slice = $(EXCEPTION_SLICE_RUN)
EXCEPTION_RUN_snoop_filter = $(EXCEPTION_TOP_RUN)

# level, mode, SDC, output stem
exception_report = mkdir -p $(EXCEPTION_OUT) && \
	EXCEPTION_LEVEL=$(1) EXCEPTION_MODE=$(2) EXCEPTION_SDC=$(3) \
	EXCEPTION_LIBS="$(EXCEPTION_LIBS_$(1)_$(2))" \
	EXCEPTION_NETLIST=$(EXCEPTION_RUN_$(1))/layout/final.v \
	EXCEPTION_SPEF=$(EXCEPTION_RUN_$(1))/parasitics/SS.spef \
	EXCEPTION_SCOPE=scripts/exception_scope.tcl EXCEPTION_OUT=$(4).tsv \
	$(EXCEPTION_TIMER) scripts/exception_report.tcl > $(4).log 2>&1

.PHONY: exceptions exceptions-cases

# each level and mode; every one runs, and any failure fails the target
exceptions:
	@status=0; \
	for level in filter_slice snoop_filter; do \
		for mode in func shift; do \
			stem=$(EXCEPTION_OUT)/$$level.$$mode; \
			$(MAKE) --no-print-directory exception-report LEVEL=$$level MODE=$$mode \
				SDC=constraints/$$level.$$mode.sdc STEM=$$stem || status=1; \
			grep -E '^(FAIL|exceptions )' $$stem.log | cut -c1-240; \
		done; \
	done; \
	exit $$status

.PHONY: exception-report
exception-report:
	$(call exception_report,$(LEVEL),$(MODE),$(SDC),$(STEM))

# each case widens an exception of the top, in shift mode where its name starts with shift_,
# and the report must flag it
exceptions-cases:
	@for case in tests/cases/exceptions/*.sdc; do \
		name=$$(basename $$case .sdc); mode=func; \
		case $$name in shift_*) mode=shift ;; esac; \
		stem=$(EXCEPTION_OUT)/cases/$$name; mkdir -p $$(dirname $$stem); \
		if $(MAKE) --no-print-directory exception-report LEVEL=snoop_filter MODE=$$mode SDC=$$case \
			STEM=$$stem > /dev/null 2>&1; then \
			echo "$$case: report passed, should have failed"; exit 1; \
		fi; \
		if grep -q 'endpoints outside its scope' $$stem.log; then \
			echo "$$case: $$(grep -m 1 'outside its scope' $$stem.log | cut -c1-200)"; \
		else \
			echo "$$case: report failed for another reason"; tail -n 5 $$stem.log; exit 1; \
		fi; \
	done
