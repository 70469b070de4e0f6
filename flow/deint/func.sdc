# ----------------------------------------------------------------------------
# func.sdc  Top constraints in operation
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# axil_clk is clk divided by two outside the block, with its rising edges on
# every second rising edge of clk, so the two are timed as one clock system.
set period      943
set axil_period 1886
create_clock -name clk      -period $period      [get_ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 $period] [get_ports axil_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Pin skew between the clocks
# The integration delivers clk and axil_clk to their pins up to 50 ps apart at
# SS and at FF (specification, section 7). The crossings between the two have
# no synchronizer, so their paths carry that skew beside the clocks' own terms.
set pin_skew 50
foreach {launch capture} {clk axil_clk axil_clk clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {28 + $pin_skew}]
  set_clock_uncertainty -from $launch -to $capture -hold  [expr {8 + $pin_skew}]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source build/grade/asap7/grade.sdc

# Scan held off
# test_mode and scan_en are 0 in operation (interface, section 2.1), and
# sign-off holds them there. The flow leaves them free, so that scan_en is
# buffered to the scan flops, but untimed, since the tester lets it settle
# over several shift cycles before and after each capture.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports {test_mode scan_en}]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# ============================================================================
# Ports of clk
# ============================================================================

# Stream input
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_outside -max 380 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# Decoder ports
set decoder_outputs [get_ports {dec*_data* dec*_tag* dec*_valid dec*_last}]
set_input_delay  {*}$core_outside -max 420 [get_ports dec*_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports dec*_ready]
set_output_delay {*}$core_outside -max 420 $decoder_outputs
set_output_delay {*}$core_outside -min 0   $decoder_outputs

# Scan
# The scan ports keep the budget of the shift mode, since they carry nothing in
# operation: test_mode and scan_en are constant and the chain ends are cut below.
# The last chain is the top's own chain of axil_clk, as in shift.sdc: timed
# against clk, its false path from scan_in crossed into axil_clk and left the
# crossing into u_regs/s_axil_rdata[14] without a bound (run 23).
set axil_chain  [expr {[llength [get_ports scan_in*]] - 1}]
set scan_core_inputs  [list test_mode scan_en]
set scan_core_outputs {}
for {set chain 0} {$chain < $axil_chain} {incr chain} {
  lappend scan_core_inputs  "scan_in\[$chain\]"
  lappend scan_core_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 3000 [get_ports $scan_core_inputs]
set_input_delay  {*}$core_outside -min 0    [get_ports $scan_core_inputs]
set_output_delay {*}$core_outside -max 3000 [get_ports $scan_core_outputs]
set_output_delay {*}$core_outside -min 0    [get_ports $scan_core_outputs]
set_input_delay  {*}$axil_outside -max 3000 [get_ports "scan_in\[$axil_chain\]"]
set_input_delay  {*}$axil_outside -min 0    [get_ports "scan_in\[$axil_chain\]"]
set_output_delay {*}$axil_outside -max 3000 [get_ports "scan_out\[$axil_chain\]"]
set_output_delay {*}$axil_outside -min 0    [get_ports "scan_out\[$axil_chain\]"]

# The scan cells keep their scan-data checks with scan_en at 0, and the slice
# views keep the arcs of their scan ports, but no scan data is captured or
# leaves in operation, so the chain ends are not timed here.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]

# ============================================================================
# Ports of axil_clk
# ============================================================================

set axil_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                             s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$axil_outside -max 940 $axil_inputs
set_input_delay  {*}$axil_outside -min 0   $axil_inputs
set_output_delay {*}$axil_outside -max 940 $axil_outputs
set_output_delay {*}$axil_outside -min 0   $axil_outputs

# ============================================================================
# Resets
# ============================================================================

# rst_n and axil_rst_n are asynchronous and pass two-stage synchronizers, so
# they take a bound in place of a budget. The port synchronizers stand beside
# the decoder ports, up to 1.2 mm from the west end, so the bound is two core
# periods. A port then closes at most one cycle after the core's synchronizer
# fires, still ahead of the staged reset of the logic behind the port.
set resets [get_ports {rst_n axil_rst_n}]
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from $resets
set_false_path -hold -from $resets
