# ----------------------------------------------------------------------------
# pre_cts.tcl  Placement repair and slice clock pins off the tree
# ----------------------------------------------------------------------------

# ============================================================================
# Setup repair at placement
# ============================================================================

# The flow's placement ends with legalization. The top's setup misses at
# placement are repaired here with ideal clocks, as the flow's separate
# placement repair step does, since the repair after the tree is held to the
# worst path (flow/deint/post_cts.tcl).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Slice clock pins
# ============================================================================

# The tree builder puts the slices on one tree with the clock gates, and delays
# the registers to the slices' insertion (CTS-0033): the top's registers came
# out at 1.00 to 2.26 ns at SS (run 08). The slices' clock pins are therefore
# disconnected here, the tree is built over the top's own sinks, and
# flow/deint/post_cts.tcl feeds each slice from a branch of its own, timed so
# that the slice's port registers meet the top's registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set taken 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "deint_slice"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne [$clock_net getName]} {
    utl::error FLW 971 "[$inst getName]/clk is not on the net of the clk port"
  }
  $pin disconnect
  incr taken
}
if {$taken == 0} {
  utl::error FLW 972 "no slice clock pin found"
}
utl::info FLW 973 "$taken slice clock pins taken off the tree"
