SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
THREADS ?= 4

# restricted kit, built at run time from the installed platform
KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT := $(BUILD)/kit/asap7
KIT_MANIFEST := $(KIT)/manifest.sha256
STAMP = tclsh scripts/content_stamp.tcl

# sources, package first
RTL_COMMON := rtl/sf_pkg.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/reset_sync.sv \
	rtl/presence_ram.sv rtl/lru_ram.sv
SLICE_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/slice_*.sv)) rtl/filter_slice.sv
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top_*.sv)) rtl/snoop_filter.sv

# synthesis libraries: RVT and LVT at the slow corner, then the memories
SYNTH_LIB_DIR := $(KIT)/lib/NLDM
SYNTH_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
	OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS := $(foreach vt,RVT LVT,$(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_LIB_GROUPS)))) \
	$(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram7_64x28.lib
# DFFHQx4 has no scan twin; scan flops and clock gates come from the layout and the RTL
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*

# the slice's timing view from its sign-off extraction, once written; until then it is a black box
SLICE_SYNTH_LIB ?= $(wildcard $(BUILD)/filter_slice/signoff_views/filter_slice_SS.lib)

include tools/tools.mk
-include model/Makefile.inc
-include flow/release_1_0.mk
-include flow/release_1_1.mk
-include flow/filter_slice.mk
-include flow/snoop_filter.mk
-include scripts/sim_checks.mk
-include scripts/exceptions.mk
-include scripts/gap.mk

.PHONY: help kit synth-slice synth-top synth vt-report FORCE
FORCE:

help:
	@echo "targets:"
	@echo "  kit          restricted ASAP7 platform without SLVT in $(KIT)"
	@echo "  synth-slice  synthesis of filter_slice into $(BUILD)/filter_slice/synth"
	@echo "  synth-top    synthesis of snoop_filter, the slices as black boxes or views"
	@echo "  synth        both levels"
	@echo "  vt-report    instances per Vt flavour at each level; fails on SLVT"
	@echo "  ci           the checks of every landing, stopping at the first failure"
	@echo "  layout       both levels from the RTL to GDS, the slice first"
	@echo "  signoff      layout, the sign-off command on each level, own checks, hand-off"
	@echo "  own-checks   floorplan, Vt, four-state, scan shift and flat clock checks"
	@echo "  handoff      GDS, LEF, Liberty, netlists, SPEF and SDC of each level, checked"
	@echo "  model        the protocol models (outside CI)"
	@echo "A stage is redone only when the content of its inputs changes."

# kit
kit: $(KIT_MANIFEST)

$(BUILD)/kit/inputs.sha: FORCE
	@$(STAMP) $@ scripts/make_kit.tcl $(KIT_SOURCE)

$(KIT_MANIFEST): $(BUILD)/kit/inputs.sha
	tclsh scripts/make_kit.tcl $(KIT_SOURCE) $(KIT)

# synthesis
synth: synth-slice synth-top
synth-slice: $(BUILD)/filter_slice/synth/filter_slice.v
synth-top: $(BUILD)/snoop_filter/synth/snoop_filter.v

$(BUILD)/filter_slice/synth/inputs.sha: $(KIT_MANIFEST) FORCE
	@$(STAMP) $@ -text "$(SYNTH_VERSION) $(SYNTH_DONT_USE) $(notdir $(SYNTH_LIBS))" \
		$(KIT_MANIFEST) $(SYNTH_SCRIPT) constraints/filter_slice.sdc $(SLICE_RTL)

$(BUILD)/filter_slice/synth/filter_slice.v: $(BUILD)/filter_slice/synth/inputs.sha
	$(call synthesize,filter_slice,$(SLICE_RTL),constraints/filter_slice.sdc,none,)
	@cat $(@D)/stats.txt

$(BUILD)/snoop_filter/synth/inputs.sha: $(KIT_MANIFEST) FORCE
	@$(STAMP) $@ -text "$(SYNTH_VERSION) $(SYNTH_DONT_USE) $(notdir $(SYNTH_LIBS))" \
		$(KIT_MANIFEST) $(SYNTH_SCRIPT) constraints/snoop_filter.sdc $(TOP_RTL) $(SLICE_SYNTH_LIB)

$(BUILD)/snoop_filter/synth/snoop_filter.v: $(BUILD)/snoop_filter/synth/inputs.sha
	$(call synthesize,snoop_filter,$(TOP_RTL),constraints/snoop_filter.sdc,filter_slice,$(SLICE_SYNTH_LIB))
	@cat $(@D)/stats.txt

# Vt flavours of every netlist and layout that is built; later stages add theirs
VT_INPUTS += $(wildcard $(BUILD)/filter_slice/synth/filter_slice.v $(BUILD)/snoop_filter/synth/snoop_filter.v)
VT_INPUTS += $(wildcard $(BUILD)/filter_slice/final/filter_slice.def $(BUILD)/snoop_filter/final/snoop_filter.def)

vt-report:
	@test -n "$(strip $(VT_INPUTS))" || { echo "vt-report: nothing built yet"; exit 1; }
	tclsh scripts/vt_report.tcl $(VT_INPUTS)

# continuous integration: each step in its own make call, stopping at the
# first failure unless CI_KEEP_GOING is set, with a count of steps at the end
CI_OUT = $(BUILD)/ci
# coverage and mutants run at the top, whose bench drives every module of both levels;
# the top's early check takes the slice as a black box, since its views need a routed slice
CI_CHECKS ?= lock,design,bench
CI_TOP_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS ?= kit ci-function-filter_slice synth-slice ci-place-slice equiv-slice synth-top \
	ci-early-filter_slice ci-early-snoop_filter check-floorplan check-floorplan-cases xcheck xcheck-cases
# the top's function step takes most of the time and needs only the kit, so it starts
# after the first step and runs beside the others on the cores they leave
CI_BESIDE ?= ci-function-snoop_filter
CI_CORES ?= $(shell nproc)

.PHONY: ci ci-place-slice

ci:
	@CI_STEPS="$(CI_STEPS)" CI_BESIDE="$(CI_BESIDE)" CI_CORES=$(CI_CORES) THREADS=$(THREADS) \
		CI_KEEP_GOING="$(CI_KEEP_GOING)" CI_OUT=$(CI_OUT) MAKE="$(MAKE)" bash scripts/ci_steps.sh

# function checks of one level; pending rows make OPEN, --only makes PARTIAL
ci-function-snoop_filter: CI_CHECKS = $(CI_TOP_CHECKS)
ci-function-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_OUT)/$*.function \
		2>&1 | tee $(CI_OUT)/$*.function.log
	@tail -n 1 $(CI_OUT)/$*.function.log | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'

