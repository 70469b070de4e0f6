# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains ordered by location
# ----------------------------------------------------------------------------

# SCAN_CHAINS maps each clock port to the scan port indices of its chains, so
# that no chain mixes clocks. Within a chain the flops of one clock net follow
# each other in rows, alternately east and west. SDFH has only QN, so every
# link inverts the shifted data.

set block [ord::get_db_block]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over bands of the given height, in the direction given by step
proc serpentine {flops band step} {
  set banded {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend banded [list [expr {$step * int(floor(double($y) / $band))}] $x $flop]
  }
  set ordered {}
  set reverse 0
  set rows [lsort -integer -unique [lmap entry $banded {lindex $entry 0}]]
  foreach row $rows {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $banded $row]]
    if {$reverse} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend ordered [lindex $entry 2]
    }
    set reverse [expr {!$reverse}]
  }
  return $ordered
}

# ============================================================================
# Flops by clock
# ============================================================================

set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_CHAINS) $clock]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops_of $clock $inst
}

# ============================================================================
# Chains
# ============================================================================

set units [$block getDbUnitsPerMicron]
set band  [expr {int(2.16 * $units)}]

dict for {clock ports} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 922 "no scan flop is clocked from $clock"
  }
  # Flops that share a clock net, behind one clock gate or on the free
  # branch, stay together, so that only the links between groups cross a
  # difference in clock arrival that needs hold buffers. The groups are dealt
  # to the chains from west to east.
  set members {}
  foreach flop [dict get $flops_of $clock] {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {net group} $members {
    set x 0
    foreach flop $group {
      incr x [lindex [centre $flop] 0]
    }
    lappend groups [list [expr {$x / [llength $group]}] $group]
  }
  set groups [lsort -integer -index 0 $groups]
  set count  [llength [dict get $flops_of $clock]]
  set chains [llength $ports]

  set chain_orders [lrepeat $chains {}]
  set dealt 0
  foreach entry $groups {
    set group [lindex $entry 1]
    set chain [expr {min($chains - 1, ($dealt + [llength $group] / 2) * $chains / $count)}]
    set step  [expr {[llength [lindex $chain_orders $chain]] == 0 ? -1 : 1}]
    lset chain_orders $chain [concat [lindex $chain_orders $chain] [serpentine $group $band $step]]
    incr dealt [llength $group]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $chain_orders $chain]
    if {[llength $order] == 0} {
      utl::error FLW 925 "scan chain $chain of $clock has no flop"
    }

    set port [lindex $ports $chain]
    set scan_input  [$block findBTerm "scan_in\[$port\]"]
    set scan_output [$block findBTerm "scan_out\[$port\]"]
    if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
      utl::error FLW 923 "no ports scan_in\[$port\] and scan_out\[$port\]"
    }

    # Links
    set previous [$scan_input getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The output port leaves its tie cell for the last flop of the chain.
    set old_net [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set sinks 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }

    utl::info FLW 924 "scan chain $port: clock $clock, [llength $order] flops"
  }
}
