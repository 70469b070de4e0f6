# ----------------------------------------------------------------------------
# floorplan.tcl  Slice row of the top
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Slices
# ============================================================================

# u_slice_0 is at the west end, next to the registers and the clock entry.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "deint_slice" && [regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set origins $::env(SLICE_ORIGINS)
if {[dict size $slices] != [llength $origins] / 2} {
  utl::error FLW 941 "found [dict size $slices] slices for [expr {[llength $origins] / 2}] places"
}

foreach index [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $index]
  set x [lindex $origins [expr {2 * $index}]]
  set y [lindex $origins [expr {2 * $index + 1}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# ============================================================================
# Checks
# ============================================================================

set core [$block getCoreArea]
set placed {}
foreach inst [dict values $slices] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || \
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 942 "slice [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]} {
      utl::error FLW 943 "slices [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Band regions
# ============================================================================

# Left free, the placer spread a capture buffer's read multiplexer 1 mm from
# its lane register (run 04). The stages of each band therefore get regions, which hold for global placement only: the legalizer
# stalled on them, so flow/deint/regions_off.tcl removes them before it runs.
#
# Each band is split in height. The half next to the slices holds the stages
# that serve one slice or one pair: the stream bus's pair stages in the north
# band, the capture buffers and the decoder buses' lane stages in the south
# band. The outer half, next to the pins, stays free for the stream's input
# stages and for each decoder port's logic, which run 08 found kept from its
# pins by full-height regions (-272.6 ps), and takes the reset stages on their
# way along the strip (flow/deint/stage_chains.tcl).
set units [$block getDbUnitsPerMicron]
set slice_bottom [[[dict get $slices 0] getBBox] yMin]
set slice_top    [[[dict get $slices 0] getBBox] yMax]
set halo         [expr {round(1.08 * $units)}]
set row_height   [expr {round(0.270 * $units)}]
set north_inner  [list [expr {$slice_top + $halo}] [expr {($slice_top + $halo + [$core yMax]) / 2}]]
set north_outer  [list [lindex $north_inner 1] [$core yMax]]
set south_inner  [list [expr {([$core yMin] + $slice_bottom - $halo) / 2}] [expr {$slice_bottom - $halo}]]
set south_outer  [list [$core yMin] [lindex $south_inner 0]]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A region on the site and row grid of the core, edges rounded inward, with
# the instances given
proc make_region {name left right bottom top instances} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set row   [expr {round(0.270 * [$block getDbUnitsPerMicron])}]
  set left   [expr {max([$core xMin], $left)}]
  set right  [expr {min([$core xMax], $right)}]
  set left   [expr {[$core xMin] + int(ceil(double($left - [$core xMin]) / $site)) * $site}]
  set right  [expr {[$core xMin] + int(floor(double($right - [$core xMin]) / $site)) * $site}]
  set bottom [expr {[$core yMin] + int(ceil(double($bottom - [$core yMin]) / $row)) * $row}]
  set top    [expr {[$core yMin] + int(floor(double($top - [$core yMin]) / $row)) * $row}]
  if {$right <= $left || $top <= $bottom} {
    utl::error FLW 947 "region $name is empty"
  }
  if {[llength $instances] == 0} {
    utl::error FLW 944 "region $name has no instance"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  utl::info FLW 945 [format "region %s: %d instances, x %.1f to %.1f um" $name [llength $instances] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}

# The crossbar keeps some registers of each slice, pair or port in vectors,
# whose bits are counted out here: the registers of group index in vectors
# of the given widths a group.
proc vector_instances {widths index} {
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_crossbar/([a-z_]+)\\\[(\d+)\\\]} [$inst getName] -> vector bit] && [dict exists $widths $vector]} {
      if {$bit / [dict get $widths $vector] == $index} {
        lappend instances $inst
      }
    }
  }
  return $instances
}

# A region of the instances whose names match one of the patterns, and of
# the instances given
proc band_region {name left right bottom top patterns {extra {}}} {
  set instances $extra
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend instances $inst
        break
      }
    }
  }
  make_region $name $left $right $bottom $top $instances
}

