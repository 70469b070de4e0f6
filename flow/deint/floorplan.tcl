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
