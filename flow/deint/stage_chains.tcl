# ----------------------------------------------------------------------------
# stage_chains.tcl  Register stages set along the strip after global placement
# ----------------------------------------------------------------------------

# The core reset is synchronized once in the middle of the strip, and a chain
# of stages runs from there to each slice and to each decoder port. Status and
# events run in chains of stages from the slices and ports to the counters and
# registers at the west end. The placer leaves such chains short of their
# ends: it gathered the reset stages of all slices in one channel, 780 um short
# of slice 5 (run 08), left the last event stage next to its slice, 880 um
# from the counters (run 13, step d, -337 ps), and small regions for them made it
# diverge. After global placement, stage k of a chain of n is therefore moved
# to (k + 1) / n of the way from its source to the middle of what it drives,
# in the band that holds most of that. The repair and the legalizer that
# follow take it from there.
source flow/supplies.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deint_slice"} {
    dict set slices [$inst getName] $inst
  }
}
set any_slice [lindex [dict values $slices] 0]
set slice_bottom [[$any_slice getBBox] yMin]
set slice_top    [[$any_slice getBBox] yMax]
# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
set ::slice_middle [expr {($slice_bottom + $slice_top) / 2}]
set ::north_y [expr {($slice_top + [$core yMax]) / 2 + round(3.0 * $units)}]
set ::south_y [expr {($slice_bottom + [$core yMin]) / 2 - round(3.0 * $units)}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# ============================================================================
# Core reset synchronizer
# ============================================================================

# The synchronizer goes to the middle of the south band, so that no reset
# chain runs more than half the strip. Left to the placer it sat at x = 927 um
# (run 13); from the west end the hops to slice 5 were 380 um (run 14,
# -1,475 ps).
set synchronizer_point [list [expr {([$core xMin] + [$core xMax]) / 2}] $::south_y]
set count 0
foreach inst [$block getInsts] {
  if {[string first "u_core_reset_sync/" [$inst getName]] != 0} continue
  set offset [expr {round(([string match DFF* [[$inst getMaster] getName]] ? 0.0 : 3.0) * $units)}]
  $inst setLocation [expr {[lindex $synchronizer_point 0] + $offset}] \
    [expr {[lindex $synchronizer_point 1] + $count * round(0.54 * $units)}]
  $inst setPlacementStatus PLACED
  incr count
}
if {$count == 0} {
  utl::error FLW 952 "no cells of u_core_reset_sync"
}

# ============================================================================
# Chains
# ============================================================================

# Driver of a net through buffers and inverters, with the cells passed
proc driver_through {net} {
  set passed {}
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![buffer_or_inverter $driver]} {
      return [list $driver $passed]
    }
    lappend passed $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list "NULL" $passed]
}

# Registers and pins that a net reaches through buffers and inverters, with a
# macro's pin at the pin. Scan inputs are left out.
proc load_points {net depth} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {$depth < 12 && [buffer_or_inverter $inst]} {
      set points [concat $points [load_points [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    } else {
      lappend points [centre $inst]
    }
  }
  return $points
}

# The chains of the registers whose names start with the prefix, each in
# order from its source, found by the connections between them
proc chains_of {prefix} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set next {}
  set heads {}
  foreach flop $flops {
    set driver [lindex [driver_through [[$flop findITerm D] getNet]] 0]
    if {$driver ne "NULL" && [lsearch -exact $flops $driver] >= 0} {
      dict set next $driver $flop
    } else {
      lappend heads $flop
    }
  }
  set chains {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

# The output inverter of a chain's last register, with the buffers before it
proc output_cells {prefix last} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} continue
    lassign [driver_through [[$inst findITerm A] getNet]] driver passed
    if {$driver eq $last} {
      return [concat [list $inst] $passed]
    }
  }
  return {}
}

