# ----------------------------------------------------------------------------
# drive.tcl  Output buffers for flops that drive long nets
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
