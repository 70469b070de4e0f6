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

# The four decoder ports leave side by side at the middle of the south edge,
# port 0 at the west. Each port takes beats from the lane stages of all three
# pairs, and from ports spread at (2k + 1) / 8 of the width the lanes of the
# far pair were 600 to 950 um away (run 10, -683 ps at placement). At 100 um a
# port, global routing after the tree overflowed most in the south band
# between x = 500 and 900 um, where the ports' windows lay under pair 1's
# capture buffers (run 13); 150 um a port spreads the windows over 600 um.
# The allocator sits between ports 1 and 2 (flow/deint/floorplan.tcl).
set port_span 150.0
set allocator_span 120.0
foreach port {0 1 2 3} {
  set left [expr {$port < 2 ? $middle - $allocator_span / 2 - (2 - $port) * $port_span
                            : $middle + $allocator_span / 2 + ($port - 2) * $port_span}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $left [expr {$left + $port_span}]] \
    -pin_names [get_ports dec${port}_*]
}

# Clocks, resets, AXI4-Lite and scan enter at the west end.
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {clk rst_n axil_clk axil_rst_n s_axil_* test_mode scan_en scan_in* scan_out*}]
