# ----------------------------------------------------------------------------
# scan_order.tcl  Scan chains of the top, along the strip
# ----------------------------------------------------------------------------

# Ordered by rows, as in the slice (flow/scan_stitch.tcl), a chain of the top
# jumped from the end of one sparse row to the start of the next, up to 970 um
# (run 13), and SI is timed in operation too. Here the flops of each clock are
# cut into columns 20 um wide, taken west to east. Each column is walked by
# clock net, so that flops behind one gate stay together, and then south to
# north and back in turn. Each chain takes a run of whole columns.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set column_width [expr {round(20.0 * $units)}]

# Clock port that reaches a flop, through clock gates, buffers and inverters
proc clock_port {iterm} {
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
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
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

# The port buffer of a scan port: a buffer whose input (for scan_in) or output
# (for scan_out) is on the port's net, scan inputs that the stitching moves
# aside; or NULL
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return $inst
    }
  }
  return "NULL"
}

# The net that a chain starts from: the input buffer's output, else the port's
proc port_side_net {bterm} {
  set buffer [port_buffer $bterm]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }
  return [$bterm getNet]
}

# Whether every cell on a net is a tie cell
proc ties_only {net} {
  foreach iterm [$net getITerms] {
    if {![regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Order
# ============================================================================

set columns {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_CHAINS) $clock]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  set column [expr {([$box xMin] + [$box xMax]) / 2 / $column_width}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [[[$inst findITerm CLK] getNet] getName]
  dict lappend columns $clock [list $column $net $y $inst]
}

dict for {clock ports} $::env(SCAN_CHAINS) {
  if {![dict exists $columns $clock]} {
    utl::error FLW 922 "no scan flop is clocked from $clock"
  }
  set ordered {}
  set north 0
  set entries [dict get $columns $clock]
  foreach column [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]] {
    set members [lsearch -all -inline -index 0 $entries $column]
    set members [lsort -integer -index 2 [expr {$north ? "-decreasing" : "-increasing"}] $members]
    set members [lsort -index 1 $members]
    foreach entry $members {
      lappend ordered [lindex $entry 3]
    }
    set north [expr {!$north}]
  }

  # ==========================================================================
  # Links
  # ==========================================================================

  set chains [llength $ports]
  set count  [llength $ordered]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    if {$last < $first} {
      utl::error FLW 925 "scan chain $chain of $clock has no flop"
    }
    set port [lindex $ports $chain]
    set scan_input  [$block findBTerm "scan_in\[$port\]"]
    set scan_output [$block findBTerm "scan_out\[$port\]"]
    if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
      utl::error FLW 923 "no ports scan_in\[$port\] and scan_out\[$port\]"
    }

    # Stitched again after the port buffers (flow/deint/stage_chains.tcl), a
    # chain starts behind its input's buffer and ends ahead of its output's:
    # taken from the port nets, the axil_clk chain left scan_in[27] unbuffered
    # and its buffer without a load (run 23).
    set previous [port_side_net $scan_input]
    foreach flop [lrange $ordered $first $last] {
      set input [$flop findITerm SI]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The output port leaves its tie cell, or an earlier chain's last flop,
    # for the last flop of this chain.
    set output_buffer [port_buffer $scan_output]
    if {$output_buffer ne "NULL"} {
      set end [$output_buffer findITerm A]
      set old_net [$end getNet]
      $end disconnect
      $end connect $previous
    } else {
      set old_net [$scan_output getNet]
      $scan_output disconnect
      $scan_output connect $previous
    }
    # Only a tie cell is removed with a net left without loads.
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [ties_only $old_net]} {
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
    utl::info FLW 924 "scan chain $port: clock $clock, [expr {$last - $first + 1}] flops"
  }
}
