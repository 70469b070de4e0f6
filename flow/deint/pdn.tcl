# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the top, M1 to M9
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M8 and M9 carry power only, fed at the bumps on M9. The M5 and M6 straps
# serve the top's own cells in the bands and stop at the slices.
#
# M8 runs at 6.4 um, half of it metal. Sign-off's drop analysis on the routed
# layout of run 25, with the grid built again on it and the bumps as an area
# array, read a worst static drop on VDD of 3.92% with M8 at 20 um, 1.34% at
# 6.4 um, 1.38% with M7 at 5.4 um instead, and 3.52% with M5 at 2.7 um: the
# drop lay in the straps above M6, and M8 carries no signal.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's rules want more room between the cuts than pdngen leaves by default
# on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Slice grid
# ============================================================================

# Each slice's supply pins are its M6 straps, which the M7 straps cross.
# The core grid's straps stop at the halo, 0.54 um from a slice's long edges:
# at 1.08 um the M5 straps ended a rail short of the last row of cells next to
# a slice, whose VDD rail then fed 214 um of cells from the channels, 8.9%
# of drop at (996.5, 31.6) um (run 25 with the bumps as an area array).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells deint_slice \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
