# ----------------------------------------------------------------------------
# pins.tcl  Pin edges of the slice
# ----------------------------------------------------------------------------

# The write bus, control and scan come from the top's north band, and the
# output beats and block handshake go to its south band.
set north_pins [get_ports {rst_n test_mode scan_en scan_in* scan_out* wr_* sts_*}]
set south_pins [get_ports {rd_* blk_*}]

set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
