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

set root [[[ord::get_db_block] findBTerm axil_clk] getNet]
set step 0
while {[set gap [worst_gap]] > 25.0} {
  if {$step == 40} {
    utl::warn FLW 954 [format "axil_clk still %.1f ps early after %d buffers" $gap $step]
    break
  }
  set net [[ord::get_db_block] findNet [$root getName]]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name axil_clk_delay_$step -net_name axil_clk_delayed_$step
  estimate_parasitics -placement
  incr step
}
utl::info FLW 955 [format "axil_clk root: %d delay buffers, gap %.1f ps" $step $gap]
