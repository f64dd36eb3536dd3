export DESIGN_NAME = filter_slice
export PLATFORM = asap7
export SLICE_HOOKS = $(dir $(DESIGN_CONFIG))

# libraries
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# Outline for a pending table of 41 entries. Synthesis gives 22,473 cells of
# 3,518 um2 besides the macros, 5,541 of them flops. At 32 entries placement
# took 3,026 um2 to 3,657 (scan swap, buffers and taps, a factor of 1.21),
# so placement is taken at 4,252 um2. With the macros' 2,897 um2 that is
# 7,149 um2, which at 52% needs 13,748 um2 of core. The width grows to
# 131.976 um (2,444 sites). The core starts 1.08 um up, the lowest row at
# which the presence macros' M4 pins fall on their tracks. The die adds
# 0.216 um at the sides, so that only the M6 straps reach its edge, and
# 1.08 um above, which keeps the M5 pins clear of the grid.
# The completion's set field of release 2.0.2 took the routed slice to 55.2%
# in a core of 383 rows, so six rows were added: 389 rows (105.03 um) and a
# die of 14,193 um2, the most that the outline's bound of 14,200 um2 allows
# at this width. The top, four slices and three 10 um channels wide and two
# slices and the 52.92 um band high, then measures 567.7 by 275.4 um (2.06:1).
export DIE_AREA = 0 0 132.408 107.19
export CORE_AREA = 0.216 1.08 132.192 106.11
export FOOTPRINT_TCL = $(SLICE_HOOKS)pins.tcl
export SLICE_PIN_LAYER_H = M4
export SLICE_PIN_LAYER_V = M5

# macros
# rows stop 2 um from each macro to keep its M4 pin edge clear, and the hold
# buffers of the macro inputs (about five an input) go in the channels
export MACRO_PLACEMENT_TCL = $(SLICE_HOOKS)macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(SLICE_HOOKS)pin_face.tcl
export SLICE_PIN_FACE = 2.6 6
export SLICE_PIN_FACE_DENSITY = 40

# power grid
export PDN_TCL = $(SLICE_HOOKS)pdn.tcl

# scan
export POST_PDN_TCL = $(SLICE_HOOKS)scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_HOOKS)scan_stitch.tcl
export SLICE_SCAN_MASTER = SDFH
export SLICE_SCAN_CHAINS = 4
export SLICE_SCAN_EXCLUDE = *.stage1* *.stage2*
export SLICE_SCAN_BUFFER = BUFx2_ASAP7_75t_R
export SLICE_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SLICE_SCAN_ENABLE_FANOUT = 32

# placement
# at 0.60 the logic gathered in the middle of the slice, where global routing
# overflowed by a track on some twenty edges
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
# the SRAM clock pins join the register tree after the build, and the
# slice's share of the insertion budget is 250 ps
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(SLICE_HOOKS)cts_pre.tcl
export POST_CTS_TCL = $(SLICE_HOOKS)cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold inside a slice reads 4 to 6 ps worse in flat timing than alone, so the
# margin is 8 ps (the libraries' unit). A trial tree needed 1,897 hold buffers
# with it, most on the macro inputs, and 2,742 with 15 ps, the difference on
# the scan links.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0.0

# routing
export FASTROUTE_TCL = $(SLICE_HOOKS)fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_HOOKS)grt_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
