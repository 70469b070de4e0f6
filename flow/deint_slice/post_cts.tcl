# ----------------------------------------------------------------------------
# post_cts.tcl  Slice work on the built tree, ahead of timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# SRAM clock gates
# ============================================================================

# Each SRAM has its own clock gate, whose gated clock drives the SRAM's clock
# pin alone. The tree builder leaves the gate at the size synthesis gave it,
# and ICGx1 drove the SRAM's 25 fF pin with 402 ps of slew at SS after routing
# (run 09, electrical); ICGx5 still gave 64 to 69 ps against the clock limit
# of 60 (run 11). The gate takes the size of the strongest ICG.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
  utl::error FLW 961 "ICGx8DC_ASAP7_75t_R is not in the libraries"
}
set resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} continue
  set drives_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro} continue
  if {[$master getName] ne [$gate_master getName]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
if {$resized == 0} {
  utl::error FLW 962 "no clock gate drives an SRAM"
}
utl::info FLW 963 "$resized SRAM clock gates resized to [$gate_master getName]"

# ============================================================================
# Clock nets across SRAM columns
# ============================================================================

# A column blocks M1 to M4 over 87 um. Leaf nets whose sinks lay on both sides
# of one ran round it on M2 to M4, with up to 160 um of wire and 162 ps of
# clock slew at SS, and a net of the macro tree that crossed to a clock gate
# went round on M5 and M6 for 149 um (run 11). A sink across a column from its
# driver therefore moves to a net on its own side whose driver is of the same
# kind, under the same gate or port, with a clock arrival within 15 ps, and
# within 25 um of the sink. Where there is none, the driver is copied beside
# the sink, and a second round takes the copies' own inputs across. Without
# the reach, the clock gates of all eight SRAMs of a pair joined one leaf and
# their clock pins saw up to 110 ps of slew at SS.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box xMin]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] left bottom right top
    dict set columns $key [list $left [expr {min($bottom, [$box yMin])}] \
      $right [expr {max($top, [$box yMax])}]]
  } else {
    dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::sram_columns [dict values $columns]

proc across {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach column $::sram_columns {
    lassign $column left bottom right top
    if {min($x0, $x1) < $left && max($x0, $x1) > $right &&
        $y0 > $bottom && $y0 < $top && $y1 > $bottom && $y1 < $top} {
      return 1
    }
  }
  return 0
}

proc position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc tree_kind {inst} {
  foreach kind {BUF INV ICG} {
    if {[string match $kind* [[$inst getMaster] getName]]} {
      return $kind
    }
  }
  return ""
}

# The gate or port above a driver, through buffers and inverters
proc tree_root {inst} {
  while {[tree_kind $inst] in {BUF INV}} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    utl::error FLW 936 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_property $pin arrival_max_rise]
}

# Last-level nets: those with a register, SRAM or clock gate among their loads,
# whose clock pins carry USE CLOCK in the kit's LEF
proc last_level_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [tree_kind [$driver getInst]] eq ""} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" ||
                                     [[[$iterm getInst] getMaster] isBlock])} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

set moved      0
set copies     0
set host_reach [expr {25 * [$block getDbUnitsPerMicron]}]
foreach round {1 2} {
  set nets [last_level_nets]
  set drivers {}
  foreach net $nets {
    set inst [[$net getFirstOutput] getInst]
    lappend drivers [list $inst [tree_kind $inst] [tree_root $inst] \
      [position [$net getFirstOutput]] [arrival [$net getFirstOutput]]]
  }
  foreach net $nets entry $drivers {
    lassign $entry driver kind root place time
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [across $place [position $iterm]]} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue

    set x 0
    set y 0
    foreach iterm $far {
      lassign [position $iterm] sink_x sink_y
      set x [expr {$x + $sink_x / [llength $far]}]
      set y [expr {$y + $sink_y / [llength $far]}]
    }

    # Host net on the sinks' side
    set host "NULL"
    set best 1e12
    if {$kind ne "ICG"} {
      foreach other $drivers {
        lassign $other other_driver other_kind other_root other_place other_time
        if {$other_driver eq $driver || $other_kind ne $kind || $other_root ne $root} continue
        if {abs($other_time - $time) > 15 || [across $other_place [list $x $y]]} continue
        set unfit 0
        foreach iterm $far {
          lassign [position $iterm] sink_x sink_y
          set reach [expr {abs([lindex $other_place 0] - $sink_x) + abs([lindex $other_place 1] - $sink_y)}]
          if {$reach > $host_reach || [across $other_place [list $sink_x $sink_y]]} {
            set unfit 1
          }
        }
        if {$unfit} continue
        set distance [expr {abs([lindex $other_place 0] - $x) + abs([lindex $other_place 1] - $y)}]
        if {$distance < $best} {
          set best $distance
          set host [[output_of $other_driver] getNet]
        }
      }
    }

    # Copy of the driver beside the sinks
    if {$host eq "NULL"} {
      incr copies
      set copy [odb::dbInst_create $block [$driver getMaster] "clock_copy_$copies"]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set host [odb::dbNet_create $block "clock_copy_net_$copies"]
      $host setSigType CLOCK
      [output_of $copy] connect $host
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $host
      incr moved
    }
    utl::info FLW 937 "[llength $far] sinks of [$net getName] to [$host getName]"
  }
}
utl::info FLW 935 "$moved clock sinks across SRAM columns moved to nets on their side, $copies drivers copied"

# ============================================================================
# Hold margin at the SRAMs
# ============================================================================

# With 5 ps of margin in the flow, two SRAM data inputs missed hold by 2.4 ps
# at SS in sign-off after routing (run 09): the routed wires into the SRAMs'
# pin edge read later than the estimate. Raising the margin everywhere to
# 15 ps, or the hold uncertainty at the SRAMs' clock pins, put 7,000 scan paths
# into repair, so each SRAM input that has less than 15 ps of hold slack gets
# one buffer of its own ahead of the repair instead.
set sram_inputs {}
foreach pin [get_pins u_banks/u_sram_*/u_ram/*] {
  if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
    lappend sram_inputs $pin
  }
}
if {[llength $sram_inputs] == 0} {
  utl::error FLW 964 "no SRAM input pins found"
}
set short {}
foreach path [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max 15] {
  dict set short [get_full_name [get_property $path endpoint]] 1
}
set buffered 0
foreach name [dict keys $short] {
  incr buffered
  insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name sram_hold_$buffered -net_name sram_hold_net_$buffered
}
utl::info FLW 965 "[dict size $short] of [llength $sram_inputs] SRAM inputs buffered for hold"

# ============================================================================
# Timing repair
# ============================================================================

# Setup at the slow role, hold at the fast (flow/deint_slice/repair.tcl)
set ::repair_stage tree
source $::env(LEVEL_DIR)/repair.tcl
