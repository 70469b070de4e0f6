# ----------------------------------------------------------------------------
# route.mk  Router settings of the slice, read by config.mk
# ----------------------------------------------------------------------------

# A file of its own, so that a change here redoes the routing stage alone
# (Makefile, SLICE_STAGE_INPUTS).

# Repairs at global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_grt.tcl

# A router that does not converge spends 1.5 minutes on each further pass at
# the slice (run 11), so the passes are capped.
export DETAILED_ROUTE_END_ITERATION = 20
