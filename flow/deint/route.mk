# ----------------------------------------------------------------------------
# route.mk  Router settings of the top, read by config.mk
# ----------------------------------------------------------------------------

# A file of its own, so that a change here redoes the routing stage alone
# (Makefile, TOP_STAGE_INPUTS).

# Global routing goes on with the overflow that its passes leave, so that the
# layout reaches detailed routing and sign-off, and the overflow left is
# reported (reports/.../congestion.rpt) rather than stopping the flow. In run
# 14 the overflow fell to 5,640 at the 20th pass and rose again to 9,201 at the
# 25th; each round of 30 passes took 45 minutes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion

# The detailed router is held to six passes (the setting is the index of the
# last, from 0), so that a layout that does not converge still reaches
# sign-off with its faults counted. In run 15 the first pass took 25 to 45
# minutes at 8 threads and left 249,707 faults, and the router needs 21 GB.
export DETAILED_ROUTE_END_ITERATION = 5

# The flow's hold repair at global routing runs on global routing's
# parasitics, with the kit's hold buffers (flow/deint/pre_grt.tcl). It was left
# out from run 14 to run 25, with the design repair there, which stays out.
export SKIP_INCREMENTAL_REPAIR = 0

# The kit has no antenna cell (GRT-0246), so the repair at global routing
# finds nothing to insert; in run 14 the step's last parasitic estimate after
# it found no routing (EST-0005). It is left out; the detailed router's own
# antenna check stands.
export SKIP_ANTENNA_REPAIR = 1

# After detailed routing the flow repeats the router while the antenna check
# finds a violation, and the kit gives it no diode to insert.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Guides that cross a slice on M3 or M5 move to M7 before detailed routing
# (flow/deint/guides.tcl).
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/guides.tcl
