# ----------------------------------------------------------------------------
# supplies.tcl  Supply pins of the cells that a step added
# ----------------------------------------------------------------------------

# Buffers from port buffering and repair arrive without supply connections, and
# the rules from the grid step are kept in the database.
global_connect
