# ----------------------------------------------------------------------------
# post_cts.tcl  Slice clock taps of the top, on the built tree
# ----------------------------------------------------------------------------

# flow/deint/pre_cts.tcl took the slices' clock pins off the tree builder's
# sinks. A slice's port registers are clocked a slice latency L after its pin,
# which the slice's view gives (midway between its minimum and maximum clock
# tree path). Each slice now hangs on the register tree at a buffer near its
# pin that comes a little ahead of the mean arrival at the top's registers
# less L, at SS, and a chain at its tap makes up the rest.
source /opt/signoff/sdc.tcl

# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
global order latency slices pad_cell trunk_padded unit_registers leaf_units

set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set tap_cell   BUFx8_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

# ============================================================================
# Measures
# ============================================================================

# Slice latency L at a corner, in ps, from the slice's view
proc view_latency {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*$type\\s*;\[^v\]*values\\s*\\(\\s*\"(\[0-9.eE+-\]+)\"" $text -> value]} {
      utl::error FLW 974 "$lib_file has no $type"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# Mean arrival at the top's registers of clk, in ps, at each corner
proc register_mean {} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies clk]} {
    utl::error FLW 975 "no register of clk has a clock arrival"
  }
  set sums {}
  set count 0
  dict for {pin corners} [dict get $latencies clk] {
    dict for {corner seconds} $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $seconds}]
    }
    incr count
  }
  return [dict map {corner total} $sums {expr {$total / $count * 1e12}}]
}

# Arrival of clk at a pin, in ps, at each corner; with quiet set, nothing
# where clk does not reach
proc pin_arrival {name {quiet 0}} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 976 "no pin $name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    if {$quiet} {
      return {}
    }
    utl::error FLW 977 "clk does not reach $name"
  }
  return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e12}}]
}

# The net at a pin, which a new buffer drives. insert_buffer appends a number
# to the buffer and net names that it is given.
proc pin_net {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 970 "no net at $name"
  }
  return [[$iterm getNet] getName]
}

# ============================================================================
# Branches of the trunk
# ============================================================================

# flow/deint/pre_cts.tcl built the trunk, and the tree builder the trees below
# its leaves. A leaf drives clock gates and one buffer for its ungated
# registers, and each of these units has a tree of its own, whose depths
# differ. Delay buffers at the inputs of the early units bring each to the
# latest unit of its leaf, and at the inputs of the early leaves bring each
# to the latest leaf, at SS. A round measures every unit, pads all, and
# measures again.
set pad_cell BUFx4_ASAP7_75t_L

# Registers, clock gates and register buffers below a net, through the tree's
# buffers and inverters
proc branch_sinks {net} {
  set registers {}
  set units {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # Dummy loads of the tree builder clock nothing.
      if {[$master isBlock] || [string match clkload* [$inst getName]]} continue
      if {[string match ICG* [$master getName]] || [regexp {(^|/)clk_trunk_\S*_direct\d*$} [$inst getName]]} {
        lappend units $inst
        continue
      }
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 989 "no timing pin for [$iterm getName]"
      }
      lappend registers [sta::get_full_name $pin]
    }
  }
  return [list $registers $units]
}

