# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for hsdsch_harq
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
SRAM_VIEWS  ?= $(PROJECT_DIR)/build/sram
SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME     = hsdsch_harq
export DESIGN_NICKNAME = hsdsch_harq
export PLATFORM        = sky130hd

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

DESIGN_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)

export VERILOG_FILES      ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_SOURCES))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export ABC_AREA            = 1
export ADDER_MAP_FILE     :=
export SYNTH_ARGS          = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Bounding box of the L and the notch share, in um
export DIE_WIDTH       ?= 3190
export DIE_HEIGHT      ?= 3077
export NOTCH_WIDTH_PCT  = 40
export NOTCH_HEIGHT_PCT = 45
export CORE_MARGIN_UM   = 10
# IR bank plan of flow/macros.tcl: edges or inward
export HARQ_IR_PLAN    ?= edges

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                   $(shell echo "$(DIE_WIDTH) - $(CORE_MARGIN_UM)" | bc) \
                   $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN_UM)" | bc)

export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl

# ----------------------------------------------------------------------------
# Macros, taps and power grid
# ----------------------------------------------------------------------------

# A halo of 20 um keeps rows out of the ring nearest each macro edge. The
# rest of each channel keeps its rows for repair buffers and antenna
# diodes at the pins, and a soft blockage from macros.tcl keeps global
# placement out of it (at 35 um no diode beside an SRAM pin could be
# legalized in run r09)
export MACRO_PLACE_HALO    = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells take about a sixth of the free area. At 0.40 each clock region
# spread over most of the die (run r09); with every macro at an edge of the
# L, 0.55 keeps the logic in one area of about 1.3 mm2
export PLACE_DENSITY            = 0.55

# Timing-driven global placement buffers as it goes. Without it the
# resizer's repair found six times the slew violations and took as long as
# the two steps together, so it stays on; CI turns it off (Makefile)
export GPL_TIMING_DRIVEN        = 1
# Inflates cells in hot spots, such as the mouths of the channels
export GPL_ROUTABILITY_DRIVEN   = 1
export PRE_GLOBAL_PLACE_TCL     = $(FLOW_DIR)/keep_clock_cells.tcl
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL     = $(FLOW_DIR)/padding.tcl
# Tie cells and flops of the arm's last bank are pulled into its blocked end,
# up to 500 um from the nearest row, beyond the legalizer's default reach
export DETAIL_PLACEMENT_ARGS    = -max_displacement {1000 1000}
export HOLD_SLACK_MARGIN        = 0.05
export SETUP_SLACK_MARGIN       = 0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk hook builds the clk_core trunk and hands the tree builder the
# gate outputs, the free branch and the other two clock roots. Timing repair
# waits for the balance hook, after the constraints are read again.
export HARQ_PROJECT_DIR       = $(PROJECT_DIR)
export HARQ_FLOW_DIR          = $(FLOW_DIR)
export HARQ_SDC_FILE          = $(PROJECT_DIR)/constraints/func.sdc
export HARQ_CLOCK_TREE       ?= own
export HARQ_TRUNK_SPACING    ?= 3400
export HARQ_GATE_PLACE       ?= centroid
# A clkbuf_16 leaf meets the 150 ps clock-pin slew at tt up to about
# 0.13 pF. Leaves of 32 reached 518 ps in run r09; 20 flops close together
# with their wire stay near 0.1 pF
export HARQ_LEAF_SIZE        ?= 20
# Leaf load limit in pF: pins at 1.8 fF and wire at 0.215 fF/um, estimated
# from each leaf's box; sparse leaves are cut further
export HARQ_LEAF_LOAD        ?= 0.11
# Load limit of the levels above the leaves and of the root net. A root
# driving 0.94 pF across the combine region takes about 1.5 ns at ss; eight
# level buffers over 1 mm come to about 0.3 pF
export HARQ_LEVEL_LOAD       ?= 0.45
export HARQ_TREE_FANOUT      ?= 13
export HARQ_LEAF_BUFFER      ?= sky130_fd_sc_hd__clkbuf_16

export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 100

# Repair after the tree and at global route works on the worst fifth of the
# failing endpoints, which keeps each stage within a quarter of an hour while
# the datapath is still being closed.
export TNS_END_PERCENT        = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
# Capacity kept back on met1 to met4 for detailed routing
export HARQ_GRT_ADJUSTMENT   ?= 0.20 0.20 0.10 0.10
# The flow's repair after global routing legalizes with the default reach,
# which cannot place a buffer dropped into the notch or across a macro; the
# hook below repairs and legalizes with the placement stage's reach. It is
# the last repair: it also gives the shift-mode hold paths their delay
# cells, and repairs every failing endpoint with a hold margin of 0.25 ns.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl
# Antenna repair runs in the hook above, with a margin and diodes, and
# after detailed routing in the hook of the next section
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 64

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Antenna rounds in the session that routed the block; no extraction, no
# repair and no second route (design review DR-38)
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/post_detail_route.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export USE_FILL   = 0

# The stock metric reports after each stage take minutes at this size and
# decide nothing; make stage-report gives the clock and slack figures
export SKIP_REPORT_METRICS = 1
