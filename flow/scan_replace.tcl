# ----------------------------------------------------------------------------
# scan_replace.tcl  Flops swapped for their scan twins
# ----------------------------------------------------------------------------

# scan_replace stops on this kit, so the swap is made in the database. Every
# DFFHQN becomes the SDFH of its drive and threshold, with SE on scan_en and SI
# left for the stitch after global placement. The reset synchronizers stay
# off the chains, so that no chain passes through a first stage.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} continue
  if {[string match *_reset_sync* [$inst getName]]} continue

  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${threshold}]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $master_name"
  }

  # Same name and nets, new master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    utl::info FLW 912 "not on a chain: [$inst getName] ([[$inst getMaster] getName])"
    incr kept
  }
}
utl::info FLW 913 "scan: $replaced flops replaced, $kept sequential cells kept"
