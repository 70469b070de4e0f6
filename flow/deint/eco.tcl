# ----------------------------------------------------------------------------
# eco.tcl  Repair of the routed top on its extracted parasitics
# ----------------------------------------------------------------------------

# Sourced as PRE_FINAL_REPORT_TCL (Makefile, TOP_FLOW), on the routed and
# filled layout, ahead of the final report, which extracts again and writes
# the layout, netlist and parasitics that sign-off reads. Each step works on
# the extracted wires, which the flow's repairs before routing only estimate:
#
# - axil_clk reached the register block 289 ps after clk at SS, 216 ps at TT
#   and 177 ps at FF on the routed layout of run 25, against a gap within
#   45 ps on the estimate after the tree. The chain of delay buffers at the
#   axil_clk port is shortened or lengthened to the smallest gap at the worse
#   corner.
# - Clock pins over the clock slew limit get a repeater.
# - Hold buffers come off paths that miss setup where hold has room without
#   them (flow/deint/unhold.tcl).
# - No design repair (below).
# - Setup is repaired by cell sizing and threshold swaps alone, which add no
#   cells. A threshold swap keeps the cell's layout, so its
#   place and wires stand.
# - Hold is repaired again, the scan inputs' first stages included
#   (below).
#
# Then the new and changed cells are legalised with every other cell locked,
# the touched nets lose their wires, and global and detailed routing run
# incrementally. Faults left by the router are logged for sign-off's routing
# check, and the stage fails on a net left unrouted. The figures before and
# after are logged (FLW-0901, FLW-0904), those of the clk and axil_clk
# crossings too (FLW-0926).

source $::env(LEVEL_DIR)/layer_rc.tcl
source $::env(LEVEL_DIR)/late_repair.tcl

utl::info FLW 900 "eco: repair of the routed top"

# ============================================================================
# Extracted parasitics
# ============================================================================

# Extraction in a session of its own: extraction in this one re-encodes the
# routed wires and drops their patches, which then miss from the GDS.
proc eco_extract {label} {
  set base $::env(RESULTS_DIR)/eco_extract_$label
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $base.tcl >& $base.log
  if {![file exists $base.spef]} {
    error "eco: the extraction wrote no parasitics (log in $base.log)"
  }
  # One reading a corner: read once, the fast corner's hold was off.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base.spef
  }
  file delete $base.odb $base.tcl $base.spef $base.log
}

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
eco_extract before

proc eco_slew_count {} {
  return [sta::max_slew_violation_count]
}

proc eco_report {label} {
  utl::info FLW 901 [format "eco, %s: setup %.1f ps, hold %.1f ps" $label [eco_worst max] [eco_worst min]]
}

eco_report "routed"
eco_crossings "routed"

# The incremental global routing follows the edits from here on. Fillers
# leave room for new cells.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
# The fillers' masters are taken from the layout, since the final stage's
# environment holds no FILL_CELLS (run 26).
set ::eco_fill_masters {}
foreach inst [$::eco_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    dict set ::eco_fill_masters $master 1
  }
}
if {[dict size $::eco_fill_masters] == 0} {
  utl::error FLW 924 "no filler in the routed layout"
}
remove_fillers
global_route -start_incremental

