# ----------------------------------------------------------------------------
# cts.mk  Clock tree settings of the slice, read by config.mk
# ----------------------------------------------------------------------------

# A file of its own, so that a change here redoes the stages from the tree on
# alone (Makefile, SLICE_STAGE_INPUTS).

# Timing is repaired after the tree in flow/post_cts.tcl, which reads the SDC
# again so that the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/post_cts.tcl

# The tree builder's dummy loads are left out. Run 11 placed 887 of them
# (116 um2), and the routed slice stands above its utilization target.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Flat timing reads hold inside a block a few picoseconds worse than the block
# alone, so the block keeps that as margin.
export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 0
