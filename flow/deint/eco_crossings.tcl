# ----------------------------------------------------------------------------
# eco_crossings.tcl  Crossing setup on the finished top, by threshold swaps
# ----------------------------------------------------------------------------

# Run by the Makefile's top-eco on the finishing stage's layout, netlist and
# parasitics (routed.odb, routed.sdc and routed.spef, links to the top's
# 6_final files). It writes the top's final layout, netlist and parasitics
# (6_final.odb, .def, .v, .sdc and .spef) into its own results folder.
#
# The repair of the routed top (flow/deint/eco.tcl) times the paths between
# clk and axil_clk on the routing estimate of the cells that it changes, and
# its hold repair may take setup down to 0 ps there. In run 30 the routing
# took the path from CTRL's mask into the control chain's first stage from
# +0.1 ps to -10.5 ps at SS, behind three hold buffers, which the same bit's
# path into its clk register for reads (ctrl_mask_taken) needs.
#
# Each cell on a crossing path that misses setup goes to the next faster
# threshold of its layout (R to L to SL), the slowest cell first. A swap is
# kept where the path's setup improves and hold through the cell stays at or
# above the margin at every corner, and undone otherwise. A threshold swap
# keeps the cell's layout and pins, so its place and wires stand: the layout
# is not routed again and the parasitics stay the finishing stage's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design routed.odb routed.sdc
source $::env(LEVEL_DIR)/late_repair.tcl

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/routed.spef
}

# The margins of the flow's repairs: hold as HOLD_SLACK_MARGIN (10 ps),
# setup at 0 ps as in flow/deint/eco.tcl
set hold_margin  10.0
set setup_margin 0.0

proc eco2_report {label} {
  utl::info FLW 931 [format "eco_crossings, %s: setup %.1f ps, hold %.1f ps" $label [eco_worst max] [eco_worst min]]
}

eco2_report "finished"
eco_crossings "finished"

# Crossing paths below the setup margin, one for each endpoint
proc eco2_failing {margin} {
  set paths {}
  foreach {launch capture} {clk axil_clk axil_clk clk} {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend paths $path
    }
  }
  return $paths
}

# Slacks, arrivals and delays of the timer's properties are in the
# libraries' unit, ps.

# Worst hold slack through a pin over the corners
proc eco2_hold_through {pin} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set found [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1]
    if {[llength $found] == 0} continue
    set worst [expr {min($worst, [get_property [lindex $found 0] slack])}]
  }
  return $worst
}

proc eco2_setup_to {pin} {
  set found [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $found] == 0} {
    utl::error FLW 932 "no setup path to [get_full_name $pin]"
  }
  return [get_property [lindex $found 0] slack]
}

# The next faster threshold of a cell's master, or "" where there is none
proc eco2_faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return ""
  }
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  if {[get_lib_cells -quiet */$base$next] eq ""} {
    return ""
  }
  return $base$next
}

# Cells of a path's data part, its endpoint's cell left out, with their
# delay at the path's corner, slowest first
proc eco2_path_cells {path} {
  set cells {}
  set previous ""
  set end_inst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {$inst ne $end_inst} {
        lappend cells [list $inst [get_full_name $pin] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 2 $cells]
}

set kept 0
set undone 0
for {set round 0} {$round < 3} {incr round} {
  set failing [eco2_failing $setup_margin]
  if {[llength $failing] == 0} break
  set changed 0
  foreach path $failing {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    foreach cell [eco2_path_cells $path] {
      lassign $cell inst_name out_name delay
      set slack [eco2_setup_to $end]
      if {$slack >= $setup_margin} break
      set inst [$::eco_block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set old [[$inst getMaster] getName]
      set new [eco2_faster $old]
      while {$new ne ""} {
        replace_cell $inst_name $new
        set after [eco2_setup_to $end]
        set hold [eco2_hold_through [get_pins $out_name]]
        if {$after > $slack && $hold >= $hold_margin} {
          utl::info FLW 933 [format "eco_crossings: %s %s to %s, setup at %s %.1f to %.1f ps, hold through it %.1f ps" \
            $inst_name $old $new $end_name $slack $after $hold]
          incr kept
          incr changed
          set old $new
          set slack $after
          if {$slack >= $setup_margin} break
          set new [eco2_faster $new]
        } else {
          replace_cell $inst_name $old
          utl::info FLW 934 [format "eco_crossings: %s left %s: setup at %s %.1f ps with %s, hold through it %.1f ps" \
            $inst_name $old $end_name $after $new $hold]
          incr undone
          break
        }
      }
    }
  }
  if {$changed == 0} break
}
utl::info FLW 935 "eco_crossings: $kept threshold swaps kept, $undone undone"
set left [eco2_failing $setup_margin]
foreach path $left {
  utl::warn FLW 936 [format "eco_crossings: setup %.1f ps left at %s" \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

eco2_report "swapped"
eco_crossings "swapped"

# ============================================================================
# Results, as the flow's final report writes them
# ============================================================================

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
# The constraints and the parasitics are the finishing stage's (above); the
# inputs are links, which are followed.
foreach kind {sdc spef} {
  exec cp -L $::env(RESULTS_DIR)/routed.$kind $::env(RESULTS_DIR)/6_final.$kind
}