# Cells and nets that the stage adds, resizes or moves, by name
set ::eco_before {}
foreach inst [$::eco_block getInsts] {
  dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ============================================================================
# Repairs (flow/deint/late_repair.tcl)
# ============================================================================

set ::eco_touched_nets {}
eco_axil_balance 25.0
eco_clock_repeaters
eco_unhold

# No design repair here. On run 27's trial it took the pins over the slew
# limit from 3,318 to 187 with 1,936 buffers, but the 7,061 nets routed again
# in the dense bands came out longer: 3,976 pins over the limit and setup
# -456.5 ps after routing, with 652 faults that the router did not clear.
utl::info FLW 909 "eco: [eco_slew_count] pins over the slew limit, no design repair"

# Setup by sizing and threshold swaps, which keep the placement's cell count.
# Buffering would add cells and routing in the dense bands, and a pin swap
# would leave the cell's old wires on swapped pins, since only new, moved and
# resized cells are routed again below.
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -setup_margin 0
eco_report "sized"

# The scan inputs keep their hold check from here on. The func SDC cuts them,
# since they carry nothing in operation, so no repair of the flow saw the
# shift mode's hold at a chain's first stage: -176.7 ps at SS from
# scan_in[27] into the register block's first scan flop in run 26. The
# budgets of the scan inputs are the same in both SDCs, so the hold repair
# below mends the shift mode's first stages too.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

# Hold buffers as after the tree (flow/deint/post_cts.tcl)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The margin of the flow's hold repairs (HOLD_SLACK_MARGIN, 10 ps), which the
# final stage's environment no longer holds
repair_timing -hold -hold_margin 10
eco_report "repaired"
eco_crossings "repaired"

# ============================================================================
# Placement of new and changed cells
# ============================================================================

# The kit's threshold flavours of a cell differ only in the implant layer,
# so a cell that changed threshold alone counts as unchanged.
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

set changed {}
set locked 0
set swapped 0
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $::eco_before $name]
      && [lindex [dict get $::eco_before $name] 0] ne $master
      && [eco_footprint [lindex [dict get $::eco_before $name] 0]] eq [eco_footprint $master]} {
    dict set ::eco_before $name [list $master [lindex [dict get $::eco_before $name] 1]]
    incr swapped
  }
  if {[dict exists $::eco_before $name]
      && [lindex [dict get $::eco_before $name] 0] eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 911 "eco: [llength $changed] cells new or resized, $swapped threshold swaps in place, $locked cells locked"
detailed_placement
foreach inst [$::eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net of a new, resized or moved cell loses its wires and is routed
# again.
set nets [dict create]
foreach name $::eco_touched_nets {
  set net [$::eco_block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_before $name]
      && [dict get $::eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 912 "eco: [dict size $nets] nets to route again, $destroyed wires removed"

# ============================================================================
# Routing
# ============================================================================

# With nothing changed, the routing stands and only the fillers go back.
global_connect
# The detailed router can stop at a pin that has no access point on a net
# that was not touched (DRT-1231): in a first trial on the routed top of run
# 25, 15 minutes in, at the scan enable of a write stage's data flop. The
# wires of the nets of that cell and of the cells beside it then go too, and
# the router runs again. The pin is read from the stage's log.
proc eco_detailed_route {} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 10 -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set logs [glob -nocomplain $::env(LOG_DIR)/*.log]
    if {[llength $logs] == 0} {
      error "eco: DRT-1231 and no log to read the pin from"
    }
    set log [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $logs] end]
    set channel [open $log]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $found] == 0} {
      error "eco: DRT-1231 and no pin named in $log"
    }
    set pin [lindex $found end]
    set inst [$::eco_block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 at $pin, whose cell is not found"
    }
    set box [$inst getBBox]
    set reach [expr {round(1.0 * [$::eco_block getDbUnitsPerMicron])}]
    set cleared 0
    foreach other [$::eco_block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
          || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::warn FLW 922 "eco: no access point at $pin; $cleared wires around it removed, routing again"
    global_route -start_incremental
    global_route -end_incremental
  }
  error "eco: detailed routing stopped at pins without access after $attempt attempts"
}

if {[dict size $nets] > 0} {
  global_route -end_incremental
  eco_detailed_route
  # Faults left are counted here; sign-off's routing check judges them.
  set faults [detailed_route_num_drvs]
  if {$faults > 0} {
    utl::warn FLW 923 "eco: detailed routing left $faults faults"
  }
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
} else {
  global_route -end_incremental
  utl::info FLW 920 "eco: nothing changed, the routing stands"
}
write_db $::env(RESULTS_DIR)/eco_routed.odb
filler_placement [dict keys $::eco_fill_masters]
check_placement
global_connect

eco_extract after
utl::info FLW 913 "eco: [eco_slew_count] pins over the slew limit on the new wires"
eco_gaps
eco_report "rerouted"
eco_crossings "rerouted"
