# ----------------------------------------------------------------------------
# pdn_check.tcl  Supply pins on their nets once the grid is built
# ----------------------------------------------------------------------------

# The grid's own continuity is checked by scripts/check_floorplan.tcl and by
# sign-off, since check_power_grid takes minutes on these levels.
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      utl::warn FLW 931 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 932 "$loose supply pins are not connected"
}
