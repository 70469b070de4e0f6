# ----------------------------------------------------------------------------
# shift.sdc  Slice constraints in scan shift
# ----------------------------------------------------------------------------

# ============================================================================
# Clock clk
# ============================================================================

set period 10000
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

# Scan shift
# The tester holds test_mode and scan_en at 1 for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$outside -max $budget $scan_inputs
set_input_delay  {*}$outside -min 0       $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]

# Operating ports
# They keep the budgets of operation, within the longer shift period.
set functional_inputs [get_ports {rst_n wr_valid wr_first wr_last wr_abort wr_data* wr_desc* blk_grant rd_credit}]
set functional_outputs [get_ports {wr_credit blk_ready blk_done rd_valid rd_data* rd_tag* rd_last sts_*}]
set_input_delay  {*}$outside -max 519 $functional_inputs
set_input_delay  {*}$outside -min 0   $functional_inputs
set_output_delay {*}$outside -max 519 $functional_outputs
set_output_delay {*}$outside -min 0   $functional_outputs
