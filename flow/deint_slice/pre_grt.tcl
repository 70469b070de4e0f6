# ----------------------------------------------------------------------------
# pre_grt.tcl  Repairs at global routing of the slice
# ----------------------------------------------------------------------------

# Setup at the slow role, hold at the fast, as after the tree
set ::repair_stage route
source $::env(LEVEL_DIR)/repair.tcl

# Data slews over 100 ps at SS on 40 pins after routing (run 11), up to
# 9.5 ps over, on nets that the repair at global routing had left within the
# limit. The design repair here aims 10% below it.
set ::env(SLEW_MARGIN) 10
