# ----------------------------------------------------------------------------
# reset_stages.tcl  Reset stages set along the strip after global placement
# ----------------------------------------------------------------------------

# The core reset is synchronized at the west end, and a chain of stages runs
# from there to each slice's reset pin and to each decoder port. Left to the
# placer, the stages of all slices gathered in one channel, 780 um short of
# slice 5 (run 08, -212 ps into u_slice_5/rst_n); small regions for them made
# global placement diverge. After global placement, stage k of a chain of n is
# therefore moved to (k + 1) / (n + 1) of the way, in the outer half of its
# band, and the repair and the legalizer that follow take it from there.
source flow/supplies.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set west  [expr {[$core xMin] + round(20.0 * $units)}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deint_slice"} {
    dict set slices [$inst getName] $inst
  }
}
set any_slice [lindex [dict values $slices] 0]
set slice_bottom [[$any_slice getBBox] yMin]
set slice_top    [[$any_slice getBBox] yMax]
set north_y [expr {($slice_top + [$core yMax]) / 2 + round(3.0 * $units)}]
set south_y [expr {($slice_bottom + [$core yMin]) / 2 - round(3.0 * $units)}]

# The stage registers are named stages[0][k] for the k-th stage of a chain
# one bit wide.
proc move_chain {label prefix target y} {
  upvar west west
  set block [ord::get_db_block]
  set stages {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0 && \
        [regexp {stages\\\[0\\\]\\\[(\d+)\\\]\$_DFF} $name -> index]} {
      dict set stages $index $inst
    }
  }
  set count [dict size $stages]
  if {$count == 0} {
    utl::error FLW 948 "reset chain $label has no stages"
  }
  foreach index [lsort -integer [dict keys $stages]] {
    set x [expr {$west + ($index + 1) * ($target - $west) / ($count + 1)}]
    set inst [dict get $stages $index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Synthesis put an inverter behind each flop's QN, and scan stitching put the
  # chain between them, so each inverter goes next to the stage it feeds.
  set moved [dict values $stages]
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![string match INV* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set stage [$load getInst]
      if {[lsearch -exact $moved $stage] >= 0} {
        set box [$stage getBBox]
        $inst setLocation [expr {[$box xMin] - round(2.0 * [$block getDbUnitsPerMicron])}] [$box yMin]
        $inst setPlacementStatus PLACED
      }
    }
  }
  utl::info FLW 949 [format "reset chain %s: %d stages to x %.1f um" $label $count [ord::dbu_to_microns $target]]
}

# Slices: to the reset pin on the north edge
foreach name [lsort [dict keys $slices]] {
  set inst [dict get $slices $name]
  set pin [[$inst getMaster] findMTerm rst_n]
  if {$pin eq "NULL"} {
    utl::error FLW 950 "the slice has no rst_n pin"
  }
  set index [string map {u_slice_ ""} $name]
  set target [expr {[[$inst getBBox] xMin] + ([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  move_chain slice_$index "g_slice_reset\\\[$index\\\].u_slice_reset_stage/" $target $north_y
}

# Decoder ports: to the middle of the port's pins
for {set port 0} {$port < 4} {incr port} {
  set sum 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match dec${port}_* [$bterm getName]]} {
      set box [$bterm getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 951 "decoder port $port has no pins"
  }
  move_chain port_$port "g_port_reset\\\[$port\\\].u_port_reset_stage/" [expr {$sum / $count}] $south_y
}
