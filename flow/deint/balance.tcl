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

# A chain sized by the gap goes in at once and is measured again. The first
# round assumes 30 ps a buffer, more than a buffer gives, so that the chain
# stays short of the target; later rounds use the delay the chain showed.
set root [[[ord::get_db_block] findBTerm axil_clk] getNet]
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
