# flat timing of the top with its eight slices, one router session a corner and a mode,
# then a table of the sessions with the verdict
FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift

# sign-off run folders; without the top's, its flow results stand in
FLAT_TOP_SIGNOFF ?= $(wildcard $(SIGNOFF_OUT)/snoop_filter)
FLAT_SLICE_SIGNOFF ?= $(SIGNOFF_OUT)/filter_slice

# % stands for the corner
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_SIGNOFF),$(FLAT_TOP_SIGNOFF)/layout/final.v,$(SF_RESULTS)/6_final.v)
FLAT_TOP_SPEF ?= $(if $(FLAT_TOP_SIGNOFF),$(FLAT_TOP_SIGNOFF)/parasitics/%.spef,$(SF_RESULTS)/6_final.spef)
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_SIGNOFF)/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_SIGNOFF)/parasitics/%.spef
FLAT_SDC_func ?= constraints/snoop_filter.func.sdc
FLAT_SDC_shift ?= constraints/snoop_filter.shift.sdc
FLAT_CLOCK_SCRIPT ?= flow/snoop_filter/clock_flat.tcl

flat_libs = $(foreach vt,RVT LVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,$(subst _SS_,_$(1)_,\
  $(subst %,$(vt),$(SYNTH_LIB_GROUPS))))) $(SYNTH_LIB_DIR)/fakeram_256x64.lib \
  $(SYNTH_LIB_DIR)/fakeram7_64x28.lib

# a session that fails leaves its reason in its result file for the table
define flat_session
$(FLAT_OUT)/$(1).$(2).result: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "flat timing $(1) $(2): $(FLAT_OUT)/$(1).$(2).log"
	@-FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_RESULT=$$@ FLAT_LIBS="$$(call flat_libs,$(1))" \
		FLAT_TOP_NETLIST=$$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$(subst %,$(1),$$(FLAT_TOP_SPEF)) \
		FLAT_SLICE_NETLIST=$$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$$(subst %,$(1),$$(FLAT_SLICE_SPEF)) \
		FLAT_SDC=$$(FLAT_SDC_$(2)) FLAT_CLOCK_SCRIPT=$$(FLAT_CLOCK_SCRIPT) \
		$$(PNR_EXE) -no_splash -threads $$(THREADS) -exit scripts/flat_timing.tcl \
		> $(FLAT_OUT)/$(1).$(2).log 2>&1
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  $(eval $(call flat_session,$(corner),$(mode)))))

FLAT_RESULTS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  $(FLAT_OUT)/$(corner).$(mode).result))

.PHONY: flat-timing
flat-timing: $(FLAT_RESULTS)
	FLAT_RESULTS="$^" $(PNR_EXE) -no_splash -exit scripts/flat_timing.tcl 2>&1 \
		| tee $(FLAT_OUT)/summary.rpt; exit $${PIPESTATUS[0]}
