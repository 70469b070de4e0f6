# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed slice against its floorplan and scan targets
# ----------------------------------------------------------------------------

# Run in the slice's flow environment (make check-floorplan) on the database
# named by CHECK_ODB. Each line says pass or FAIL, and any FAIL ends with exit 1.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}]
}

# ============================================================================
# Targets
# ============================================================================

set utilization_target    52.0
set utilization_tolerance 2.0
set channel_target        15.0
set channel_tolerance     1.0
set halo                  1.08
set signal_layers         {M2 M6}
set clock_layers          {M5 M6}
set chains_per_clock      [dict create clk 4]

set sides [dict create \
  north {clk rst_n test_mode scan_en scan_in* scan_out* wr_* sts_*} \
  south {rd_* blk_*}]

# ============================================================================
# Utilization
# ============================================================================

# Cells, taps and macros over the core, as sign-off counts it
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (target %.0f%% within %.0f points)" $utilization $utilization_target $utilization_tolerance]

# ============================================================================
# SRAMs
# ============================================================================

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && \
      [regexp {u_sram_s(\d)_b(\d)} [$inst getName] -> side bank]} {
    dict set srams $side $bank $inst
  }
}
set count [llength [concat {*}[lmap side [dict keys $srams] {dict keys [dict get $srams $side]}]]]
verdict [expr {$count == 16}] "16 SRAMs found by name ($count)"

# Legal place, orientation and supplies
set grid [expr {int(round(0.001 * [$block getDbUnitsPerMicron]))}]
set placed {}
set faults [dict create fixed {} inside {} grid {} overlap {} orient {} facing {} supply {}]
foreach side [dict keys $srams] {
  foreach bank [dict keys [dict get $srams $side]] {
    set inst [dict get $srams $side $bank]
    set box  [$inst getBBox]
    set name "s${side}_b${bank}"
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      dict lappend faults fixed $name
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || \
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      dict lappend faults inside $name
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      dict lappend faults grid $name
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
        dict lappend faults overlap $name
      }
    }
    lappend placed $inst

    # Side 0 is mirrored so that both columns of a pair face their channel
    if {[$inst getOrient] ne [expr {$side == 0 ? "MY" : "R0"}]} {
      dict lappend faults orient "$name [$inst getOrient]"
    }
    set pin_box [[$inst findITerm {addr_in[0]}] getBBox]
    set toward_east [expr {[$pin_box xMin] + [$pin_box xMax] > [$box xMin] + [$box xMax]}]
    if {$toward_east != ($side == 0)} {
      dict lappend faults facing $name
    }

    foreach pin {VDD VSS} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $pin} {
        dict lappend faults supply "$name/$pin"
      }
    }
  }
}
foreach {fault text} {
  fixed   "SRAMs fixed"
  inside  "SRAMs inside the core"
  grid    "SRAMs on the manufacturing grid"
  overlap "SRAMs apart"
  orient  "side 0 in MY and side 1 in R0"
  facing  "SRAM pin edges toward the channels"
  supply  "SRAM supply pins on VDD and VSS"
} {
  set offenders [dict get $faults $fault]
  verdict [expr {[llength $offenders] == 0}] "$text[expr {[llength $offenders] ? " (not: $offenders)" : ""}]"
}

# Columns and channels: banks 0 to 3 in the west pair, 4 to 7 in the east
foreach pair {0 1} {
  set lowest [expr {4 * $pair}]
  set west_column [dict get $srams 0 $lowest]
  set east_column [dict get $srams 1 $lowest]
  set channel [microns [expr {[[$east_column getBBox] xMin] - [[$west_column getBBox] xMax]}]]
  verdict [expr {abs($channel - $channel_target) <= $channel_tolerance}] \
    [format "pair %d channel %.2f um (target %.0f within %.0f)" $pair $channel $channel_target $channel_tolerance]
  foreach side {0 1} {
    set x [[[dict get $srams $side $lowest] getBBox] xMin]
    set aligned 1
    foreach bank [lrange {0 1 2 3 4 5 6 7} $lowest [expr {$lowest + 3}]] {
      if {[[[dict get $srams $side $bank] getBBox] xMin] != $x} {
        set aligned 0
      }
    }
    verdict $aligned "pair $pair side $side stands in one column"
  }
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin on a net of its kind, and every supply net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
    }
  }
}
verdict [expr {$loose == 0}] "every supply pin on its net ($loose loose)"

# Before legalization the cells sit off the rails, so only the grid and the
# macro pins are traced then, and the cells' pins once they are on rows.
set on_rows 1
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getType] eq "CORE" && ([lindex [$cell getOrigin] 1] - [[$block getCoreArea] yMin]) % $row_pitch} {
    set on_rows 0
    break
  }
}
foreach net {VDD VSS} {
  if {$on_rows} {
    set grid_fault [catch {check_power_grid -net $net} message]
    set what "$net grid reaches every pin"
  } else {
    set grid_fault [catch {check_power_grid -net $net -floorplanning} message]
    set what "$net grid in one piece, with the SRAM pins"
  }
  verdict [expr {!$grid_fault}] "$what[expr {$grid_fault ? " ($message)" : ""}]"
}

