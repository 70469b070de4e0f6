# ----------------------------------------------------------------------------
# func.sdc  Slice constraints in operation
# ----------------------------------------------------------------------------

# ============================================================================
# Clock clk
# ============================================================================

set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

source build/grade/asap7/grade.sdc

# SRAM derate
# fakeram7_128x64 has a typical view only, so it takes 10% each way in place of
# the 5% of the other cells, and the end-of-life factor on top at the slow corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay [expr {1.10 * $::grade_end_of_life}] [get_lib_cells */fakeram7_128x64]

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

# ============================================================================
# Ports of clk
# ============================================================================

# The slice's timing views leave clk undriven (flow/abstract.tcl).
set driven [all_inputs]
if {[info exists ::timing_views] && $::timing_views} {
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {round(0.55 * $period)}]

# Reset
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# Write bus
set write_inputs [get_ports {wr_valid wr_first wr_last wr_abort wr_data* wr_desc*}]
set_input_delay  {*}$outside -max $budget $write_inputs
set_input_delay  {*}$outside -min 0       $write_inputs
set_output_delay {*}$outside -max $budget [get_ports wr_credit]
set_output_delay {*}$outside -min 0       [get_ports wr_credit]

# Block handshake
set_input_delay  {*}$outside -max $budget [get_ports blk_grant]
set_input_delay  {*}$outside -min 0       [get_ports blk_grant]
set_output_delay {*}$outside -max $budget [get_ports {blk_ready blk_done}]
set_output_delay {*}$outside -min 0       [get_ports {blk_ready blk_done}]

# Read beats
set read_outputs [get_ports {rd_valid rd_data* rd_tag* rd_last}]
set_input_delay  {*}$outside -max $budget [get_ports rd_credit]
set_input_delay  {*}$outside -min 0       [get_ports rd_credit]
set_output_delay {*}$outside -max $budget $read_outputs
set_output_delay {*}$outside -min 0       $read_outputs

# Status
set_output_delay {*}$outside -max $budget [get_ports sts_*]
set_output_delay {*}$outside -min 0       [get_ports sts_*]

# Scan
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$outside -max $budget $scan_inputs
set_input_delay  {*}$outside -min 0       $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]
