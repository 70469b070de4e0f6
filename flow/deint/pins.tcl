# ----------------------------------------------------------------------------
# pins.tcl  Pin edges of the top
# ----------------------------------------------------------------------------

set die   [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

# The stream enters at the middle of the north edge, where the demapper is.
set stream_span 120.0
set middle [expr {$width / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle - $stream_span / 2}] [expr {$middle + $stream_span / 2}]] \
  -pin_names [get_ports s_axis_*]

# Decoder port k is centred at (2k + 1) / 8 of the width on the south edge.
set port_span 12.0
foreach port {0 1 2 3} {
  set centre [expr {(2 * $port + 1) * $width / 8}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre - $port_span / 2}] [expr {$centre + $port_span / 2}]] \
    -pin_names [get_ports dec${port}_*]
}

# Clocks, resets, AXI4-Lite and scan enter at the west end.
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {clk rst_n axil_clk axil_rst_n s_axil_* test_mode scan_en scan_in* scan_out*}]
