# ----------------------------------------------------------------------------
# report_placed.tcl  Timing and congestion of a placed level
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACED_STAGE).odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed.rpt
set stream [open $report w]

proc line {stream text} {
  puts $stream $text
  puts $text
}

# ============================================================================
# Timing at the slow corner
# ============================================================================

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
line $stream [format "setup worst slack, slow     %8.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
line $stream [format "setup total negative, slow  %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
line $stream [format "hold worst slack, fast      %8.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
close $stream

report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 \
  -fields {slew capacitance fanout net} >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# ============================================================================
# Congestion
# ============================================================================

# The clock net is left out, since its tree is not built yet, and the passes
# that remove overflow are capped: the report wants the overflow itself.
global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt
report_design_area