# constraints and taps of one level before routing
ci-early-filter_slice: CI_EARLY = $(SLICE_RESULTS)/3_place.odb.def
ci-early-snoop_filter: CI_EARLY = $(BUILD)/snoop_filter/synth/snoop_filter.v
ci-early-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml -j $(THREADS) --early $(CI_EARLY) --out $(CI_OUT)/$*.early \
		2>&1 | tee $(CI_OUT)/$*.early.log
	@tail -n 1 $(CI_OUT)/$*.early.log | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'

# the slice placed, then its constraints, timing set-up, legality and supplies
ci-place-slice: global-place-slice
	rm -f $(SLICE_RESULTS)/3_place.odb.def
	$(SLICE_FLOW) place
	$(SLICE_FLOW) 3_place.odb.def
	$(SLICE_FLOW) run CI_PLACED=$(SLICE_RESULTS)/3_place.odb \
		RUN_SCRIPT=$(CURDIR)/scripts/ci_placed.tcl RUN_LOG_NAME_STEM=ci_placed

# every level from the RTL to GDS: the slice first, since the top reads its views and GDS
.PHONY: layout signoff signoff-slice signoff-top own-checks handoff
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT = $(BUILD)/signoff
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

# Release 2.0: both levels are laid out from synthesis. The top's synthesis and layout read the
# slice's timing views written from the slice's sign-off extraction, so the slice's sign-off runs
# between the two levels; make layout takes the extraction of an earlier slice sign-off run
layout: synth-slice
	$(MAKE) --no-print-directory layout-slice
	$(MAKE) --no-print-directory slice-signoff-views
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory top-final

# the sign-off command on each level, then the project's own checks; a failure of one
# does not hide the others, and the exit status reports any
signoff: synth-slice
	@status=0; \
	$(MAKE) --no-print-directory layout-slice || exit 1; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory slice-signoff-views || exit 1; \
	$(MAKE) --no-print-directory synth-top || exit 1; \
	$(MAKE) --no-print-directory top-final || exit 1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

signoff-slice:
	signoff run signoff/filter_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/filter_slice

signoff-top:
	signoff run signoff/snoop_filter.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/snoop_filter

# completion credits checked in every bench run, with the checks bound into the design, and the
# short-credit copies that must fail them
.PHONY: credit-check
credit-check:
	THREADS=$(THREADS) bash tests/cases/throughput/run_cases.sh $(BUILD)/credit_check

# the update guard's hold checked against the specification in every bench run, with the checks
# bound into the design, and the faulty guards (the sign-off's surviving mutant among them) that
# must fail them
.PHONY: guard-check
guard-check:
	THREADS=$(THREADS) bash tests/cases/update_guard/run_checks.sh $(BUILD)/guard_check

# the floorplan and scan checks read the routed slice (CI reads its own placement)
own-checks:
	@status=0; \
	for check in check-floorplan check-floorplan-cases vt-report xcheck xcheck-cases scan-shift \
		scan-shift-cases flat-timing top-clock-flat exceptions credit-check guard-check; do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check SLICE_CHECKED=$(SLICE_RESULTS)/6_final.odb || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_LEVEL=snoop_filter || status=1; \
	exit $$status

include flow/handoff.mk
