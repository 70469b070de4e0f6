# ----------------------------------------------------------------------------
# pre_grt.tcl  Repair effort at global routing of the top
# ----------------------------------------------------------------------------

# As after the tree: the worst setup path alone, then hold (run 10).
set ::env(TNS_END_PERCENT) 0
