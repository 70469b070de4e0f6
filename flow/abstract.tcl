# ----------------------------------------------------------------------------
# abstract.tcl  Abstract LEF and one Liberty view of a level
# ----------------------------------------------------------------------------

# Run once for each corner, with CORNERS naming that corner alone: with several
# corners in one session, every view takes the slow clock-to-output. The level's
# SDC is read with timing_views set, which leaves the clock port undriven,
# because the model would count that driver into every arc.

source $::env(SCRIPTS_DIR)/load.tcl

set source $::env(ABSTRACT_SOURCE)
set view   $::env(CORNERS)
set ::timing_views 1
if {[regexp {^[4-6]_} $source]} {
  set ::clock_tree_built 1
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A placed level has no clock tree yet, and the model would time its clock pin
# through one unbuffered net of every register. The session builds a stock
# tree as an estimate of the latency, and saves nothing of it.
if {![info exists ::clock_tree_built]} {
  source $::env(LEVEL_SDC)
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
  set ::clock_tree_built 1
}

# The SDC comes before the parasitics, since a load set after them is timed
# wrongly until they are read again.
source $::env(LEVEL_SDC)
if {$source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Source latency is left to the top's own tree
set_clock_latency -source 0 [all_clocks]
# Each corner's library gets its own name, since a session that reads two
# libraries of one name keeps only the first.
write_timing_model -scene $view -library_name $::env(DESIGN_NAME)_$view \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view.lib

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
