# ----------------------------------------------------------------------------
# floorplan.tcl  SRAM columns, keep-outs and clock pin of the slice
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# ============================================================================
# SRAMs
# ============================================================================

# Bank b of side s is u_banks/u_sram_s<s>_b<b>/u_ram.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  if {![regexp {u_sram_s(\d)_b(\d)} [$inst getName] -> side bank]} {
    utl::error FLW 901 "SRAM [$inst getName] has no side and bank in its name"
  }
  dict set srams $side $bank $inst
}
if {[llength [dict keys $srams]] != 2} {
  utl::error FLW 902 "expected the SRAMs of two sides, found sides [dict keys $srams]"
}

set master       [[ord::get_db] findMaster fakeram7_128x64]
set sram_width   [microns [$master getWidth]]
set sram_height  [microns [$master getHeight]]

# ============================================================================
# Columns
# ============================================================================

# Banks 0 to 3 form the west pair and banks 4 to 7 the east pair. Within a
# pair, side 0 is mirrored (MY) so that both columns turn their pin edges to
# the channel between them, which holds the registers of those four banks.
set channel        15.0
set site_width     0.054
set row_pitch      2.16
set core_left      [microns [$core xMin]]
set core_right     [microns [$core xMax]]
set core_bottom    [microns [$core yMin]]
set core_top       [microns [$core yMax]]

# The banks of a column stand one cell row apart. Abutted, each bank's
# rd_out[0], 48 nm above its lower edge on M4, lay within the 72 nm that the
# bank below's M4 obstruction needs as wide metal, and the router kept that
# spacing fault at every joint (12, runs 07 to 11).
set bank_gap       0.27
set column_height  [expr {4 * $sram_height + 3 * $bank_gap}]

set west_side_0 $core_left
set west_side_1 [snap [expr {$west_side_0 + $sram_width + $channel}] $site_width]
set east_side_1 [snap [expr {$core_right - $sram_width}] $site_width]
if {$east_side_1 + $sram_width > $core_right} {
  set east_side_1 [expr {$east_side_1 - $site_width}]
}
set east_side_0 [snap [expr {$east_side_1 - $channel - $sram_width}] $site_width]

set column_x [dict create \
  0 [dict create 0 $west_side_0 1 $west_side_1] \
  1 [dict create 0 $east_side_0 1 $east_side_1]]
set column_orient [dict create 0 MY 1 R0]

# The write queue and bus registers sit north of the columns and the output
# stage south of them, so the north band takes the larger share.
set spare       [expr {$core_top - $core_bottom - $column_height}]
set column_base [expr {$core_bottom + [snap [expr {0.4 * $spare}] $row_pitch]}]

if {$east_side_0 - ($west_side_1 + $sram_width) < 2 * $channel} {
  utl::error FLW 903 "the core is too narrow for a centre between the SRAM pairs"
}

# Bank 0 of a pair is at the north end of its columns
foreach side {0 1} {
  foreach bank {0 1 2 3 4 5 6 7} {
    set inst  [dict get $srams $side $bank]
    set pair  [expr {$bank / 4}]
    set row   [expr {3 - $bank % 4}]
    set x     [dict get $column_x $pair $side]
    set y     [expr {$column_base + $row * ($sram_height + $bank_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $column_orient $side]
  }
}

# ============================================================================
# Clock pin
# ============================================================================

# clk enters at the middle of the north edge, where the top's trunk passes.
set die_middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
set clock_x    [expr {[snap [expr {$die_middle - 0.012}] 0.048] + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [microns [$die yMax]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# ============================================================================
# Checks
# ============================================================================

set placed {}
foreach inst [concat {*}[dict values [dict get $srams 0]] {*}[dict values [dict get $srams 1]]] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || \
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 904 "SRAM [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 905 "SRAMs [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
  $inst setPlacementStatus FIRM
}
