# ----------------------------------------------------------------------------
# drive.tcl  Buffers behind flops with long nets; output port buffers at ports
# ----------------------------------------------------------------------------

# The placement repair paces the repeaters on a net by the strength of its
# driver. A flop's QN alone drove the 1 mm write broadcast through chains of
# BUFx2 every 15 um, 38 buffers at 34 ps each on the way to slice 0's write
# stage (-788.7 ps before and -409.7 ps after the setup repair, and 39,422
# buffers in all). With a BUFx6f behind each flop whose net spans more than
# 80 um, the repair put a strong buffer every 80 um or so there (+286.0 ps
# before the setup repair), and 17,798 buffers in all.
# The net takes a name apart from its buffer's: with a net and an instance of
# one name, sign-off's parasitic reader took the net's nodes (flop_drive1095:20)
# for pins of the buffer, and 632 nets had no full parasitics (run 23). The
# clock scripts name their nets apart for the same reason.
set block [ord::get_db_block]
set span_limit [expr {80 * [$block getDbUnitsPerMicron]}]
set buffered 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $span_limit} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::get_full_name [sta::find_pin [$iterm getName]]]
    }
  }
  if {[llength $loads] == 0} continue
  lassign [$inst getLocation] x y
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name flop_drive -net_name flop_drive_net
  incr buffered
}
utl::info FLW 940 "$buffered flops with a net over 80 um get an output buffer"

# ============================================================================
# Output port buffers at their ports
# ============================================================================

# The placement repair leaves a net that drives an output port as it is, so
# a port buffer that global placement put at the far end of its net drives
# the whole wire alone: the scan outputs' buffers stood at the slices' pins,
# up to 790 um from their ports on the west edge, with up to 4.2 ns of slew
# at the ports on the placement's estimate (run 28). Set at its port, the
# buffer's input net carries the wire, and the placement repair that follows
# paces it.
set core [$block getCoreArea]
set near_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set pin_box [$bterm getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) < $near_limit} continue
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 941 "$moved output port buffers set at their ports"
