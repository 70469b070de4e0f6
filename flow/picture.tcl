# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed level
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)

# Cells, macros and pins without the metal, which would hide them
set die [[ord::get_db_block] getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -display_option {Layers/* false} \
  $::env(PICTURE_PNG)
