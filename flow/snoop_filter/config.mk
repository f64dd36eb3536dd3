export DESIGN_NAME = snoop_filter
export DESIGN_NICKNAME = snoop_filter
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT

export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

# slice abstract
export ADDITIONAL_LEFS = $(SLICE_LEF)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)

# outline
# The band between the two rows of slices is sized by its horizontal tracks. About 1,030
# wires run along it at the middle cut: root FIFO heads 380, completions 208, ordering
# state 112, one half's snoop and answer streams 98, back-invalidates 60, register fields
# 69, the fabric snoop head 53, grants and credits 56. A um of band has 25.9 M2, 20.8 M4
# and 13.1 M6 tracks clear of the M6 straps. Counting M2 at half for pin access and
# keeping the global router's 75 %, 35 tracks a um are left, and at 55 % of them for the
# buses the band needs 1,030 / (0.55 x 35) = 53 um, taken as 196 rows (52.92 um).
export SLICE_CHANNEL = 10.0
export BAND_ROWS = 196
export EDGE_MARGIN = 4.05
SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF))
OUTLINE := $(shell awk -v w=$(word 1,$(SLICE_SIZE)) -v h=$(word 2,$(SLICE_SIZE)) \
  -v c=$(SLICE_CHANNEL) -v b=$(BAND_ROWS) -v m=$(EDGE_MARGIN) 'BEGIN { \
  x = 4 * w + 3 * c; y = 2 * h + b * 0.27; \
  printf "%.3f %.3f %.3f %.3f", m + x, m + y, x + 2 * m, y + 2 * m }')
export CORE_AREA = $(EDGE_MARGIN) $(EDGE_MARGIN) $(wordlist 1,2,$(OUTLINE))
export DIE_AREA = 0 0 $(wordlist 3,4,$(OUTLINE))

# floorplan
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M7

# Rows are kept out of the 10 um channels, which carry only wires and would be too
# narrow for a tap; a 2 um strip along each slice's pin edge is left for pin access.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# scan
# The top's flops are swapped to scan flops after the grid and stitched by place after the
# first global placement into the chains above the slices' 32.
export POST_PDN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export TOP_SCAN_FIRST_CHAIN = 32
export TOP_SCAN_CHAINS = 8

# placement
# The band's cells fill a fifth of it. At the kit's 0.60 they packed at the middle cut,
# whose horizontal tracks then ran over the global router's capacity (401 gcell edges
# before scan). With the scan flops and chains, 0.45 left 1,057 edges over and 0.35 left
# 285, each with free tracks, and detailed routing ended clean.
export PLACE_DENSITY = 0.35

# clock tree
# The trunk is built by hand and the tree builder grows only the roots' trees. Port budgets
# follow the tree, so the SDC is read again once it stands, ahead of timing repair.
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(TOP_SDC)
export HOLD_SLACK_MARGIN = 8
# The repair after global routing saw the root port inputs 41 ps short of hold, where the routed
# top had 97 ps to spare at sign-off: it put five or six hold buffers on each input (3,822 in
# all), which cost the inputs their setup. The top is repaired after the clock tree only
# (clock_post.tcl gives the inputs their own hold margin there).
export SKIP_INCREMENTAL_REPAIR = 1
export SETUP_SLACK_MARGIN = 0

# routing
# Signals stay on M2 to M7 and cross the slices, whose obstructions cover M1 to M6, on M7
# alone. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finishing
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_pre.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