# Buffers that a net reaches, through buffers
proc buffers_below {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 20 && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      set found [concat $found [buffers_below [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    }
  }
  return $found
}

# Moves one chain. Source and target are points, or empty to take the chain's
# own source and the middle of its loads. The inverter behind each stage goes
# next to it. The buffers that the placer's timing mode put between them would
# stay where the placer left them (run 13, step d, -644 ps), so they are removed, and
# the repair that follows buffers the nets again where they now run.
# A chain that ends at its target puts stage k of n at (k + 1) / n of the
# way; one that stops short of it, at (k + 1) / (n + 1), so that the last
# stage's wire to its loads is as long as each hop before it. A chain that
# starts at its source, at k / (n - 1), takes a crossing between the clocks
# on its first stage beside the driver.
proc move_chain {label prefix chain {source {}} {target {}} {short 0} {at_source 0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count [llength $chain]
  set last  [lindex $chain end]

  set output [output_cells $prefix $last]
  if {[llength $output] == 0} {
    utl::warn FLW 957 "chain $label: no output inverter behind its last stage"
  }
  set loads [load_points [[[expr {[llength $output] > 0 ? [lindex $output 0] : $last}] \
    findITerm [expr {[llength $output] > 0 ? "Y" : "QN"}]] getNet] 0]
  if {$target eq ""} {
    if {[llength $loads] == 0} {
      utl::error FLW 954 "chain $label drives nothing"
    }
    set x 0
    set y 0
    foreach point $loads {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set target [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  }
  if {$source eq ""} {
    set driver [lindex [driver_through [[[lindex $chain 0] findITerm D] getNet]] 0]
    if {$driver eq "NULL"} {
      utl::error FLW 953 "chain $label has no source"
    }
    set source [centre $driver]
  }
  lassign $source source_x source_y
  lassign $target target_x target_y
  set y [expr {$target_y > $::slice_middle ? $::north_y : $::south_y}]
  set offset [expr {$target_x >= $source_x ? round(2.0 * $units) : -round(2.0 * $units)}]

  set parts [expr {$short ? $count + 1 : $count}]
  if {$at_source && $count < 2} {
    utl::error FLW 950 "chain $label: a chain that starts at its source needs two stages"
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$at_source} {
      set x [expr {$source_x + $index * ($target_x - $source_x) / ($count - 1)}]
    } else {
      set x [expr {$source_x + ($index + 1) * ($target_x - $source_x) / $parts}]
    }
    set stage [lindex $chain $index]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    if {$index + 1 < $count} {
      set cells [lindex [driver_through [[[lindex $chain [expr {$index + 1}]] findITerm D] getNet]] 1]
    } else {
      set cells $output
    }
    foreach cell $cells {
      if {[regexp {^(INV|CKINV)} [[$cell getMaster] getName]]} {
        $cell setLocation [expr {$x + $offset}] $y
        $cell setPlacementStatus PLACED
      } else {
        lappend ::stale_buffers $cell
      }
    }
  }
  # So do the buffers behind the chain's output, which lead where the last
  # stage was before (run 13, step e, -438 ps into the counters).
  if {[llength $output] > 0} {
    set ::stale_buffers [concat $::stale_buffers [buffers_below [[[lindex $output 0] findITerm Y] getNet] 0]]
  }
  utl::info FLW 949 [format "chain %s: %d stages to (%.1f, %.1f) um, %d loads" $label $count \
    [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $y] [llength $loads]]
}

# Every chain of the stage instance with the prefix
proc move_chains {label prefix {source {}} {target {}} {short 0} {at_source 0}} {
  set chains [chains_of $prefix]
  if {[llength $chains] == 0} {
    utl::error FLW 948 "$label has no stages"
  }
  set index 0
  foreach chain $chains {
    move_chain ${label}_$index $prefix $chain $source $target $short $at_source
    incr index
  }
}

# ============================================================================
# Capture registers
# ============================================================================

# Each slice's status, credit and block flags are captured in a register next
# to the slice's pin, from which the chains towards the distributor and the
# counters start. Left to the placer, the conflict flag's capture register of
# slice 2 sat at the west end, about 700 um from its pin: the slice's own
# output path and 17 wire buffers in one cycle (run 25, -219.0 ps). Each goes
# to its pin, just outside the slice's edge.
set captured 0
set capture_inverters 0
foreach inst [$block getInsts] {
  if {![regexp {^g_capture\\?\[(\d+)\\?\]\.u_capture/} [$inst getName]]} continue
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set driver [lindex [driver_through [[$inst findITerm D] getNet]] 0]
  if {$driver eq "NULL" || ![[$driver getMaster] isBlock]} {
    utl::error FLW 946 "[$inst getName] is not driven by a slice's pin"
  }
  set pin ""
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 20} {incr step} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin $iterm
      }
    }
    if {$pin eq "" || [$pin getInst] eq $driver} break
    set net [[[$pin getInst] findITerm A] getNet]
    set pin ""
  }
  if {$pin eq ""} {
    utl::error FLW 945 "no slice pin found for [$inst getName]"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 > $::slice_middle ? $slice_top + round(1.08 * $units)
                                                                  : $slice_bottom - round(1.08 * $units)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr captured
  # Its output inverters go with it. Left where the placer put them for the
  # register's old place, the inverter of slice 2's conflict flag's capture
  # register stood away from the pin, and the path ran out to it through six
  # wire buffers and back through five (run 28; -217.6 ps in run 26).
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} continue
      if {![string match INV* [[$load getMaster] getName]]} continue
      $load setLocation $x $y
      $load setPlacementStatus PLACED
      incr capture_inverters
    }
  }
}
if {$captured == 0} {
  utl::error FLW 944 "no capture register of a slice"
}
utl::info FLW 943 "$captured capture registers and $capture_inverters of their output inverters set at their slices' pins"

