# ----------------------------------------------------------------------------
# pre_grt.tcl  Hold repair alone at global routing of the top
# ----------------------------------------------------------------------------

# As after the tree (flow/deint/post_cts.tcl), the repair at global routing
# mends hold only. Setup repairs on this design were stopped after 8 to 15
# minutes in runs 08, 12 and 13. The flow's step calls repair_timing_helper without
# arguments, so the helper is wrapped here.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper -hold {*}$args
  }
}
