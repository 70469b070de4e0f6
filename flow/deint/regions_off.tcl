# ----------------------------------------------------------------------------
# regions_off.tcl  Band regions removed before legalization
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr removed
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 946 "$removed band regions removed before legalization"
