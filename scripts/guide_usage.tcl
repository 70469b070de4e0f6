# ----------------------------------------------------------------------------
# guide_usage.tcl  Route guides of the top's bands against their tracks
# ----------------------------------------------------------------------------

# openroad -no_init -exit, with ODB (a database after global routing) and
# WINDOWS (name x0 x1 y0 y1 in um, repeated) in the environment. For each
# window and routing layer, sums the length of the route guides inside it in
# the layer's direction, one guide a net, and sets it against the length of
# the layer's tracks there. A gcell-wide guide counts as one track, so the
# share is that of global routing, not of the final wires. Used for the band
# table of run 25.

if {![info exists ::env(ODB)] || ![info exists ::env(WINDOWS)]} {
  puts "FAIL  ODB and WINDOWS must be set"
  exit 1
}
if {[catch {read_db $::env(ODB)} message]} {
  puts "FAIL  cannot read $::env(ODB): $message"
  exit 1
}
set windows $::env(WINDOWS)
if {[llength $windows] == 0 || [llength $windows] % 5 != 0} {
  puts "FAIL  WINDOWS needs groups of name x0 x1 y0 y1"
  exit 1
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set u     [$block getDbUnitsPerMicron]
array set len {}
foreach net [$block getNets] {
  foreach g [$net getGuides] {
    set l [$g getLayer]
    set b [$g getBox]
    set lname [$l getName]
    set dir [$l getDirection]
    foreach {w x0 x1 y0 y1} $windows {
      set ox0 [expr {max([$b xMin], $x0*$u)}]; set ox1 [expr {min([$b xMax], $x1*$u)}]
      set oy0 [expr {max([$b yMin], $y0*$u)}]; set oy1 [expr {min([$b yMax], $y1*$u)}]
      if {$ox1 <= $ox0 || $oy1 <= $oy0} continue
      if {$dir eq "HORIZONTAL"} {set d [expr {($ox1-$ox0)/double($u)}]} else {set d [expr {($oy1-$oy0)/double($u)}]}
      set key "$w,$lname"
      set len($key) [expr {[info exists len($key)] ? $len($key)+$d : $d}]
    }
  }
}
foreach {w x0 x1 y0 y1} $windows {
  foreach lname {M2 M3 M4 M5 M6 M7} {
    set l [$tech findLayer $lname]
    if {$l eq "NULL"} {
      puts "FAIL  no layer $lname"
      exit 1
    }
    set pitch [expr {[$l getPitch]/double($u)}]
    if {[$l getDirection] eq "HORIZONTAL"} {set cap [expr {($y1-$y0)/$pitch*($x1-$x0)}]} else {set cap [expr {($x1-$x0)/$pitch*($y1-$y0)}]}
    set v [expr {[info exists len($w,$lname)] ? $len($w,$lname) : 0}]
    puts [format "%-16s %s guide %9.0f um of %9.0f track um = %5.1f%%" $w $lname $v $cap [expr {100*$v/$cap}]]
  }
}
