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

proc worst_gap {} {
  set core [block_latency clk]
  set axil [block_latency axil_clk]
  set gap -1e9
  dict for {corner value} $core {
    set gap [expr {max($gap, $value - [dict get $axil $corner])}]
    utl::info FLW 953 [format "register block, %s: clk %.1f ps, axil_clk %.1f ps" $corner $value [dict get $axil $corner]]
  }
  return $gap
}

# In a trial, the chain of delay buffers alone matched the fast corner and
# left axil_clk 210 ps late at SS behind the clk trunk, whose long wires change
# less from corner to corner than a buffer does. axil_clk therefore first runs
# through a copy of the buffers on the clock path of a register of the
# register block, trunk, tree and delay buffers, each of the same cell at the
# same place, so that its wires are as long; the chain below then makes up
# the rest.
set block [ord::get_db_block]
set root [[$block findBTerm axil_clk] getNet]
global clock_root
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
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [sta::find_pin [$iterm getName]]
  }
}
# Every buffer of the path but the last, whose place axil_clk's own tree takes
set net [$root getName]
set copied 0
foreach inst [lrange $trunk 0 end-1] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  insert_buffer -net $net -load_pins $loads -buffer_cell [[$inst getMaster] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name axil_clk_trunk_$copied -net_name axil_clk_trunk_$copied
  set net [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
  incr copied
}
estimate_parasitics -placement
utl::info FLW 966 "axil_clk through a copy of the $copied trunk buffers ahead of [$sample getName]"

# A chain sized by the gap goes in at once and is measured again. The first
# round assumes 30 ps a buffer, more than a buffer gives, so that the chain
# stays short of the target; later rounds use the delay the chain showed.
set inserted 0
set per_buffer 30.0
set gap [worst_gap]
for {set round 0} {$round < 4 && $gap > 25.0} {incr round} {
  set count [expr {max(1, min(150 - $inserted, int(floor($gap / $per_buffer))))}]
  if {$inserted + $count > 150} {
    break
  }
  for {set step 0} {$step < $count} {incr step} {
    set net [[ord::get_db_block] findNet [$root getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name axil_clk_delay_$inserted -net_name axil_clk_delayed_$inserted
    incr inserted
  }
  estimate_parasitics -placement
  set before $gap
  set gap [worst_gap]
  if {$before > $gap} {
    set per_buffer [expr {($before - $gap) / $count}]
  }
}
if {abs($gap) > 25.0} {
  utl::warn FLW 954 [format "axil_clk and clk %.1f ps apart after %d buffers" $gap $inserted]
}
utl::info FLW 955 [format "axil_clk root: %d delay buffers, gap %.1f ps" $inserted $gap]
