SIM_CHECK_OUT = $(BUILD)/sim_checks
CELL_MODELS = $(KIT_SOURCE)/verilog/stdcell
include tools/sim_checks.mk

.PHONY: sim-checks sim-check-cases xcheck xcheck-cases scan-shift scan-shift-cases cell-models

sim-checks: xcheck scan-shift
sim-check-cases: xcheck-cases scan-shift-cases

# kit models with LVT names and a clock-to-output delay, rebuilt on every run
cell-models:
	@python3 scripts/scan_shift/cell_models.py $(CELL_MODELS) $(SIM_CHECK_OUT)/cells > /dev/null

# four-state reset check of the top's RTL
XCHECK_FLAGS = --top snoop_filter --ports rtl/snoop_filter.sv --import sf_pkg \
	--clock core_clk=1.176 --clock reg_clk=10 --reset core_rst_n --reset reg_rst_n \
	--reset-cycles 16 --cycles 600 --probe dut.slice_init_done --simulator $(SIM_CHECK_HOOK) \
	$(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 OA_RVT_TT_201020 \
		AO_RVT_TT_201020,--library $(CELL_MODELS)/asap7sc7p5t_$(group).v)

xcheck:
	python3 scripts/xcheck/xcheck.py $(XCHECK_FLAGS) --out $(SIM_CHECK_OUT)/xcheck $(TOP_RTL) rtl/models/*.sv

# each patch puts a deliberate fault into a copy of the RTL, and the check must
# fail on it for that reason and not because it could not run
xcheck-cases:
	@for patch in tests/cases/xcheck/*.patch; do \
		copy=$(SIM_CHECK_OUT)/xcheck_cases/$$(basename $$patch .patch); \
		rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
		if python3 scripts/xcheck/xcheck.py $(XCHECK_FLAGS) --out $$copy/run \
			$(addprefix $$copy/,$(TOP_RTL)) $$copy/rtl/models/*.sv > $$copy/run.log 2>&1; then \
			echo "$$patch: check passed, should have failed"; exit 1; \
		fi; \
		if tail -n 1 $$copy/run.log | grep -Eq '^xcheck .*: FAIL, unknown control outputs'; then \
			echo "$$patch: $$(tail -n 1 $$copy/run.log)"; \
		else \
			echo "$$patch: check failed for another reason"; tail -n 5 $$copy/run.log; exit 1; \
		fi; \
	done

# scan shift through every chain of a level's newest stitched layout;
# the top's chains run through the slices' netlists
SCAN_LEVEL ?= filter_slice
SCAN_STAGES = 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp
SCAN_RESULTS_filter_slice = $(SLICE_RESULTS)
SCAN_RESULTS_snoop_filter ?= $(SF_RESULTS)
SCAN_BLOCKS_snoop_filter = filter_slice
SCAN_CLOCKS_filter_slice = core_clk
SCAN_CLOCKS_snoop_filter = core_clk reg_clk
scan_layout = $(shell ls -t $(foreach stage,$(SCAN_STAGES),$(SCAN_RESULTS_$(1))/$(stage).odb) 2>/dev/null | head -n 1)

scan-shift: scan-shift-$(SCAN_LEVEL)

scan-netlist-%:
	@layout="$(call scan_layout,$*)"; \
	test -n "$$layout" || { echo "scan-netlist-$*: no placed layout of $* in $(SCAN_RESULTS_$*)"; exit 1; }; \
	mkdir -p $(SIM_CHECK_OUT)/scan_shift/$*; \
	echo "scan-netlist-$*: $$layout"; \
	cp $$layout $(SIM_CHECK_OUT)/scan_shift/$*/layout.odb && \
	SCAN_LAYOUT=$(SIM_CHECK_OUT)/scan_shift/$*/layout.odb SCAN_NETLIST=$(SIM_CHECK_OUT)/scan_shift/$*/netlist.v \
		$(PNR_EXE) -exit -no_init -no_splash -threads 1 scripts/scan_shift/write_netlist.tcl \
		> $(SIM_CHECK_OUT)/scan_shift/$*/netlist.log 2>&1 || { tail -n 5 $(SIM_CHECK_OUT)/scan_shift/$*/netlist.log; exit 1; }

SCAN_FLAGS = --simulator $(SIM_CHECK_HOOK) --library $(SIM_CHECK_OUT)/cells \
	$(addprefix --library ,$(wildcard rtl/models/*.sv))

scan-shift-%: cell-models
	@for level in $* $(SCAN_BLOCKS_$*); do $(MAKE) --no-print-directory scan-netlist-$$level || exit 1; done
	python3 scripts/scan_shift/scan_shift.py --top $* --netlist $(SIM_CHECK_OUT)/scan_shift/$*/netlist.v \
		$(foreach block,$(SCAN_BLOCKS_$*),--netlist $(SIM_CHECK_OUT)/scan_shift/$(block)/netlist.v) \
		$(addprefix --clock ,$(SCAN_CLOCKS_$*)) $(SCAN_FLAGS) --out $(SIM_CHECK_OUT)/scan_shift/$*

# a cut link and a flop without scan enable, each in a copy of the slice's
# netlist; the check must find each in the trace or in the shift
scan-shift-cases: cell-models scan-netlist-filter_slice
	@for fault in cut enable; do \
		copy=$(SIM_CHECK_OUT)/scan_shift_cases/$$fault; \
		mkdir -p $$copy && \
		python3 tests/cases/scan_shift/break_chain.py $$fault $(SIM_CHECK_OUT)/scan_shift/filter_slice/netlist.v \
			$$copy/netlist.v || exit 1; \
		if python3 scripts/scan_shift/scan_shift.py --top filter_slice --netlist $$copy/netlist.v \
			--clock core_clk $(SCAN_FLAGS) --out $$copy > $$copy/run.log 2>&1; then \
			echo "$$fault: check passed, should have failed"; exit 1; \
		fi; \
		if grep -q 'simulator exit status\|run incomplete' $$copy/run.log; then \
			echo "$$fault: check failed for another reason"; tail -n 5 $$copy/run.log; exit 1; \
		fi; \
		echo "$$fault: $$(grep -m 1 '^  ' $$copy/run.log | sed 's/^ *//'), $$(tail -n 1 $$copy/run.log)"; \
	done
