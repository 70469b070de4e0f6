# ----------------------------------------------------------------------------
# eco.tcl  Threshold swap on the routed slice, ahead of the final report
# ----------------------------------------------------------------------------

# Sourced as PRE_FINAL_REPORT_TCL, on the routed and filled layout. Sign-off
# reads setup about 5.5 ps worse than the flow does (run 18: +1.2 ps at global
# routing in the flow, -4.3 ps in sign-off, into the SRAM address of bank
# s0_b2), so the paths below a margin are made faster here.
#
# The kit's three thresholds of a cell share one layout: only the implant
# layer differs, so a swap from RVT to LVT or from LVT to SLVT moves no pin and
# the routing stands. Each round swaps the logic cells on the worst path of
# every endpoint below the margin one threshold down, and times again.
#
# A cell is left alone if it is a register, an SRAM, a clock gate, on a clock
# net, or on a path from an input port or to an output port: the slice's
# timing views hold only the port paths, so the views stay as they are and the
# top is timed on the same arcs. The margin, the number of rounds and the swaps
# are logged, and the stage fails if a swap cannot be made.

utl::info FLW 990 "eco: threshold swap on paths below the setup margin"

set ::eco_margin 12.0
set ::eco_rounds 8

# Extraction in a session of its own: extraction in this one re-encodes the
# routed wires and drops their patches, which then miss from the GDS (five M2
# patches at flops in the first trial). The final report extracts again and
# writes the parasitics that the views and sign-off read.
set ::eco_base $::env(RESULTS_DIR)/eco_extract
write_db $::eco_base.odb
set script [open $::eco_base.tcl w]
puts $script "read_db $::eco_base.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $::eco_base.spef"
close $script
exec $::env(OPENROAD_EXE) -no_init -exit $::eco_base.tcl >& $::eco_base.log
if {![file exists $::eco_base.spef]} {
  error "eco: the extraction wrote no parasitics (log in $::eco_base.log)"
}
read_spef $::eco_base.spef
file delete $::eco_base.odb $::eco_base.tcl $::eco_base.spef $::eco_base.log
set_propagated_clock [all_clocks]

# Cells whose delay enters a port path
proc eco_port_cells {} {
  set cells [dict create]
  foreach cell [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] {
    dict set cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
    dict set cells [get_full_name $cell] 1
  }
  utl::info FLW 995 "eco: [dict size $cells] cells on port paths are left alone"
  return $cells
}

proc eco_faster {master} {
  if {[regexp {^(.*)_R$} $master -> stem]} {
    return ${stem}_L
  }
  if {[regexp {^(.*)_L$} $master -> stem]} {
    return ${stem}_SL
  }
  return ""
}

proc eco_worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco: no $delay path found"
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_swap {} {
  set skip [eco_port_cells]
  set swaps 0
  utl::info FLW 991 [format "eco: before, setup %.1f ps, hold %.1f ps" [eco_worst max] [eco_worst min]]
  for {set round 1} {$round <= $::eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $::eco_margin]
    if {[llength $paths] == 0} {
      break
    }
    set done [dict create]
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $done $name] || [dict exists $skip $name]} {
          continue
        }
        dict set done $name 1
        set db_master [[sta::sta_to_db_inst $inst] getMaster]
        if {[$db_master isSequential] || [$db_master isBlock] || [regexp {^ICG} [$db_master getName]]} {
          continue
        }
        set master [$db_master getName]
        set faster [eco_faster $master]
        if {$faster eq ""} {
          continue
        }
        set odb_master [[ord::get_db] findMaster $faster]
        if {$odb_master eq "NULL"} {
          error "eco: $faster, the faster twin of $master, is not in the libraries"
        }
        replace_cell $inst $faster
        utl::info FLW 992 "eco: round $round $name $master -> $faster"
        incr changed
        incr swaps
      }
    }
    utl::info FLW 993 [format "eco: round %d, %d endpoints below %.1f ps, %d swaps, setup now %.1f ps" \
                         $round [llength $paths] $::eco_margin $changed [eco_worst max]]
    if {$changed == 0} {
      break
    }
  }
  utl::info FLW 994 [format "eco: after %d swaps, setup %.1f ps, hold %.1f ps" $swaps \
                       [eco_worst max] [eco_worst min]]
}

eco_swap