# ============================================================================
# Keep-outs
# ============================================================================

# No row within the halo of an SRAM, and no cell once the placement is legal.
# Global placement leaves cells off the rows, so its cells are not counted.
set units   [$block getDbUnitsPerMicron]
set margin  [expr {int(round($halo * $units)) - 1}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getType] eq "CORE" && ([lindex [$cell getOrigin] 1] - [$core yMin]) % $row_height} {
    set legal 0
    break
  }
}
set rows_in_halo  0
set cells_in_halo 0
foreach inst $placed {
  set box [$inst getBBox]
  set left   [expr {[$box xMin] - $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set right  [expr {[$box xMax] + $margin}]
  set top    [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $left $bottom $right $top]} {
      incr rows_in_halo
    }
  }
  if {!$legal} continue
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] eq "BLOCK" || ![$cell isPlaced]} continue
    if {[overlaps [$cell getBBox] $left $bottom $right $top]} {
      incr cells_in_halo
    }
  }
}
verdict [expr {$rows_in_halo == 0}] "no row within $halo um of an SRAM ($rows_in_halo)"
if {$legal} {
  verdict [expr {$cells_in_halo == 0}] "no cell within $halo um of an SRAM ($cells_in_halo)"
} else {
  puts "note  cells are not legalized yet, so only the rows hold the keep-outs"
}

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]
foreach side {north south} {
  set wrong {}
  foreach pattern [dict get $sides $side] {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set box [$bterm getBBox]
      set edge [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      if {[$bterm getFirstPinPlacementStatus] eq "NONE" || !$edge} {
        lappend wrong [$bterm getName]
      }
    }
  }
  verdict [expr {[llength $wrong] == 0}] "pins on the $side edge ([llength $wrong] elsewhere: [lrange $wrong 0 4])"
}

set clock_box [[$block findBTerm clk] getBBox]
set offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
verdict [expr {$offset < 1.0}] [format "clk at the middle of the north edge (%.2f um off)" $offset]

# Pins and grid within the routing layers
set top_layer [[[ord::get_db] getTech] findLayer [lindex $signal_layers 1]]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high [$net getName]
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "no pin or grid above [lindex $signal_layers 1] ([llength [lsort -unique $high]])"

# ============================================================================
# Flow settings
# ============================================================================

foreach {name expected} [list \
    MIN_ROUTING_LAYER     [lindex $signal_layers 0] \
    MAX_ROUTING_LAYER     [lindex $signal_layers 1] \
    MIN_CLK_ROUTING_LAYER [lindex $clock_layers 0] \
    MAX_CLK_ROUTING_LAYER [lindex $clock_layers 1]] {
  set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
  verdict [expr {$value eq $expected}] "$name $value (target $expected)"
}
set routing_top [$block getMaxRoutingLayer]
verdict [expr {$routing_top == [$top_layer getRoutingLevel]}] "database routes up to level $routing_top"

# ============================================================================
# Scan chains
# ============================================================================

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and the output port reached from a net through buffers and inverters
proc chain_sinks {net} {
  set found {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $visited $net] >= 0} continue
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
    lappend other_flops [$inst getName]
  }
}
verdict [expr {[llength $other_flops] == 0}] "every flop but the synchronizers is a scan flop ([llength $other_flops] others)"

set chains_of {}
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set ending ""
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set ending "[llength $sinks] links after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind what
    if {$kind eq "port"} {
      set ending $what
      break
    }
    if {[dict get $scan_flops $what]} {
      set ending "loop at [$what getName]"
      break
    }
    dict set scan_flops $what 1
    incr length
    lappend clocks [clock_root [$what findITerm CLK]]
    set net [[$what findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  verdict [expr {$ending eq "scan_out\[$index\]" && [llength $clocks] == 1}] \
    "chain $index: $length flops, clock $clocks, ends at $ending"
  if {[llength $clocks] == 1} {
    dict incr chains_of [lindex $clocks 0]
  }
  incr index
}

set unchained 0
dict for {flop on_chain} $scan_flops {
  if {!$on_chain} {
    incr unchained
  }
}
verdict [expr {$unchained == 0}] "every scan flop on a chain ($unchained off)"
dict for {clock expected} $chains_per_clock {
  set found [expr {[dict exists $chains_of $clock] ? [dict get $chains_of $clock] : 0}]
  verdict [expr {$found == $expected}] "$found chains on $clock (target $expected)"
}
set scan_setting [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]
set chain_count 0
dict for {clock ports} $scan_setting {
  incr chain_count [llength $ports]
}
verdict [expr {$chain_count == [tcl::mathop::+ {*}[dict values $chains_per_clock]]}] \
  "SCAN_CHAINS gives $chain_count chains"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
