# ----------------------------------------------------------------------------
# late_repair.tcl  Repairs on routing's parasitics
# ----------------------------------------------------------------------------

# Procedures sourced at global routing, ahead of its hold repair
# (flow/deint/pre_grt.tcl), and by the repair of the routed top
# (flow/deint/eco.tcl), each time on the parasitics at hand. The names that the
# procedures share are global, since the flow sources hooks inside a
# procedure.

source /opt/signoff/sdc.tcl
set ::eco_block [ord::get_db_block]
if {![info exists ::eco_touched_nets]} {
  set ::eco_touched_nets {}
}

# Worst slack over every path group, in ps
proc eco_worst {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}

# Worst slack of the crossings between clk and axil_clk, which carry the
# clocks' pin skew in their uncertainty (func.sdc)
proc eco_crossings {label} {
  set figures {}
  foreach {launch capture} {clk axil_clk axil_clk clk} {
    foreach delay {max min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                  -path_delay $delay -group_path_count 1]
      if {[llength $ends] == 0} {
        utl::error FLW 927 "no path from $launch to $capture"
      }
      set end [lindex $ends 0]
      lappend figures [format "%s to %s %s %.1f ps at %s" $launch $capture \
                         [dict get {max setup min hold} $delay] [get_property $end slack] \
                         [get_full_name [get_property $end endpoint]]]
    }
  }
  utl::info FLW 926 "crossings, $label: [join $figures {, }]"
}

# Hold buffers on paths that miss setup at the slow corner, where hold at
# the fast corner has room without them: the flow repaired hold on the
# placement's estimate, and the stream inputs carried nine hold buffers each,
# 480 ps at SS (run 25, -164.7 ps at s_axis_tdata[217]). A buffer goes where
# the hold slack through it is above the margin and a buffer's fast delay; the
# hold repair below mends what the estimate misses.
set ::eco_hold_room 35.0
proc eco_unhold {} {
  set removed 0
  for {set round 0} {$round < 12} {incr round} {
    # Hold buffers on a path below 0 with hold room through them, by name
    set candidates {}
    foreach inst [$::eco_block getInsts] {
      if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set pin [sta::find_pin [$output getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
      if {$setup eq "INF" || $hold eq "INF" || $setup >= 0.0 || $hold < $::eco_hold_room} continue
      dict set candidates [$inst getName] $inst
    }
    # The first of each chain of such buffers only, since the hold room
    # through the others goes with it
    set changed 0
    dict for {name inst} $candidates {
      set input [[$inst findITerm A] getNet]
      set first 1
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $candidates [[$iterm getInst] getName]]} {
          set first 0
        }
      }
      if {!$first} continue
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getBTerms]] > 0} continue
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      lappend ::eco_touched_nets [$input getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr changed
    }
    incr removed $changed
    utl::info FLW 919 [format "eco: round %d, %d hold buffers on paths below 0 with room, %d removed, setup %.1f ps, hold %.1f ps" \
      $round [dict size $candidates] $changed [eco_worst max] [eco_worst min]]
    if {$changed == 0} break
  }
  utl::info FLW 918 "eco: $removed hold buffers removed from paths that miss setup"
}

# ============================================================================
# axil_clk against clk at the register block
# ============================================================================

# Mean arrival at the register block's registers of a clock, in ps, at each
# corner
proc eco_block_latency {clock} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} {
    utl::error FLW 902 "no register of $clock has a clock arrival"
  }
  set sums {}
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if {![regexp {^(u_regs|u_counters)/} [sta::get_full_name $pin]]} continue
    dict for {corner seconds} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds}]
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 903 "no register of $clock in the register block"
  }
  return [dict map {corner total} $sums {expr {$total / $count * 1e12}}]
}

proc eco_gaps {} {
  set core [eco_block_latency clk]
  set axil [eco_block_latency axil_clk]
  set gaps {}
  dict for {corner value} $core {
    dict set gaps $corner [expr {$value - [dict get $axil $corner]}]
    utl::info FLW 904 [format "eco, register block, %s: clk %.1f ps, axil_clk %.1f ps" $corner $value [dict get $axil $corner]]
  }
  return $gaps
}

