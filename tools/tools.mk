SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# settings of the router's timer for writing timing views
VIEW_TIMING_HOOK := $(CURDIR)/tools/view_timing.tcl

# the flow's make, run with the router's executable
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)

# synthesis of one level into build/LEVEL/synth
# $(call synthesize,LEVEL,RTL FILES,SDC,BLACK BOXES,MACRO LIBERTY)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -n 1)
synthesize = mkdir -p $(BUILD)/$(1)/synth && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_FILES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_BLACKBOXES="$(4)" SYNTH_LIBS="$(SYNTH_LIBS) $(5)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth/synth.log 2>&1 || \
	{ tail -n 30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
include tools/equiv.mk
include tools/flat_timing.mk
