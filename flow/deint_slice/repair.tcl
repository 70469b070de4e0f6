# ----------------------------------------------------------------------------
# repair.tcl  Setup repair at the slow role, hold at the fast
# ----------------------------------------------------------------------------

# A flow session holds the slow and fast corners, and the grade's derates then
# take the slow role at both (build/grade/asap7/grade.sdc): the late derate of
# 1.1025 includes the end-of-life factor. Sign-off times the fast corner with
# 1.05, so the flow's hold checks at the fast corner read the late capture
# clock 5% long. On the routed slice of run 11 that added 1,700 endpoints
# below 10 ps of hold slack, and the repair after the tree put in 10,892 hold
# buffers that sign-off does not need.
#
# The flow's repair is therefore split. Setup is repaired with the slow role.
# Hold is repaired with the fast role, which holds the fast corner as sign-off
# does but reads the slow corner's hold a little short. The hold misses left
# at the slow corner with its own role are then buffered one by one.

# The caller names its stage in repair_stage, for the names of new buffers.
set ::repair_grade $::env(PLATFORM_DIR)/grade.sdc

# The grade names a session's role by SIGNOFF_ROLE.
proc grade_role {role} {
  if {$role eq "slow"} {
    unset -nocomplain ::SIGNOFF_ROLE
  } else {
    set ::SIGNOFF_ROLE $role
  }
  source $::repair_grade
  unset -nocomplain ::SIGNOFF_ROLE
}

# Endpoints below the hold margin at one corner, by their full names
proc hold_misses {corner margin} {
  set names {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}

if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper

  proc ::repair_timing_helper {args} {
    set hold_margin $::env(HOLD_SLACK_MARGIN)

    ::flow_repair_timing_helper -setup {*}$args

    # The fast role reads the slow corner's setup 5% short on the clock and
    # data delays, about 25 ps on a path that needs hold buffers, so the hold
    # repair keeps 30 ps of setup slack.
    grade_role fast
    ::flow_repair_timing_helper -hold -setup_margin 30 {*}$args
    grade_role slow

    # Slow corner hold at its own role, where setup leaves room for a buffer
    set buffered 0
    foreach name [hold_misses slow $hold_margin] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
      if {$setup ne "" && [get_property $setup slack] < 30} {
        utl::warn FLW 934 "$name misses hold at the slow corner and has no setup slack for a buffer"
        continue
      }
      incr buffered
      insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name slow_hold_${::repair_stage}_$buffered -net_name slow_hold_net_${::repair_stage}_$buffered
    }
    utl::info FLW 933 "$buffered endpoints under the hold margin at the slow corner buffered"
  }
}