# The delay chain behind the port, in order from the port
proc eco_axil_chain {} {
  set chain {}
  set net [[$::eco_block findBTerm axil_clk] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match axil_clk_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# Delay of a buffer of the chain at each corner, in ps, from the arrivals at
# the chain's ends
proc eco_chain_delay {chain} {
  set first [sta::find_pin [[lindex $chain 0] getName]/A]
  set last  [sta::find_pin [[lindex $chain end] getName]/Y]
  sta::worst_slack_cmd max
  set from [::clock_arrival::at_vertex [lindex [$first vertices] 0] rise]
  set to   [::clock_arrival::at_vertex [lindex [$last vertices] 0] rise]
  set delay {}
  dict for {corner seconds} [dict get $to axil_clk] {
    dict set delay $corner [expr {($seconds - [dict get $from axil_clk $corner]) * 1e12 / [llength $chain]}]
  }
  return $delay
}

# The buffer next to the port goes first; its loads move to the port's net.
proc eco_remove_delay {count} {
  for {set step 0} {$step < $count} {incr step} {
    set root [[$::eco_block findBTerm axil_clk] getNet]
    set driver [lindex [eco_axil_chain] 0]
    if {$driver eq ""} {
      utl::error FLW 905 "no delay buffer left on the axil_clk port's net"
    }
    set output [[$driver findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $driver} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    utl::info FLW 906 "eco: [$driver getName] removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    lappend ::eco_touched_nets [$root getName]
  }
}

if {![info exists ::eco_delay_count]} {
  set ::eco_delay_count 0
}
proc eco_add_delay {count} {
  for {set step 0} {$step < $count} {incr step} {
    set root [[$::eco_block findBTerm axil_clk] getNet]
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name axil_clk_delay_eco_$::eco_delay_count -net_name axil_clk_delayed_eco_$::eco_delay_count
    incr ::eco_delay_count
    lappend ::eco_touched_nets [[[$::eco_block findBTerm axil_clk] getNet] getName]
  }
}

# axil_clk balanced to clk at the register block: the count of delay buffers
# that gives the smallest gap at the worse corner, from each corner's delay a
# buffer. A gap within the tolerance is left.
proc eco_axil_balance {tolerance} {
  set gaps [eco_gaps]
  set worst 0.0
  dict for {corner gap} $gaps {
    set worst [expr {max($worst, abs($gap))}]
  }
  if {$worst <= $tolerance} {
    utl::info FLW 921 [format "eco: axil_clk within %.1f ps of clk at the register block, left" $worst]
    return
  }
  set chain [eco_axil_chain]
  if {[llength $chain] == 0} {
    utl::error FLW 907 "no delay chain at the axil_clk port"
  }
  set per_buffer [eco_chain_delay $chain]
  set best 0
  set best_gap 1e9
  for {set change [expr {-[llength $chain]}]} {$change <= 20} {incr change} {
    set worse 0.0
    dict for {corner gap} $gaps {
      set worse [expr {max($worse, abs($gap - $change * [dict get $per_buffer $corner]))}]
    }
    if {$worse < $best_gap} {
      set best $change
      set best_gap $worse
    }
  }
  utl::info FLW 908 [format "eco: axil_clk chain of %d buffers, %s ps a buffer; change %+d for a gap of %.1f ps" \
    [llength $chain] [dict values [dict map {c v} $per_buffer {format %.1f $v}]] $best $best_gap]
  if {$best < 0} {
    eco_remove_delay [expr {-$best}]
  } elseif {$best > 0} {
    eco_add_delay $best
  }

}

# ============================================================================
# Clock pins over the clock slew limit
# ============================================================================

# The reset stages are set along the strip before the tree is built, and the
# tree builder hung some on a leaf whose other sinks lie 80 um away: 125.3 ps
# at the clock pin of a port's reset stage at TT (run 25, limit 60 ps). Each
# such sink gets a repeater halfway between its leaf buffer and itself.
set ::eco_clock_limit 50.0
proc eco_clock_repeaters {} {
  set far {}
  set worst 0.0
  foreach inst [$::eco_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::eco_clock_limit} {
      dict lappend far [[$iterm getNet] getName] $iterm
    }
  }
  # Slews are in ps: a worst below 1 would mean another unit.
  if {$worst < 1.0} {
    utl::error FLW 914 "clock pin slews read in an unexpected unit (worst $worst)"
  }
  set count 0
  dict for {name iterms} $far {
    set net [$::eco_block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 915 "clock net $name has no driver"
    }
    lassign [$driver getLocation] dx dy
    set sx 0
    set sy 0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
      lappend pins [sta::find_pin [$iterm getName]]
    }
    set x [expr {($dx + $sx / [llength $iterms]) / 2}]
    set y [expr {($dy + $sy / [llength $iterms]) / 2}]
    insert_buffer -net $name -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_slew_$count -net_name clk_slew_${count}_net
    lappend ::eco_touched_nets $name
    utl::info FLW 916 "eco: repeater on $name for [llength $iterms] clock pins"
    incr count
  }
  utl::info FLW 917 [format "eco: worst clock pin slew %.1f ps at the slow corner, %d repeaters" $worst $count]
}
