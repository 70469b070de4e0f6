# ----------------------------------------------------------------------------
# route.mk  Router settings of the top, read by config.mk
# ----------------------------------------------------------------------------

# A file of its own, so that a change here redoes the routing stage alone
# (Makefile, TOP_STAGE_INPUTS).

# Global routing goes on with the overflow that its 30 passes leave, so that
# the layout reaches detailed routing and sign-off, and the overflow left is
# reported (reports/.../congestion.rpt) rather than stopping the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The router's last passes at the slice left 12 spacing faults on M4 from its
# 9th to its 17th pass, 1.5 minutes each. The remaining faults are mended on
# the routed database.
export DETAILED_ROUTE_END_ITERATION = 20
