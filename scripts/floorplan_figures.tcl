# ----------------------------------------------------------------------------
# floorplan_figures.tcl  Slice utilization and top channel widths
# ----------------------------------------------------------------------------

# openroad -no_init -exit, with CHECK_ODB and FLOORPLAN_LEVEL (slice or top) in
# the environment. The slice needs MACRO_HALO and UTILIZATION_TOLERANCE, the
# top SLICE_MASTER and SLICE_COUNT. Exit 1 on a miss or on anything unread.

proc fail {text} {
  puts "FAIL  $text"
  puts "floorplan_figures: failed"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

set level [setting FLOORPLAN_LEVEL]
if {$level ni {slice top}} {
  fail "FLOORPLAN_LEVEL is $level, not slice or top"
}
set odb [setting CHECK_ODB]
if {![file readable $odb]} {
  fail "no database at $odb"
}
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

puts "Database  $odb"
puts [format "Core      %.2f x %.2f um (%.1f um2)" [microns [$core dx]] [microns [$core dy]] [box_area $core]]
puts ""

# ============================================================================
# Slice
# ============================================================================

if {$level eq "slice"} {
  set target    52.0
  set tolerance [setting UTILIZATION_TOLERANCE]
  set halo      [setting MACRO_HALO]
  if {![string is double -strict $tolerance]} {
    fail "UTILIZATION_TOLERANCE is $tolerance, not a number"
  }
  if {[llength $halo] == 1} {
    lappend halo [lindex $halo 0]
  }
  if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]} {
    fail "MACRO_HALO is \"$halo\", not one or two numbers in um"
  }
  lassign [lmap value $halo {expr {round($value * $units)}}] halo_x halo_y

  # Cells and macros
  # Fillers and decaps fill what is left after placement, so they are not counted.
  set cells      0.0
  set cell_count 0
  set macro_area 0.0
  set keepouts   {}
  set unplaced   0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set box [$inst getBBox]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + [box_area $box]}]
      lappend keepouts [list [expr {max([$box xMin] - $halo_x, [$core xMin])}] \
                             [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
                             [expr {min([$box xMax] + $halo_x, [$core xMax])}] \
                             [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
    } else {
      set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr cell_count
    }
  }
  if {$unplaced} {
    fail "$unplaced cells are not placed"
  }
  if {!$cell_count} {
    fail "no standard cell found"
  }

  # Macros and halos within the core, overlaps counted once
  set xs [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      foreach box $keepouts {
        lassign $box left bottom right top
        if {$left <= $x0 && $x1 <= $right && $bottom <= $y0 && $y1 <= $top} {
          set blocked [expr {$blocked + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
          break
        }
      }
    }
  }

  set core_area [box_area $core]
  set free      [expr {$core_area - $blocked}]
  set placement [expr {100.0 * $cells / $free}]
  set whole     [expr {100.0 * ($cells + $macro_area) / $core_area}]

  puts "The utilization judged is that of the specification (section 6.2): the area of"
  puts "the standard cells (fillers and decaps left out), taps and SRAMs over the core."
  puts "The placement utilization over the core less the macros and their halos is"
  puts "printed beside it."
  puts ""
  puts [format "%-34s %12s" Figure Value]
  puts [string repeat - 47]
  puts [format "%-34s %12d" "Standard cells" $cell_count]
  puts [format "%-34s %12d" "Macros" [llength $keepouts]]
  puts [format "%-34s %12.1f" "Standard-cell area (um2)" $cells]
  puts [format "%-34s %12.1f" "Macro area (um2)" $macro_area]
  puts [format "%-34s %12s" "Macro halo (um)" [join $halo " x "]]
  puts [format "%-34s %12.1f" "Macros and halos in core (um2)" $blocked]
  puts [format "%-34s %12.1f" "Core area (um2)" $core_area]
  puts [format "%-34s %12.1f" "Core less macros and halos (um2)" $free]
  puts [format "%-34s %12.1f" "Placement utilization (%)" $placement]
  puts [format "%-34s %12.1f" "Cells and macros over core (%)" $whole]
  puts ""

  set text [format "utilization %.1f%% (target %.0f%% within %s points)" $whole $target $tolerance]
  if {abs($whole - $target) > $tolerance} {
    fail $text
  }
  puts "pass  $text"
  puts "floorplan_figures: all passed"
  exit 0
}

# ============================================================================
# Top
# ============================================================================

set channel_limit 10.0
set master_name   [setting SLICE_MASTER]
set expected      [setting SLICE_COUNT]
if {![string is integer -strict $expected] || $expected < 2} {
  fail "SLICE_COUNT is $expected, and a channel needs two slices"
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master_name} continue
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  lappend slices [list [[$inst getBBox] xMin] $inst]
}
if {[llength $slices] != $expected} {
  fail "[llength $slices] instances of $master_name found, $expected expected"
}
set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]

# One row: every slice shares height with the first
set first [[lindex $slices 0] getBBox]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMin] >= [$first yMax] || [$box yMax] <= [$first yMin]} {
    fail "[$inst getName] is not in the row of [[lindex $slices 0] getName]"
  }
}

# Channels: {from to width kind}
set rows    {}
set between {}
set last    [lindex $slices end]
lappend rows [list "core west edge" [[lindex $slices 0] getName] \
  [microns [expr {[$first xMin] - [$core xMin]}]] edge]
for {set i 0} {$i < [llength $slices] - 1} {incr i} {
  set west  [lindex $slices $i]
  set east  [lindex $slices $i+1]
  set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lappend rows [list [$west getName] [$east getName] $width slices]
  lappend between $width
}
lappend rows [list [$last getName] "core east edge" \
  [microns [expr {[$core xMax] - [[$last getBBox] xMax]}]] edge]

set lowest  [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set highest [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
lappend rows [list "slice row" "core south edge" [microns [expr {$lowest - [$core yMin]}]] edge]
lappend rows [list "slice row" "core north edge" [microns [expr {[$core yMax] - $highest}]] edge]

puts [format "%-18s %-18s %10s" From To "Width (um)"]
puts [string repeat - 48]
foreach row $rows {
  lassign $row from to width
  puts [format "%-18s %-18s %10.2f" $from $to $width]
}
puts ""

# ============================================================================
# Verdict
# ============================================================================

set failures 0
foreach row $rows {
  lassign $row from to width kind
  if {$width < 0} {
    puts [format "FAIL  %s overlaps %s by %.2f um" $from $to [expr {-$width}]]
    incr failures
  } elseif {$kind eq "slices" && $width > $channel_limit} {
    puts [format "FAIL  channel %s to %s %.2f um (at most %.0f)" $from $to $width $channel_limit]
    incr failures
  }
}
if {$failures} {
  puts "floorplan_figures: $failures failed"
  exit 1
}
puts [format "pass  channels between slices %.2f to %.2f um (at most %.0f)" \
  [tcl::mathfunc::min {*}$between] [tcl::mathfunc::max {*}$between] $channel_limit]
puts "floorplan_figures: all passed"
