# equivalence of the slice's placed netlist with its RTL, in functional mode
EQUIV_SCRIPT := tools/equiv.tcl
SLICE_EQUIV_NETLIST ?= $(SLICE_RESULTS)/3_3_place_gp.odb.v
SLICE_EQUIV_WORK ?= $(BUILD)/filter_slice/equiv

.PHONY: equiv-slice
equiv-slice:
	tclsh $(EQUIV_SCRIPT) -top filter_slice -netlist $(SLICE_EQUIV_NETLIST) -work $(SLICE_EQUIV_WORK) \
		-clocks core_clk -hold scan_en=0 -outputs scan_out -hints $(BUILD)/filter_slice/synth/stages \
		-libs "$(SYNTH_LIBS)" -threads $(THREADS) -budget 1200 \
		-synth $(SYNTH_EXE) -equiv $(EQUIV_EXE) $(SLICE_RTL)

# equivalence of the handed-off netlists with the RTL, the slices boxed at the top;
# each writes its verdict where make handoff-checks collects it
HANDOFF_EQUIV_BUDGET ?= 1800
HANDOFF_EQUIV_SLICE_NETLIST ?= $(HANDOFF)/filter_slice/filter_slice.v
HANDOFF_EQUIV_SLICE_NAME ?= equiv_filter_slice

.PHONY: handoff-equiv-slice handoff-equiv-top
handoff-equiv-slice:
	mkdir -p $(HANDOFF_WORK)/checks
	tclsh $(EQUIV_SCRIPT) -top filter_slice -netlist $(HANDOFF_EQUIV_SLICE_NETLIST) \
		-work $(HANDOFF_WORK)/$(HANDOFF_EQUIV_SLICE_NAME) -clocks core_clk -hold scan_en=0 -outputs scan_out \
		-hints $(BUILD)/filter_slice/synth/stages -libs "$(SYNTH_LIBS)" -threads $(THREADS) \
		-budget $(HANDOFF_EQUIV_BUDGET) -synth $(SYNTH_EXE) -equiv $(EQUIV_EXE) $(SLICE_RTL) \
		> $(HANDOFF_WORK)/checks/$(HANDOFF_EQUIV_SLICE_NAME).txt; \
	status=$$?; cat $(HANDOFF_WORK)/checks/$(HANDOFF_EQUIV_SLICE_NAME).txt; exit $$status

handoff-equiv-top:
	mkdir -p $(HANDOFF_WORK)/checks
	tclsh $(EQUIV_SCRIPT) -top snoop_filter -netlist $(HANDOFF)/snoop_filter/snoop_filter.v \
		-work $(HANDOFF_WORK)/equiv_snoop_filter -clocks "core_clk reg_clk" -hold scan_en=0 \
		-outputs scan_out -blackboxes filter_slice -hints $(BUILD)/snoop_filter/synth/stages \
		-libs "$(SYNTH_LIBS)" -threads $(THREADS) -budget $(HANDOFF_EQUIV_BUDGET) \
		-synth $(SYNTH_EXE) -equiv $(EQUIV_EXE) $(TOP_RTL) \
		> $(HANDOFF_WORK)/checks/equiv_snoop_filter.txt; \
	status=$$?; cat $(HANDOFF_WORK)/checks/equiv_snoop_filter.txt; exit $$status

# a mutant copy of the RTL against the RTL, both from a reset; exit 0 only when proved equal
# make mutant-equiv MUTANT_TOP=... MUTANT_COPY=... MUTANT_FILES=... MUTANT_CLOCKS=... MUTANT_RESET="rst_n=0"
MUTANT_EQUIV_SCRIPT := tools/mutant_equiv.tcl
MUTANT_WORK ?= $(BUILD)/mutant_equiv/$(MUTANT_TOP)
MUTANT_LIBS ?=
MUTANT_BUDGET ?= 600

.PHONY: mutant-equiv
mutant-equiv:
	tclsh $(MUTANT_EQUIV_SCRIPT) -top $(MUTANT_TOP) -rtl rtl -mutant $(MUTANT_COPY) -work $(MUTANT_WORK) \
		-clocks "$(MUTANT_CLOCKS)" -reset "$(MUTANT_RESET)" -libs "$(MUTANT_LIBS)" -threads $(THREADS) \
		-budget $(MUTANT_BUDGET) -synth $(SYNTH_EXE) -equiv $(EQUIV_EXE) -lower yosys $(MUTANT_FILES)
