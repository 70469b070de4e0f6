# ----------------------------------------------------------------------------
# pre_grt.tcl  Hold repair alone at global routing of the top
# ----------------------------------------------------------------------------

# As after the tree (flow/deint/post_cts.tcl), the repair at global routing
# mends hold only. Setup repairs on this design were stopped after 8 to 15
# minutes in runs 08, 12 and 13. The flow's step calls repair_timing_helper without
# arguments, so the helper is wrapped here. The steps of
# flow/deint/late_repair.tcl ran here ahead of it in a trial, on global
# routing's parasitics; their edits of the database left the parasitic
# estimate inconsistent (EST-0104, run 26), and they run on the routed top
# alone (flow/deint/eco.tcl).
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    # Hold buffers as after the tree (flow/deint/post_cts.tcl)
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    ::flow_repair_timing_helper -hold {*}$args
  }
}

# The flow's design repair at global routing is left out: on global
# routing's parasitics it handled 5,000 of 88,512 nets in 4 minutes (run 26)
# and 5,000 of 80,439 in 8 (run 14). The repair of the routed top mends the
# design rules (flow/deint/eco.tcl). A placement repair 30% below the slew
# limit instead put 11,000 more wire buffers in the bands and left global
# routing an overflow of 16,605 over slice 3 and the middle of the north band
# (run 26, first trial; 0 in run 25).
if {[info commands ::flow_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::flow_repair_design_helper
  proc ::repair_design_helper {args} {
    utl::info FLW 969 "design repair at global routing left out"
  }
}

# ============================================================================
# Capacity held back at global routing
# ============================================================================

# The bands carry every east-west wire of the top. With 30% of M3 to M7 and
# 50% of M2 held back (flow/deint/setup.tcl, which placement reads too), global
# routing after the tree pushed the bands' overflow into the gcells over the
# slices, where only M7 is free: at its 15th pass, 72,487 of the 97,175
# overflow in its report's first 20,000 places lay in gcells of no capacity
# (run 14). Global routing therefore holds back less, as the detailed router
# can route closer than the estimate allows.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.20
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.15
}

# ============================================================================
# Clock nets without non-default rules
# ============================================================================

# With overflow left, global routing takes the non-default rule off one clock
# net and starts its passes again (GRT-0273): run 14 went through three rounds
# of 30 passes, 45 minutes each, and the overflow rose from round to round.
# The trunk and tree nets are therefore routed at the default width and
# spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 968 "non-default rules taken off $cleared nets"

# ============================================================================
# No incremental global routing
# ============================================================================

# The flow's step ends with an incremental global routing around its power
# recovery. With the repairs left out (flow/deint/route.mk) nothing changes the
# netlist between the two calls. Allowed the overflow, the closing call left
# no routing behind, and the step's last parasitic estimate stopped
# (EST-0005, run 14). The pair is therefore skipped whenever the repairs are
# out; the routing of the first call stands.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {$::env(SKIP_INCREMENTAL_REPAIR)
        && ("-start_incremental" in $args || "-end_incremental" in $args)} {
      utl::info FLW 967 "incremental global routing skipped: $args"
      return
    }
    # The flow's closing calls leave out -allow_congestion, so that an
    # overflow left by the first call stopped the step after the repairs
    # (GRT-0116, run 26); the overflow is reported as after the first call.
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}
