# ----------------------------------------------------------------------------
# layer_rc.tcl  Resistance of the supply-only layers
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
