# ----------------------------------------------------------------------------
# balance.tcl  axil_clk delayed to clk at the register block
# ----------------------------------------------------------------------------

# axil_clk has a short tree of its own, while clk reaches the register block at
# the end of the strip's tree. Paths between the two are timed at one core
# period, so buffers at the axil_clk root make up the difference, to within
# 50 ps at each corner.
source /opt/signoff/sdc.tcl

proc block_latency {clock} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} {
    utl::error FLW 951 "no register of $clock has a clock arrival"
  }
  set sums {}
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if {![regexp {^(u_regs|u_counters)/} [sta::get_full_name $pin]]} continue
    dict for {corner seconds} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $seconds}]
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 952 "no register of $clock in the register block"
  }
  set means {}
  dict for {corner total} $sums {
    dict set means $corner [expr {$total / $count * 1e12}]
  }
  return $means
}

# clk less axil_clk at the register block, in ps, at each corner
proc corner_gaps {} {
  set core [block_latency clk]
  set axil [block_latency axil_clk]
  set gaps {}
  dict for {corner value} $core {
    dict set gaps $corner [expr {$value - [dict get $axil $corner]}]
    utl::info FLW 953 [format "register block, %s: clk %.1f ps, axil_clk %.1f ps" $corner $value [dict get $axil $corner]]
  }
  return $gaps
}

# In a trial, the chain of delay buffers alone matched the fast corner and
# left axil_clk 210 ps late at SS behind the clk trunk, whose long wires change
# less from corner to corner than a buffer does. axil_clk therefore first runs
# through a copy of the buffers on the clock path of a register of the
# register block, trunk, tree and delay buffers, each of the same cell at the
# same place, so that its wires are as long; the chain below then makes up
# the rest.
global clock_root delay_count
set block [ord::get_db_block]
set axil_root [[$block findBTerm axil_clk] getNet]
set clock_root [[$block findBTerm clk] getNet]

# The buffers and clock gates on the clock path of a register, from the clk
# port on; empty where the path starts elsewhere
proc trunk_path {inst} {
  global clock_root
  set trunk {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq [$clock_root getName]} {
      return $trunk
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set trunk [linsert $trunk 0 $driver]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return {}
}

# A register of clk without a clock gate on its path, else one with
set sample ""
foreach inst [$block getInsts] {
  if {[regexp {^(u_regs|u_counters)/} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set path [trunk_path $inst]
    if {[llength $path] == 0} continue
    set gated 0
    foreach driver $path {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
      }
    }
    if {$sample eq "" || !$gated} {
      set sample $inst
      set trunk $path
    }
    if {!$gated} break
  }
}
if {$sample eq ""} {
  utl::error FLW 956 "no register of the register block hangs on the clk trunk"
}
set loads {}
foreach iterm [$axil_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [sta::find_pin [$iterm getName]]
  }
}
# Every buffer of the path but the last, whose place axil_clk's own tree takes
set net [$axil_root getName]
set copied 0
foreach inst [lrange $trunk 0 end-1] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  insert_buffer -net $net -load_pins $loads -buffer_cell [[$inst getMaster] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name axil_clk_trunk_$copied -net_name axil_clk_trunk_${copied}_net
  set net [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
  incr copied
}
estimate_parasitics -placement
utl::info FLW 966 "axil_clk through a copy of the $copied trunk buffers ahead of [$sample getName]"

# A chain of delay buffers makes up the rest. A buffer's delay grows more
# from FF to SS than the trunk's long wires do: a chain that stopped once
# axil_clk was no longer early at either corner left it 79.4 ps late at SS
# and 21.2 ps early at FF (run 21). The chain's length is therefore chosen for
# the smallest of the larger gap of the two corners, from each corner's
# measured delay a buffer. The first round goes in at 30 ps a buffer, more
# than a buffer gives, and the later rounds add or take away buffers.
# insert_buffer can leave the port on a new net, so the root net is looked
# up from the port each time.
proc axil_port_net {} {
  return [[[ord::get_db_block] findBTerm axil_clk] getNet]
}

proc add_delay {count} {
  global delay_count
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -net [[axil_port_net] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name axil_clk_delay_$delay_count -net_name axil_clk_delayed_$delay_count
    incr delay_count
  }
}

# The buffer next to the port goes first; its loads move to the port's net.
proc remove_delay {count} {
  global delay_count
  for {set step 0} {$step < $count} {incr step} {
    set root [axil_port_net]
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [string match axil_clk_delay_* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 957 "no delay buffer on the axil_clk port's net"
    }
    set output [[$driver findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $driver} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    incr delay_count -1
  }
}

proc larger_gap {gaps} {
  set worst 0.0
  dict for {corner gap} $gaps {
    set worst [expr {max($worst, abs($gap))}]
  }
  return $worst
}

set delay_count 0
set gaps [corner_gaps]
set smaller 1e9
dict for {corner gap} $gaps {
  set smaller [expr {min($smaller, $gap)}]
}
set per_buffer {}
if {$smaller > 25.0} {
  set count [expr {max(1, min(150, int(floor($smaller / 30.0))))}]
  add_delay $count
  estimate_parasitics -placement
  set after [corner_gaps]
  dict for {corner gap} $gaps {
    dict set per_buffer $corner [expr {max(1.0, ($gap - [dict get $after $corner]) / $count)}]
  }
  set gaps $after
}
for {set round 0} {$round < 3 && [dict size $per_buffer] > 0} {incr round} {
  set best 0
  set best_gap [larger_gap $gaps]
  for {set change [expr {-$delay_count}]} {$delay_count + $change <= 150} {incr change} {
    set predicted {}
    dict for {corner gap} $gaps {
      dict set predicted $corner [expr {$gap - $change * [dict get $per_buffer $corner]}]
    }
    if {[larger_gap $predicted] < $best_gap} {
      set best $change
      set best_gap [larger_gap $predicted]
    }
  }
  if {$best == 0} break
  if {$best > 0} {
    add_delay $best
  } elseif {[catch {remove_delay [expr {-$best}]} message]} {
    utl::warn FLW 958 "axil_clk chain not shortened: $message"
    break
  }
  estimate_parasitics -placement
  set after [corner_gaps]
  dict for {corner gap} $gaps {
    set moved [expr {($gap - [dict get $after $corner]) / $best}]
    if {$moved > 1.0} {
      dict set per_buffer $corner $moved
    }
  }
  set gaps $after
}
set gap [larger_gap $gaps]
if {$gap > 50.0} {
  utl::warn FLW 954 [format "axil_clk and clk %.1f ps apart after %d buffers" $gap $delay_count]
}
utl::info FLW 955 [format "axil_clk root: %d delay buffers, larger gap %.1f ps" $delay_count $gap]
