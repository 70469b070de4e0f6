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

# ============================================================================
# Clock trunk
# ============================================================================

# Left to itself, the tree builder spread the arrivals at the top's registers
# from 762 to 1,836 ps at SS (run 13, design review DR-24): the strip is 1.3 mm
# long, its clock pin is at the north-west corner, and 9,000 of its 11,500
# registers sit behind 109 clock gates, whose branches it balances coarsely.
# The trunk is therefore built here: a chain from the pin along the north band
# to the middle of the strip, and from there a binary tree in each band whose
# branches are equal in length, with a repeater every 84 to 112 um. Each of
# its leaves serves the clock gates and registers of one eighth of a band. The
# tree builder then builds below the leaves alone (CTS_ARGS), and
# flow/deint/post_cts.tcl pads the early branches.
global trunk_leaves trunk_direct_nets trunk_gated trunk_direct gated_pins trunk_cell trunk_levels
# The tree builder skips a net that a cell of its own buffer list drives or
# loads (CTS-0105): with BUFx12 in the trunk, it built no tree below any leaf.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_levels 3

# A chain of hops buffers from one point to another, the last at the end, each
# inserted between the net and the loads; returns the net of the last.
proc trunk_chain {net loads from to hops name} {
  global trunk_cell
  lassign $from from_x from_y
  lassign $to to_x to_y
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set fraction [expr {double($hop) / $hops}]
    set x [expr {$from_x + $fraction * ($to_x - $from_x)}]
    set y [expr {$from_y + $fraction * ($to_y - $from_y)}]
    set buffer_name [expr {$hop == $hops ? $name : "${name}_r$hop"}]
    insert_buffer -net $net -load_pins $loads -buffer_cell $trunk_cell \
      -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
    set net [load_net $loads $net]
  }
  return $net
}

# The net of the first of the loads, which a new buffer drives. insert_buffer
# appends a number to the buffer and net names that it is given, and with a
# single load pin it returns no buffer.
proc load_net {loads before} {
  set iterm [sta::sta_to_db_pin [lindex $loads 0]]
  if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 990 "no net at [sta::get_full_name [lindex $loads 0]]"
  }
  set net [[$iterm getNet] getName]
  if {$net eq $before} {
    utl::error FLW 969 "insert_buffer left [sta::get_full_name [lindex $loads 0]] on $before"
  }
  return $net
}

# A node of the tree at the middle of lo to hi, driving net, in the band at y.
# A leaf drives its clock gates, and its registers through a buffer of their
# own, which flow/deint/post_cts.tcl delays to the gated registers.
proc trunk_node {net sinks lo hi y level name} {
  global trunk_levels trunk_leaves trunk_direct_nets trunk_cell gated_pins
  if {$level == $trunk_levels} {
    lappend trunk_leaves $net
    set direct {}
    foreach {pin x} $sinks {
      if {![dict exists $gated_pins [sta::get_full_name $pin]]} {
        lappend direct $pin
      }
    }
    if {[llength $direct] > 0} {
      insert_buffer -net $net -load_pins $direct -buffer_cell $trunk_cell \
        -location [list [expr {($lo + $hi) / 2.0}] $y] -buffer_name ${name}_direct -net_name ${name}_direct_net
      set direct_net [load_net $direct $net]
      lappend trunk_leaves $direct_net
      lappend trunk_direct_nets $direct_net
    }
    return
  }
  set middle [expr {($lo + $hi) / 2.0}]
  set halves [list [list $lo $middle] [list $middle $hi]]
  foreach half $halves side {w e} {
    lassign $half half_lo half_hi
    set members {}
    foreach {pin x} $sinks {
      if {$x >= $half_lo && $x < $half_hi} {
        lappend members $pin $x
      }
    }
    if {[llength $members] == 0} continue
    set child [expr {($half_lo + $half_hi) / 2.0}]
    # 335, 167 and 84 um from the middle down: 3, 2 and 1 hops
    set hops [expr {max(1, int(ceil(abs($child - $middle) / 112.0)))}]
    set loads {}
    foreach {pin x} $members {
      lappend loads $pin
    }
    set child_net [trunk_chain $net $loads [list $middle $y] [list $child $y] $hops $name$side]
    trunk_node $child_net $members $half_lo $half_hi $y [expr {$level + 1}] $name$side
  }
}

