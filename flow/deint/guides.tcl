# ----------------------------------------------------------------------------
# guides.tcl  Route guides over the slices moved to M7
# ----------------------------------------------------------------------------

# Over a slice the top can route only on M7, as the slice's abstract blocks
# M1 to M6. Global routing nevertheless gives M7 no capacity over the slices:
# a net routed there on M7 alone still counted an overflow of 1 in every
# gcell it crossed (run 23). Its layer assignment therefore puts each wire
# that crosses the slice row between the bands on the cheapest vertical
# layer, M3 or M5, across the slice's obstruction: 21,182 and 3,094 overflow
# at placement, 153 guides of 153 nets (run 23). Each such guide is moved to M7 here, with a stack
# from its own layer to M7 in the gcell at each end, so that the detailed
# router crosses the slice on M7.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set m7     [$tech findLayer M7]
# The flow sources this file inside a procedure, and over_slice reads the
# slices' boxes.
global slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deint_slice"} {
    lappend slices [$inst getBBox]
  }
}
if {[llength $slices] == 0} {
  utl::error FLW 941 "no slice instance"
}

# A guide names the layer of its wire and, in the gcell of a via, the layer
# above as its via layer. The stack runs from a layer up to M7.
proc stack_to_m7 {net layer cell congested} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer M7] getRoutingLevel]
  for {set level [$layer getRoutingLevel]} {$level < $top} {incr level} {
    odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] $cell $congested
  }
}

# The part of a box that lies over a slice, deeper than the edge gcells
proc over_slice {box} {
  global slices
  foreach slice $slices {
    set low  [expr {max([$box yMin], [$slice yMin] + 2000)}]
    set high [expr {min([$box yMax], [$slice yMax] - 2000)}]
    if {$high > $low && [$box xMax] > [$slice xMin] && [$box xMin] < [$slice xMax]} {
      return 1
    }
  }
  return 0
}

set moved 0
set nets 0
set left 0
foreach net [$block getNets] {
  set changes {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] >= [$m7 getRoutingLevel]} continue
    set box [$guide getBox]
    if {![over_slice $box]} continue
    if {[$layer getDirection] ne "VERTICAL"} {
      incr left
      continue
    }
    lappend changes $guide
  }
  if {[llength $changes] == 0} continue
  incr nets
  foreach guide $changes {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set congested [$guide isCongested]
    set width [expr {[$box xMax] - [$box xMin]}]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $m7 $m7 [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $congested
    foreach end [list [$box yMin] [expr {[$box yMax] - $width}]] {
      stack_to_m7 $net $layer [odb::new_Rect [$box xMin] $end [$box xMax] [expr {$end + $width}]] $congested
    }
    incr moved
  }
}
utl::info FLW 942 "$moved route guides of $nets nets moved to M7 over the slices; $left east-west guides over the slices left"
