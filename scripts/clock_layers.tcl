# ----------------------------------------------------------------------------
# clock_layers.tcl  Routed clock wire length by layer
# ----------------------------------------------------------------------------

# openroad -no_init -exit, with CHECK_ODB (a routed database), CLOCK_PORTS and
# CLOCK_LAYERS (the trunk layers) in the environment. Exit 1 on a miss or on
# anything that cannot be read.

proc fail {text} {
  puts "FAIL  $text"
  puts "clock_layers: failed"
  exit 1
}

foreach name {CHECK_ODB CLOCK_PORTS CLOCK_LAYERS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  fail "no database at $::env(CHECK_ODB)"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_ODB) holds no block"
}
set units [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set trunk_share_target 95.0
set trunk_layers $::env(CLOCK_LAYERS)
foreach name $trunk_layers {
  if {[$tech findLayer $name] eq "NULL"} {
    fail "CLOCK_LAYERS names $name, which the technology does not have"
  }
}

# ============================================================================
# Clock network
# ============================================================================

# Cells that pass the clock on, and the pin that takes it
set tree_cells {BUF* INV* CKINV* HB* ICG*}

proc tree_cell {iterm} {
  global tree_cells
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 0
  }
  foreach pattern $tree_cells {
    if {[string match $pattern [$master getName]]} {
      if {[string match ICG* [$master getName]]} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
      }
      return [$iterm isInputSignal]
    }
  }
  return 0
}

# Register, latch and clock-gate clock pins carry USE CLOCK in the kit's LEF.
# SRAM and hard-block views do not, so any pin of a block on the tree is a sink.
proc sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]}]
}

# Nets from each clock port down through buffers, inverters and clock gates
set kind  [dict create]
set queue {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port not found or not connected"
  }
  lappend queue [$bterm getNet]
}
set others {}
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $kind [$net getName]]} continue

  set sinks   0
  set forward 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[tree_cell $iterm]} {
      incr forward
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {[sink $iterm]} {
      incr sinks
    } else {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend others [$bterm getName]
    }
  }

  if {$sinks} {
    dict set kind [$net getName] leaf
  } elseif {$forward} {
    dict set kind [$net getName] trunk
  } else {
    dict set kind [$net getName] other
  }
}

# ============================================================================
# Wire length by layer
# ============================================================================

# Centre-line length of each segment between successive points of a path.
# Virtual wires and patches carry no current, so they are not counted.
set decoder [odb::dbWireDecoder]

proc layer_lengths {wire} {
  global decoder
  set lengths [dict create]
  $decoder begin $wire
  set last    {}
  set virtual 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set last {}
        set virtual 0
      } \
      $odb::dbWireDecoder_VWIRE {
        set last {}
        set virtual 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && !$virtual} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr lengths [[$decoder getLayer] getName] $length
        }
        set last $point
      }
  }
  return $lengths
}

set totals    [dict create trunk {} leaf {} other {}]
set nets_of   [dict create trunk 0 leaf 0 other 0]
set unrouted  {}
dict for {name what} $kind {
  set net [$block findNet $name]
  dict incr nets_of $what
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  dict for {layer length} [layer_lengths $wire] {
    dict set totals $what $layer [expr {[dict exists $totals $what $layer] ? [dict get $totals $what $layer] + $length : $length}]
  }
}

# ============================================================================
# Report
# ============================================================================

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

proc sum {lengths} {
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  return $total
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

puts "Clock ports   $::env(CLOCK_PORTS)"
puts "Trunk layers  $trunk_layers"
puts [format "Nets          %d trunk, %d leaf, %d other" [dict get $nets_of trunk] [dict get $nets_of leaf] [dict get $nets_of other]]
puts ""
puts [format "%-8s %12s %8s %12s %8s" Layer "Trunk (um)" "Trunk %" "Leaf (um)" "Leaf %"]
puts [string repeat - 52]
set trunk_total [sum [dict get $totals trunk]]
set leaf_total  [sum [dict get $totals leaf]]
foreach layer $layers {
  set trunk [expr {[dict exists $totals trunk $layer] ? [dict get $totals trunk $layer] : 0}]
  set leaf  [expr {[dict exists $totals leaf $layer] ? [dict get $totals leaf $layer] : 0}]
  if {!$trunk && !$leaf} continue
  puts [format "%-8s %12.1f %8.1f %12.1f %8.1f" $layer [microns $trunk] \
    [expr {$trunk_total ? 100.0 * $trunk / $trunk_total : 0}] [microns $leaf] \
    [expr {$leaf_total ? 100.0 * $leaf / $leaf_total : 0}]]
}
puts [string repeat - 52]
puts [format "%-8s %12.1f %8s %12.1f %8s" Total [microns $trunk_total] "" [microns $leaf_total] ""]
if {[dict get $nets_of other]} {
  puts [format "Other clock nets hold %.1f um" [microns [sum [dict get $totals other]]]]
}
puts ""

# ============================================================================
# Verdict
# ============================================================================

set failures 0
if {[llength $others]} {
  puts "note  clock reaches pins that are neither tree cells nor sinks: [lrange $others 0 9]"
}
set missed {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $kind [$net getName]]} {
    lappend missed [$net getName]
  }
}
if {[llength $missed]} {
  puts "FAIL  [llength $missed] clock nets are not reached from $::env(CLOCK_PORTS): [lrange $missed 0 9]"
  incr failures
}
if {[llength $unrouted]} {
  puts "FAIL  [llength $unrouted] clock nets have no routed wire: [lrange $unrouted 0 9]"
  incr failures
}
if {$trunk_total == 0} {
  fail "no routed trunk wire found"
}
if {$leaf_total == 0} {
  puts "FAIL  no routed leaf wire found"
  incr failures
}

set on_layers 0
foreach layer $trunk_layers {
  if {[dict exists $totals trunk $layer]} {
    incr on_layers [dict get $totals trunk $layer]
  }
}
set share [expr {100.0 * $on_layers / $trunk_total}]
if {$share >= $trunk_share_target} {
  puts [format "pass  trunk on %s: %.1f%% (at least %.0f%%)" [join $trunk_layers ", "] $share $trunk_share_target]
} else {
  puts [format "FAIL  trunk on %s: %.1f%% (at least %.0f%%)" [join $trunk_layers ", "] $share $trunk_share_target]
  incr failures
}

if {$failures} {
  puts "clock_layers: $failures failed"
  exit 1
}
puts "clock_layers: all passed"
