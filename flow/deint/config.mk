# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the top
# ----------------------------------------------------------------------------

export DESIGN_NAME     = deint
export DESIGN_NICKNAME = deint
export PLATFORM        = asap7
export PLATFORM_DIR    = $(abspath build/grade/asap7)
export LEVEL_DIR       = flow/deint

export SKIP_REPORT_METRICS = 1

# ============================================================================
# Libraries and corners
# ============================================================================

# The first threshold gives the registers and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# The slice enters as its abstract, one Liberty view for each corner
export SLICE_VIEWS = build/deint_slice/results/asap7/deint_slice/base
export SLICE_LEF       = $(SLICE_VIEWS)/deint_slice.lef
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/deint_slice_slow.lib

# The RTL list holds the slice's other files, whose SRAM wrapper must elaborate too.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/deint_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/deint_slice_fast.lib

# ============================================================================
# Synthesis
# ============================================================================

# The RTL files are the sign-off design's own list, less the slice's module,
# which enters as a black box from its Liberty view
DESIGN_FILES          := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/deint.json)
export VERILOG_FILES  := $(filter-out rtl/deint_slice.sv,$(DESIGN_FILES))
export SDC_FILE       = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC      = $(LEVEL_DIR)/func.sdc

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE          =

# ============================================================================
# Floorplan
# ============================================================================

# A 7:1 strip around one row of slices, derived from the slice's size
export DIE_AREA      := $(shell python3 $(LEVEL_DIR)/outline.py $(SLICE_LEF) DIE_AREA)
export CORE_AREA     := $(shell python3 $(LEVEL_DIR)/outline.py $(SLICE_LEF) CORE_AREA)
export SLICE_ORIGINS := $(shell python3 $(LEVEL_DIR)/outline.py $(SLICE_LEF) SLICE_ORIGINS)

export FASTROUTE_TCL       = $(LEVEL_DIR)/setup.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = flow/pdn_check.tcl

# The channels between the slices carry wires between the bands, not cells:
# their rows are cut. Left with rows, they took the pair arbitration of the
# crossbar halfway up the slice row, 210 um apart, and the path from a capture
# buffer to its lane ran between two of them (run 13, -467 ps). Placement
# blockages there made the placer diverge (GPL-0305).
export MACRO_PLACE_HALO  = 1.08 1.08
export MACRO_ROWS_HALO_X = 4.40
export MACRO_ROWS_HALO_Y = 1.08

# ============================================================================
# Placement
# ============================================================================

# Scan port indices of the top's own chains; the slices' chains pass through.
export SCAN_CHAINS = clk {24 25 26} axil_clk {27}

export POST_GLOBAL_PLACE_SKIP_IO_TCL     = flow/deint/scan_order.tcl
export PRE_IO_PLACEMENT_TCL              = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL             = $(LEVEL_DIR)/stage_chains.tcl
export PRE_RESIZE_TCL                    = $(LEVEL_DIR)/drive.tcl
export PRE_DETAIL_PLACE_TCL              = $(LEVEL_DIR)/regions_off.tcl
export POST_RESIZE_TCL                   = flow/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/supplies.tcl
export IO_PLACER_H                       = M4
export IO_PLACER_V                       = M5

# The crossbar and distributor gather at the middle of the thin bands, so the
# cells are spread.
export PLACE_DENSITY          = 0.40

# With the bus stages the placer diverged late (GPL-0307, overflow rising
# again while the wire length grew). Its message advises a smaller step bound.
export MAX_PLACE_STEP_COEF    = 1.03

# Global placement runs without its timing and routability modes (run 19).
# The timing mode buffers the nets as it goes, 22,085 buffers on the slice
# views of the DR-19 RTL, and a buffer that it puts on a net inside a region
# is no member of that region, so the exclusive regions of the bands push it
# out to the ends of the strip: the lanes' worst path ran through three such
# buffers at x = 1,114, 1,172 and 1,334 um, with 80 wire buffers between them
# (-3,906.6 ps before the repair). With its buffers dropped after each pass
# (keep_resize_below_overflow 0), the placement was still worse than without
# the mode (-1,488.3 ps against -1,076.9 ps). The routability mode never met
# its target: it inflated and went back to a snapshot twelve times, for about
# 2,500 iterations, and ended with up to three times the wire length or with the
# placer's divergence revert. The repair after global placement puts its
# buffers along each net's route, once the regions are off, and the stage
# chains of flow/deint/stage_chains.tcl take the long hops.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(LEVEL_DIR)/pre_grt.tcl

# The router's own settings enter the routing stage alone (Makefile).
include $(LEVEL_DIR)/route.mk

# Clock nets above the leaves, for the parasitic estimate and global routing
export MIN_CLK_ROUTING_LAYER = M6
export MAX_CLK_ROUTING_LAYER = M7

# ============================================================================
# Clock tree
# ============================================================================

# The slices' clock pins leave the tree builder's sinks (flow/deint/pre_cts.tcl)
# and hang on a spine of their own after it (flow/deint/post_cts.tcl). Timing
# is repaired after the tree in flow/post_cts.tcl, which reads the SDC again so
# that the port budgets follow the tree, and balances axil_clk to clk at the
# register block first.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL           = flow/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export BALANCE_TCL            = $(LEVEL_DIR)/balance.tcl

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ============================================================================
# Finishing
# ============================================================================

export ADDITIONAL_GDS       = $(SLICE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY      = fakeram7_128x64
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
