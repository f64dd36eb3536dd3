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