proc unit_output {inst} {
  return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

proc unit_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Leaves, their units and each unit's registers
set leaves {}
foreach inst [$block getInsts] {
  # insert_buffer puts a buffer in the module of its loads, so a leaf's name
  # may carry a module's path.
  if {[regexp {(^|/)clk_trunk_(north|south)[we]{3}\d*$} [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 996 "no leaf of the clock trunk"
}
set leaf_units {}
set unit_leaf {}
set unit_registers {}
foreach leaf $leaves {
  lassign [branch_sinks [[$leaf findITerm Y] getNet]] registers members
  if {[llength $registers] > 0 || [llength $members] == 0} {
    utl::error FLW 997 "[$leaf getName]: [llength $registers] registers outside its units, [llength $members] units"
  }
  # A unit below another (a clock gate below the buffer of the ungated
  # registers) is a unit of the same leaf; one without registers of its own is
  # padded through those below it alone.
  set queue $members
  set members {}
  while {[llength $queue] > 0} {
    set unit [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [branch_sinks [unit_output $unit]] registers nested
    set queue [concat $queue $nested]
    if {[llength $registers] == 0} continue
    lappend members $unit
    dict set unit_leaf $unit $leaf
    dict set unit_registers $unit $registers
  }
  if {[llength $members] == 0} {
    utl::error FLW 998 "[$leaf getName]: no register below"
  }
  dict set leaf_units $leaf $members
}

# Mean arrival of each unit at SS, in ps
proc unit_means {} {
  global unit_registers
  set arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set arrival [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  set means {}
  dict for {unit registers} $unit_registers {
    set sum 0.0
    foreach name $registers {
      if {![dict exists $arrival $name]} {
        utl::error FLW 999 "clk does not reach $name"
      }
      set sum [expr {$sum + [dict get $arrival $name]}]
    }
    dict set means $unit [expr {$sum / [llength $registers]}]
  }
  return $means
}

# Delay buffers in front of an instance's clock input
set trunk_padded 0
proc pad_input {inst pin count} {
  global pad_cell trunk_padded
  set location [$inst getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  for {set step 0} {$step < $count} {incr step} {
    set net [[$inst findITerm $pin] getNet]
    insert_buffer -net [$net getName] -load_pins [get_pins [$inst getName]/$pin] -buffer_cell $pad_cell \
      -location [list $x $y] -buffer_name clk_pad_$trunk_padded -net_name clk_pad_${trunk_padded}_net
    incr trunk_padded
  }
}

proc report_units {label means} {
  global leaf_units
  set lowest 1e9
  set highest -1e9
  dict for {unit mean} $means {
    set lowest [expr {min($lowest, $mean)}]
    set highest [expr {max($highest, $mean)}]
  }
  utl::info FLW 987 [format "%s: %d units on %d leaves, unit means %.1f to %.1f ps at SS" $label \
    [dict size $means] [dict size $leaf_units] $lowest $highest]
  return [expr {$highest - $lowest}]
}

# A pad buffer gave 34 to 47 ps at SS in a first trial.
set per_buffer 35.0
set means [unit_means]
report_units "trunk built" $means
for {set round 0} {$round < 8} {incr round} {
  # Each round goes 80% of the way, since a chain cannot be shortened.
  set share 0.8
  set latest {}
  set overall -1e9
  dict for {leaf members} $leaf_units {
    set top -1e9
    foreach unit $members {
      set top [expr {max($top, [dict get $means $unit])}]
    }
    dict set latest $leaf $top
    set overall [expr {max($overall, $top)}]
  }
  set requests {}
  dict for {leaf members} $leaf_units {
    lappend requests $leaf A [expr {$overall - [dict get $latest $leaf]}]
    foreach unit $members {
      lappend requests $unit [unit_input $unit] [expr {[dict get $latest $leaf] - [dict get $means $unit]}]
    }
  }
  set inserted 0
  set before $means
  # A buffer gives 30 to 45 ps, so a unit ends within half of that of its
  # target.
  set counts {}
  foreach {inst pin gap} $requests {
    set count [expr {int(round($share * $gap / $per_buffer))}]
    if {$count > 0} {
      pad_input $inst $pin $count
      incr inserted $count
      dict set counts $inst $count
    }
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
  set means [unit_means]
  # The delay a buffer gave, from the units padded in leaves that were not
  set gained 0.0
  set counted 0
  dict for {inst count} $counts {
    if {[dict exists $means $inst] && ![dict exists $counts [dict get $unit_leaf $inst]]} {
      set gained [expr {$gained + [dict get $means $inst] - [dict get $before $inst]}]
      incr counted $count
    }
  }
  # A leaf drives its units without a tree, so a unit's pads also change its
  # neighbours' load. Measured on few buffers, a round read 5.0 ps a buffer,
  # and the next round's 542 buffers put the latest unit 330 ps later (run 23).
  # Pads gave 22.8 to 25.8 ps in the other rounds.
  if {$counted >= 10 && $gained > 0} {
    set per_buffer [expr {min(45.0, max(20.0, $gained / $counted))}]
  }
  report_units [format "padding round %d, %d buffers, %.1f ps a buffer" $round $inserted $per_buffer] $means
}
utl::info FLW 988 "trunk branches: $trunk_padded delay buffers"

# ============================================================================
# Slices and their latency
# ============================================================================

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deint_slice"} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      utl::error FLW 978 "[$inst getName]/clk is already connected"
    }
    set box [$pin getBBox]
    dict set slices [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set order [lsort [dict keys $slices]]

set latency {}
foreach corner {slow fast} {
  set file [lindex [glob -nocomplain $::env(SLICE_VIEWS)/deint_slice_$corner.lib] 0]
  if {$file eq ""} {
    utl::error FLW 980 "no slice view for corner $corner"
  }
  dict set latency $corner [view_latency $file]
}

proc report_branch {label} {
  global order latency
  set mean [register_mean]
  dict for {corner value} $mean {
    set line [format "%s, %s: registers %.1f ps, slice port registers" $label $corner $value]
    foreach name $order {
      set pin [dict get [pin_arrival $name/clk] $corner]
      append line [format " %.0f" [expr {$pin + [dict get $latency $corner]}]]
    }
    utl::info FLW 981 $line
  }
}

# ============================================================================
# Taps on the register tree
# ============================================================================

# Each slice hangs on the tree builder's buffer within 150 um of its clock pin
# (else up to 900 um) whose output, with the tap and a repeater every 100 um on
# the way to the pin, comes latest but still 10 ps ahead of the target. The
# slice then shares the trunk with the registers around it, so its clock
# follows theirs from corner to corner.
set tap_y [expr {[lindex [dict get $slices [lindex $order 0]] 1] + round(1.62 * $units)}]
set mean [dict get [register_mean] slow]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {![regexp {^(clkbuf|delaybuf|wire|clk_trunk|clk_pad)} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  # The trunk's chain from the pin to the middle (flow/deint/pre_cts.tcl) is
  # no net of the tree builder's and keeps the signal type that insert_buffer
  # gave it. Left out, it left only the leaves' buffers, at 1.22 ns and later
  # near slice 0, against a tap target of 978 ps (run 19, FLW-0985).
  if {[[$output getNet] getSigType] ne "CLOCK" && ![string match clk_trunk* [$inst getName]]} continue
  lappend tree_buffers $inst
}
foreach name $order {
  lassign [dict get $slices $name] pin_x pin_y
  set target [expr {$mean - [dict get $latency slow] - 10.0}]
  set best ""
  set best_arrival -1e9
  foreach reach {150.0 300.0 450.0 600.0 900.0} {
    foreach inst $tree_buffers {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$distance > round($reach * $units)} continue
      set arrivals [pin_arrival [$inst getName]/Y 1]
      if {$arrivals eq ""} continue
      # The tap and a repeater every 100 um take about 45 ps each at SS.
      set ready [expr {[dict get $arrivals slow] + 45.0 * (1 + int($distance / round(100.0 * $units)))}]
      if {$ready <= $target && $ready > $best_arrival} {
        set best $inst
        set best_arrival $ready
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 985 "no tree buffer near $name comes ahead of [format %.0f $target] ps"
  }
  set tree_net [[$best findITerm Y] getNet]
  [[$block findInst $name] findITerm clk] connect $tree_net
  estimate_parasitics -placement
  set index [string map {u_slice_ ""} $name]
  set box [$best getBBox]
  set core [$block getCoreArea]
  set from_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set from_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set distance [expr {abs($from_x - $pin_x) + abs($from_y - $pin_y)}]
  set hops [expr {int($distance / round(100.0 * $units))}]
  set net [$tree_net getName]
  utl::info FLW 986 [format "%s: tap from (%.1f, %.1f) to (%.1f, %.1f) um, %d repeaters" $name \
    [ord::dbu_to_microns $from_x] [ord::dbu_to_microns $from_y] [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] $hops]
  for {set hop 0} {$hop <= $hops} {incr hop} {
    # From the tree buffer along the band towards the pin, the last at the pin
    set fraction [expr {$hops == 0 ? 1.0 : double($hop) / $hops}]
    set x [expr {round($from_x + $fraction * ($pin_x - $from_x))}]
    set y [expr {$hop == 0 ? $from_y : $tap_y}]
    set buffer_name [expr {$hop == 0 ? "slice_clock_tap_$index" : "slice_clock_tap_${index}_$hop"}]
    insert_buffer -net $net -load_pins [get_pins $name/clk] -buffer_cell $tap_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set net [pin_net $name/clk]
  }
  utl::info FLW 979 [format "%s: tap on %s, %.0f ps at the pin expected, target %.0f ps" $name [$best getName] $best_arrival $target]
}
estimate_parasitics -placement
report_branch "slices tapped"

# ============================================================================
# Padding of each slice
# ============================================================================

# Each tap drives its slice's pin through a chain sized by the gap, measured
# again after each round, until the slice's port registers are within 10 ps
# of the top's registers at SS.
# The slices' pins are no registers, so the padding leaves the mean alone.
set mean [dict get [register_mean] slow]
foreach name $order {
  set index [string map {u_slice_ ""} $name]
  set tap_net [[[[$block findInst $name] findITerm clk] getNet] getName]
  set pin_x [ord::dbu_to_microns [lindex [dict get $slices $name] 0]]
  set padded 0
  set per_buffer 20.0
  for {set round 0} {$round < 5} {incr round} {
    set ready [expr {[dict get [pin_arrival $name/clk] slow] + [dict get $latency slow]}]
    set gap [expr {$mean - $ready}]
    if {$gap < 10.0} break
    # The first round goes 70% of the way, since a chain cannot be shortened.
    set share [expr {$round == 0 ? 0.7 : 1.0}]
    set count [expr {max(1, int(floor($share * $gap / $per_buffer)))}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -net $tap_net -load_pins [get_pins $name/clk] -buffer_cell $delay_cell \
        -location [list $pin_x [ord::dbu_to_microns $tap_y]] \
        -buffer_name slice_clock_pad_${index}_$padded -net_name slice_clock_pad_${index}_${padded}_net
      set tap_net [pin_net $name/clk]
      incr padded
    }
    estimate_parasitics -placement
    set after [expr {$mean - ([dict get [pin_arrival $name/clk] slow] + [dict get $latency slow])}]
    if {$gap > $after} {
      set per_buffer [expr {($gap - $after) / $count}]
    }
  }
  utl::info FLW 984 "$name: $padded delay buffers at its tap"
}
report_branch "slices padded"

# ============================================================================
# Repair after the tree
# ============================================================================

# After the tree, 991 endpoints missed setup by up to 213 ps, the worst on the
# stream input registers. A setup repair had brought the worst to -130 ps after
# about 8 minutes and was stopped (run 13). Only hold is repaired here.
set ::post_cts_repair_args {-hold}

# The hold repair may use the kit's hold buffers, HB1xp67 to HB4xp67, which
# the flow's list of cells not to use bars with the other xp cells. With
# BUFx2 alone it put 11,041 hold buffers in, 4,500 of them in 150 um of the
# north band at the stream pins, and global routing ended with an overflow of
# 18,603 there and over slice 3 (run 26; 8,385 and no overflow in run 25).
# HB4xp67 gives about 2.6 times the delay of BUFx2 at FF.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
