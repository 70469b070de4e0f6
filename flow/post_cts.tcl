# ----------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which exists
# only once the tree is built, so the level's SDC is read again before repair.
# The flow's SDC_FILE is unset at this step, hence LEVEL_SDC.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Work of the level on its built tree, where it has some
set level_hook $::env(LEVEL_DIR)/post_cts.tcl
if {[file exists $level_hook]} {
  source $level_hook
  estimate_parasitics -placement
}

# Balancing of a second clock, where the level has one
if {[info exists ::env(BALANCE_TCL)]} {
  source $::env(BALANCE_TCL)
  estimate_parasitics -placement
}

# A level may hold the repair to some of its kinds (post_cts_repair_args).
if {[info exists ::post_cts_repair_args]} {
  repair_timing_helper {*}$::post_cts_repair_args
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
