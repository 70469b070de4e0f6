# ----------------------------------------------------------------------------
# floorplan.tcl  Slice row of the top
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Slices
# ============================================================================

# u_slice_0 is at the west end, next to the registers and the clock entry.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deint_slice" && [regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set origins $::env(SLICE_ORIGINS)
if {[dict size $slices] != [llength $origins] / 2} {
  utl::error FLW 941 "found [dict size $slices] slices for [expr {[llength $origins] / 2}] places"
}

foreach index [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $index]
  set x [lindex $origins [expr {2 * $index}]]
  set y [lindex $origins [expr {2 * $index + 1}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# ============================================================================
# Checks
# ============================================================================

set core [$block getCoreArea]
set placed {}
foreach inst [dict values $slices] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || \
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 942 "slice [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
      utl::error FLW 943 "slices [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Band regions
# ============================================================================

# The pair stages of the stream bus and the capture buffers and lane stages of
# the decoder buses each serve one pair of slices. Left free, the placer spread
# a capture buffer's read multiplexer 1 mm from its lane register, so each pair
# gets a region in its band, centred on the pair. The regions hold for global
# placement only: the legalizer stalled on them, so flow/deint/regions_off.tcl
# removes them before it runs.
set region_width 200.0
set units [$block getDbUnitsPerMicron]
set slice_bottom [[[dict get $slices 0] getBBox] yMin]
set slice_top    [[[dict get $slices 0] getBBox] yMax]
set halo         [expr {round(1.08 * $units)}]

# Region edges on the site and row grid of the core, rounded inward
proc band_region {name left right bottom top patterns} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set row   [expr {round(0.270 * [$block getDbUnitsPerMicron])}]
  set left   [expr {[$core xMin] + int(ceil(double($left - [$core xMin]) / $site)) * $site}]
  set right  [expr {[$core xMin] + int(floor(double($right - [$core xMin]) / $site)) * $site}]
  set bottom [expr {[$core yMin] + int(ceil(double($bottom - [$core yMin]) / $row)) * $row}]
  set top    [expr {[$core yMin] + int(floor(double($top - [$core yMin]) / $row)) * $row}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 944 "region $name matches no instance"
  }
  utl::info FLW 945 "region $name: $members instances"
}

foreach pair {0 1 2} {
  set west [[dict get $slices [expr {2 * $pair}]] getBBox]
  set east [[dict get $slices [expr {2 * $pair + 1}]] getBBox]
  set centre [expr {([$west xMin] + [$east xMax]) / 2}]
  set left   [expr {$centre - round($region_width / 2 * $units)}]
  set right  [expr {$centre + round($region_width / 2 * $units)}]
  set first  [expr {2 * $pair}]
  set second [expr {2 * $pair + 1}]

  # Instance names keep the escaped brackets of the netlist.
  band_region stream_pair_$pair $left $right [expr {$slice_top + $halo}] [$core yMax] \
    [list [format {^u_distributor/g_pair\\\[%d\\\]\.} $pair]]
  band_region decoder_pair_$pair $left $right [$core yMin] [expr {$slice_bottom - $halo}] \
    [list [format {^u_crossbar/g_pair\\\[%d\\\]\.} $pair] \
          [format {^u_crossbar/g_capture\\\[(%d|%d)\\\]\.} $first $second]]
}
