# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the slice
# ----------------------------------------------------------------------------

export DESIGN_NAME     = deint_slice
export DESIGN_NICKNAME = deint_slice
export PLATFORM        = asap7
export PLATFORM_DIR    = $(abspath build/grade/asap7)
export LEVEL_DIR       = flow/deint_slice

export SKIP_REPORT_METRICS = 1

# ============================================================================
# Libraries and corners
# ============================================================================

# The first threshold gives the registers and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# The RTL files are the sign-off design's own list
export VERILOG_FILES  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/deint_slice.json)
export SDC_FILE       = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC      = $(LEVEL_DIR)/func.sdc

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1
export ABC_CLOCK_PERIOD_IN_PS  = 943

# The stock adder map gives slow full adders on this kit.
export ADDER_MAP_FILE =

# ============================================================================
# Floorplan
# ============================================================================

# Placed utilization reaches 52% once scan, taps and repair buffers are in.
export CORE_UTILIZATION  = 47
export CORE_ASPECT_RATIO = 0.65
export CORE_MARGIN       = 2.16

export FASTROUTE_TCL       = $(LEVEL_DIR)/setup.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = flow/pdn_check.tcl

export MACRO_PLACE_HALO  = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ============================================================================
# Placement
# ============================================================================

# Scan port indices of the chains of each clock
export SCAN_CHAINS = clk {0 1 2 3}

export POST_GLOBAL_PLACE_SKIP_IO_TCL     = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL              = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL             = flow/supplies.tcl
export POST_RESIZE_TCL                   = flow/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/supplies.tcl
export IO_PLACER_H                       = M4
export IO_PLACER_V                       = M5

# Routability passes took seven minutes and changed nothing that global
# routing of the placed slice needs: it has no overflow without them.
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0

# ============================================================================
# Clock tree
# ============================================================================

include $(LEVEL_DIR)/cts.mk

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# Clock nets above the leaves, for the parasitic estimate and global routing
export MIN_CLK_ROUTING_LAYER = M5
export MAX_CLK_ROUTING_LAYER = M6

include $(LEVEL_DIR)/route.mk

# ============================================================================
# Finishing
# ============================================================================

# The kit has no layout of fakeram7_128x64, only its abstract, so the merge
# leaves the SRAM cells empty.
export GDS_ALLOW_EMPTY = fakeram7_128x64