set ::stale_buffers {}

# A slice's reset chain ends at its reset pin, which its view times against
# the slice's own first stage. The crossbar's local reset registers take the
# rest of the way (run 13, step d, -314 ps into u_slice_0/rst_n).
foreach name [lsort [dict keys $slices]] {
  set index [string map {u_slice_ ""} $name]
  set box [[[dict get $slices $name] findITerm rst_n] getBBox]
  move_chains slice_reset_$index "g_slice_reset\\\[$index\\\].u_slice_reset_stage/" $synchronizer_point \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set port 0} {$port < 4} {incr port} {
  move_chains port_reset_$port "g_port_reset\\\[$port\\\].u_port_reset_stage/" $synchronizer_point
}
move_chains register_reset "u_register_reset_stage/" $synchronizer_point
# The distributor's reset chain was left to the placer too, which put its last
# stage at the west end of the distributor, and the repair's buffer chain to
# its loads ran 420 um east and back: -473.9 ps into the broadcast's valid
# flags after the repair (run 19, step h).
move_chains distributor_reset "u_distributor_reset_stage/" $synchronizer_point

# Status and events, towards the counters and registers
foreach name [lsort [dict keys $slices]] {
  set index [string map {u_slice_ ""} $name]
  move_chains status_$index "g_capture\\\[$index\\\].u_status/"
}
move_chains events "u_events/"

# Enable and slice mask, from the register block to the distributor in three
# stages. Left to the placer, the stages stayed near the register block, and
# the broadcast's tready, which the mask enters, missed by 915.7 ps before the
# repair (run 19, step m). The first stage stands at the register block: with
# two stages, the first halfway along, the crossing from axil_clk ran through
# 12 wire buffers and missed setup by 85.5 ps on a trial top at the tree stage
# (run 29).
move_chains control "u_control/" {} {} 0 1

# The read progress of each slice runs from its capture buffer in the south
# band to the distributor's queue counts in the north band, up to 600 um, in
# one stage, and each slice's credits and block flags run from the slice to
# the distributor, up to 500 um, in one stage too. Without the placer's timing
# mode, these stages stayed next to their sources, and the whole way, with up
# to 60 buffers, fell in the cycle after them: -1,076.9 ps into the queue
# counts and -599.9 ps into the credits before the repair (run 19, step h).
# They go halfway.
move_chains read_progress "u_read_progress/" {} {} 1
foreach name [lsort [dict keys $slices]] {
  set index [string map {u_slice_ ""} $name]
  move_chains return_$index "g_capture\\\[$index\\\].u_return/" {} {} 1
}

# The buffers that the placer's timing mode put on the synchronizer's output
# lie where the stages were before, and go too.
foreach inst [$block getInsts] {
  if {[string first "u_core_reset_sync/" [$inst getName]] == 0 && [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
    set ::stale_buffers [concat $::stale_buffers [buffers_below [[$inst findITerm Y] getNet] 0]]
  }
}
# Each buffer's loads move to its input net.
set removed 0
foreach buffer [lsort -unique $::stale_buffers] {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 959 "$removed buffers removed from the chains"

# The scan chains were stitched before the stages moved, so they are stitched
# again by the new places.
source flow/deint/scan_order.tcl
estimate_parasitics -placement