# Centres of the slices and of the pairs, in database units
set slice_centre {}
foreach index [lsort -integer [dict keys $slices]] {
  set box [[dict get $slices $index] getBBox]
  dict set slice_centre $index [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pair_count [expr {[dict size $slices] / 2}]

# ----------------------------------------------------------------------------
# Stages of a pair or a slice, next to the slices
# ----------------------------------------------------------------------------

# Each slice's write stage lies above its write port. Instance names keep
# the escaped brackets of the netlist.
set stage_width [microns 200.0]
foreach index [lsort -integer [dict keys $slices]] {
  set centre [dict get $slice_centre $index]
  band_region stream_slice_$index [expr {$centre - $stage_width / 2}] [expr {$centre + $stage_width / 2}] \
    {*}$north_inner [list [format {^u_distributor/g_stage\\\[%d\\\]\.} $index]]
}

set capture_width [microns 150.0]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set first  [expr {2 * $pair}]
  set second [expr {2 * $pair + 1}]

  # The pair's two capture buffers and its lane stages share one region, which
  # spans both slices.
  set left  [expr {[dict get $slice_centre $first] - $capture_width / 2}]
  set right [expr {[dict get $slice_centre $second] + $capture_width / 2}]
  band_region capture_pair_$pair $left $right {*}$south_inner \
    [list [format {^u_crossbar/g_pair\\\[%d\\\]\.} $pair] \
          [format {^u_crossbar/g_capture\\\[(%d|%d)\\\]\.} $first $second]] \
    [concat [vector_instances {lane_valid 4} $pair] \
            [vector_instances {rd_credit 2 beat_captured 2 block_finished 2 buffer_fill 8} $pair]]
}

# ----------------------------------------------------------------------------
# Decoder ports, next to their pins
# ----------------------------------------------------------------------------

# Each port's window of slots and its port registers sit above the port's
# pins in the outer half of the south band. Left free, the placer drew each
# window towards the lanes of one pair, up to 500 um from its pins (run 10).
# The crossbar keeps the ports' registers in vectors, whose bits are counted
# out here. The span a port is that of its pins (flow/deint/pins.tcl).
set port_span      [microns 150.0]
set allocator_span [microns 120.0]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set port_widths {read_pointer 5 out_valid 1 port_taken 1 port_block_out 1 start_pulse 1}
for {set port 0} {$port < 4} {incr port} {
  set members [vector_instances $port_widths $port]
  foreach inst [$block getInsts] {
    if {[regexp [format {^u_crossbar/g_port\\\[%d\\\]\.} $port] [$inst getName]]} {
      lappend members $inst
    }
  }
  set left [expr {$port < 2 ? $die_middle - $allocator_span / 2 - (2 - $port) * $port_span
                            : $die_middle + $allocator_span / 2 + ($port - 2) * $port_span}]
  make_region port_$port $left [expr {$left + $port_span}] {*}$south_outer $members
}

# The allocator grants the ports to blocks in all six capture buffers, and
# sits between ports 1 and 2. Left free once the ports were spread, it was
# drawn 300 um west and spread over 300 um, -130.6 ps on its own paths.
band_region allocator [expr {$die_middle - $allocator_span / 2}] [expr {$die_middle + $allocator_span / 2}] \
  {*}$south_outer [list {^u_allocator/}]

# The distributor, but for its write stages, sits under the stream pins in the
# outer half of the north band: the stream's input stage, the broadcast
# register after it, and the decision logic with each slice's credits and
# queue counts. Without a region the input stage went up to 130 um west of
# the pin window, over the pair stage of slices 2 and 3, so that the pins'
# wires, the broadcast and that pair's write buses met at the west end of the
# window: 14,900 of the 18,000 overflow that global routing listed lay in x
# 600 to 650 um (run 15). Without the placer's timing mode the decision logic
# spread along the band, each slice's counts drawn towards that slice: the
# abort flag into the slices' counts missed by 742.1 ps (run 19, step j). The
# span is 200 um, the stream pins' 120 um (flow/deint/pins.tcl) and room for
# the decision logic, 463 um2 beside the input stage's 269 um2.
set distributor_span [microns 200.0]
band_region distributor [expr {$die_middle - $distributor_span / 2}] [expr {$die_middle + $distributor_span / 2}] \
  {*}$north_outer [list {^u_distributor/(?!g_stage)}]

# ----------------------------------------------------------------------------
# Logic of each region
# ----------------------------------------------------------------------------

# The regions above hold registers, found by name. Left free, the logic
# between them gathered at the middle of the north band, away from the
# capture buffers and lanes it joins (run 13, step c, -462 ps). Each cell of the
# crossbar and distributor that feeds the registers of one region alone, through
# logic, joins that region.
proc sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}]
}

set owner {}
foreach group [$block getGroups] {
  set name [$group getName]
  set queue {}
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend queue $iterm
      }
    }
  }
  set seen {}
  while {[llength $queue] > 0} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $seen $inst] || [$inst getGroup] ne "NULL"} continue
      if {![regexp {^u_(crossbar|distributor)/} [$inst getName]]} continue
      # Synthesis left six registers of the capture buffers without a source
      # name, so that no region took them; one of slice 3 lay 250 um from
      # its region, on the lanes' worst path (run 19, step h). Such
      # a register joins the region that it feeds alone, and the walk stops
      # at it.
      if {[sequential $inst]} {
        if {[regexp {/_\d+_$} [$inst getName]] && ![[$inst getMaster] isBlock]} {
          dict set seen $inst 1
          dict lappend owner $inst $name
        }
        continue
      }
      dict set seen $inst 1
      dict lappend owner $inst $name
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
}

set joined {}
dict for {inst names} $owner {
  if {[llength $names] == 1} {
    [$block findGroup [lindex $names 0]] addInst $inst
    dict incr joined [lindex $names 0]
  }
}
dict for {name count} $joined {
  utl::info FLW 958 "region $name: $count cells of logic joined"
}