estimate_parasitics -placement
set clock_net [[$block findBTerm clk] getNet]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set slice_bottom 1e9
set slice_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deint_slice"} {
    set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}]
    set slice_top    [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set south_y [ord::dbu_to_microns [expr {([$core yMin] + $slice_bottom) / 2}]]
set north_y [ord::dbu_to_microns [expr {($slice_top + [$core yMax]) / 2}]]
set split_y [ord::dbu_to_microns [expr {($slice_bottom + $slice_top) / 2}]]

# Sinks of clk: clock gates and registers, by band
set sinks {north {} south {}}
set trunk_gated {}
set gated_pins {}
set trunk_direct 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 991 "no timing pin for [$iterm getName]"
  }
  lassign [$iterm getAvgXY] found pin_dbu_x pin_dbu_y
  if {!$found} {
    utl::error FLW 995 "[$iterm getName] has no location"
  }
  set x [ord::dbu_to_microns $pin_dbu_x]
  set band [expr {[ord::dbu_to_microns $pin_dbu_y] < $split_y ? "south" : "north"}]
  dict lappend sinks $band $pin $x
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend trunk_gated [[$iterm getInst] getName]
    dict set gated_pins [sta::get_full_name $pin] 1
  } else {
    incr trunk_direct
  }
}
if {[llength $trunk_gated] == 0 || $trunk_direct == 0} {
  utl::error FLW 992 "clk has [llength $trunk_gated] clock gates and $trunk_direct registers as sinks"
}

# From the pin along the north band to the middle, a repeater every 112 um
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_at [list [ord::dbu_to_microns [expr {max([$pin_box xMin], [$core xMin])}]] \
                 [ord::dbu_to_microns [expr {min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax])}]]]
set middle [expr {$die_width / 2.0}]
set all_loads {}
foreach band {north south} {
  foreach {pin x} [dict get $sinks $band] {
    lappend all_loads $pin
  }
}
set hops [expr {int(ceil((abs($middle - [lindex $pin_at 0]) + abs($north_y - [lindex $pin_at 1])) / 112.0))}]
set root_net [trunk_chain [$clock_net getName] $all_loads $pin_at [list $middle $north_y] $hops clk_trunk]

# At the middle, one buffer for each band; the south one across the slice row
set trunk_leaves {}
set trunk_direct_nets {}
foreach band {north south} y [list $north_y $south_y] {
  set members [dict get $sinks $band]
  if {[llength $members] == 0} continue
  set loads {}
  foreach {pin x} $members {
    lappend loads $pin
  }
  set band_net [trunk_chain $root_net $loads [list $middle $north_y] [list $middle $y] 1 clk_trunk_$band]
  trunk_node $band_net $members 0.0 $die_width $y 0 clk_trunk_$band
}
utl::info FLW 993 [format "clock trunk: %d leaves over %d clock gates and %d registers" \
  [llength $trunk_leaves] [llength $trunk_gated] $trunk_direct]

# The tree builder builds below the leaves' register buffers, behind the
# clock gates and on axil_clk, and leaves the trunk as it is. A leaf drives
# its eight or so clock gates and its register buffer itself: given a tree,
# it put three levels of buffers in front of them (run 21), and the insertion
# of 1.35 ns at SS took 184.5 ps of the input ports' hold window in derates
# (DR-24).
set tree_nets $trunk_direct_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm axil_clk] getNet] getName]
# The tree builder splits its list of nets at blanks, and reads no braces.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 994 "tree builder on [llength $tree_nets] nets below the trunk"
