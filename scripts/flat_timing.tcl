# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its slices
# ----------------------------------------------------------------------------

# sta -no_init -exit, from the project root, with the settings of make
# flat-timing in the environment. Without FLAT_SESSION the script times each
# mode and corner in an sta session of its own, then writes the summary and
# the end-of-life table. Exit 1 on negative slack or on anything unread.

proc fail {text} {
  puts "FAIL  $text"
  puts "flat_timing: failed"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set config     [readable [setting TIMING_CONFIG]]
set report_dir [setting REPORT_DIR]
set corners    [setting FLAT_CORNERS]
set roles      {SS slow FF fast TT typical}
foreach corner $corners {
  if {![dict exists $roles $corner]} {
    fail "corner $corner has no known role (SS, FF or TT)"
  }
}

# ============================================================================
# Configuration
# ============================================================================

# The sign-off configuration holds the corners' Liberty globs, the modes' SDCs
# and the macros' views. Python reads the TOML and expands the globs.
set reader {
import glob, json, sys, tomllib

def load(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    for name in ([data["include"]] if isinstance(data.get("include"), str) else data.get("include", [])):
        for key, value in load(name).items():
            if isinstance(value, list) and isinstance(data.get(key), list):
                data[key] = data[key] + value
            else:
                data.setdefault(key, value)
    return data

def tcl(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"

data = load(sys.argv[1])
with open(data["design"]) as handle:
    print("top", json.load(handle)["top"])
for corner in data.get("corner", []):
    files = []
    for pattern in corner["lib"]:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit("corner %s: no file matches %s" % (corner["name"], pattern))
        files += found
    print("corner", corner["name"], tcl(files))
for mode in data.get("mode", []):
    variables = [str(item) for pair in mode.get("vars", {}).items() for item in pair]
    print("mode", mode["name"], tcl(mode["sdc"]), tcl(variables), tcl(mode.get("corners", [])))
for macro in data.get("macro", []):
    views = [str(item) for pair in macro.get("lib", {}).items() for item in pair]
    print("macro", macro["name"], tcl(views))
}
if {[catch {exec python3 -c $reader $config 2>@1} lines]} {
  fail "cannot read $config: $lines"
}

set top_module ""
set corner_libs [dict create]
set modes       [dict create]
set macro_views [dict create]
foreach line [split $lines "\n"] {
  switch -- [lindex $line 0] {
    top     { set top_module [lindex $line 1] }
    corner  { dict set corner_libs [lindex $line 1] [lindex $line 2] }
    mode    { dict set modes [lindex $line 1] [lrange $line 2 4] }
    macro   { dict set macro_views [lindex $line 1] [lindex $line 2] }
    default { fail "unexpected line from the configuration reader: $line" }
  }
}
if {$top_module eq ""} {
  fail "$config names no top module"
}
if {![dict size $modes]} {
  fail "$config defines no mode"
}
foreach corner $corners {
  if {![dict exists $corner_libs $corner]} {
    fail "$config has no corner $corner"
  }
}

set slice_module [setting SLICE_MODULE]
set core_clock   [setting CORE_CLOCK]
set axil_clock   [setting REGISTER_CLOCK]

# Sessions: each mode at each of the corners it allows
set sessions {}
dict for {mode entry} $modes {
  lassign $entry sdcs variables allowed
  foreach corner $corners {
    if {[llength $allowed] && $corner ni $allowed} continue
    lappend sessions [list $mode $corner]
  }
}

if {![llength $sessions]} {
  fail "no mode of $config is timed at $corners"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Clock arrival at register clock pins, as the latest rise. A pin that the
# clock does not reach in a mode reads -inf (slice registers in shift mode)
# and is left out.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e30} {
      lappend times $time
    }
  }
  return $times
}

proc statistics {times} {
  if {![llength $times]} {
    return {0 "" "" ""}
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# ============================================================================
# Session
# ============================================================================

proc session {mode corner} {
  global config corner_libs modes macro_views roles top_module slice_module
  global core_clock axil_clock report_dir

  set role [dict get $roles $corner]
  lassign [dict get $modes $mode] sdcs variables
  set top_netlist   [readable [setting TOP_NETLIST]]
  set top_spef      [readable [setting TOP_SPEF]]
  set slice_netlist [readable [setting SLICE_NETLIST]]
  set slice_spef    [readable [setting SLICE_SPEF]]
  set slice_count   [setting SLICE_COUNT]
  foreach sdc $sdcs {
    readable $sdc
  }

  # Libraries
  foreach lib [dict get $corner_libs $corner] {
    if {[catch {read_liberty $lib} message]} {
      fail "cannot read $lib: $message"
    }
  }

  # Macros other than the slice, which enters by its netlist. A macro with a
  # typical view alone takes it at every corner.
  set typical_only {}
  dict for {macro views} $macro_views {
    if {$macro eq $slice_module} continue
    if {[dict exists $views $role]} {
      set lib [dict get $views $role]
    } elseif {[dict exists $views typical]} {
      set lib [dict get $views typical]
      lappend typical_only $macro
    } else {
      fail "macro $macro has no $role or typical view"
    }
    if {[catch {read_liberty [readable $lib]} message]} {
      fail "cannot read $lib: $message"
    }
  }
  if {[llength [get_lib_cells -quiet */$slice_module]]} {
    fail "a Liberty view of $slice_module was read, so the slices would not be flat"
  }

  # Netlists
  # A module in both netlists would be replaced by the later one unseen.
  set defined [dict create]
  foreach netlist [list $top_netlist $slice_netlist] {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;#]} $text] {
      dict lappend defined $name $netlist
    }
  }
  dict for {name files} $defined {
    if {[llength $files] > 1} {
      fail "module $name is defined in [join $files { and }]"
    }
  }
  if {![dict exists $defined $slice_module] || [dict get $defined $slice_module] ne $slice_netlist} {
    fail "$slice_netlist does not define $slice_module"
  }
  foreach netlist [list $top_netlist $slice_netlist] {
    if {[catch {read_verilog $netlist} message]} {
      fail "cannot read $netlist: $message"
    }
  }
  if {[catch {link_design -no_black_boxes $top_module} message] || [catch {current_design} design] || $design eq ""} {
    fail "cannot link $top_module: $message"
  }

  set slices {}
  foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq $slice_module} {
      lappend slices [get_full_name $cell]
    }
  }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] != $slice_count} {
    fail "[llength $slices] instances of $slice_module linked, $slice_count expected"
  }
  foreach slice $slices {
    if {![get_property [get_cells $slice] is_hierarchical]} {
      fail "$slice is linked to a leaf cell, not to the netlist of $slice_module"
    }
  }

  # Parasitics, then constraints, as sign-off reads them. Nothing is timed in
  # between, because OpenSTA times a load set after a timing update wrongly.
  # Reading the top's SPEF again would drop the slices' parasitics.
  if {[catch {read_spef $top_spef} message]} {
    fail "cannot read $top_spef: $message"
  }
  foreach slice $slices {
    if {[catch {read_spef -path $slice $slice_spef} message]} {
      fail "cannot read $slice_spef for $slice: $message"
    }
  }

  # Variables that sign-off gives each session
  set ::SIGNOFF_MODE      $mode
  set ::SIGNOFF_CORNER    $corner
  set ::SIGNOFF_ROLE      $role
  set ::env(SIGNOFF_MODE)   $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE)   $role
  set ::clock_tree_built  1
  foreach {name value} $variables {
    set ::$name $value
    set ::env($name) $value
  }
  foreach sdc $sdcs {
    if {[catch {read_sdc $sdc} message]} {
      fail "cannot read $sdc: $message"
    }
  }
  if {![info exists ::grade_end_of_life]} {
    fail "the SDCs of $mode did not set grade_end_of_life, so the grade fragment was not read"
  }

  # The top's SDCs do not see the SRAMs inside the slices, so their derate from
  # the slice's SDC is repeated here.
  foreach macro $typical_only {
    set cells [get_lib_cells -quiet */$macro]
    if {![llength $cells]} continue
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late  -cell_delay [expr {1.10 * $::grade_end_of_life}] $cells
  }
  set_propagated_clock [all_clocks]

  # Every driver with a load must have parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set listing 0
      continue
    }
    if {!$listing || [string trim $line] eq ""} continue
    set name [string trim $line]
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      fail "unparsed line of the annotation report: $line"
    }
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend missing $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "the annotation report has no count of unannotated drivers"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the annotation report has no count of partially unannotated drivers"
  }
  if {$partial} {
    fail "$partial drivers reach some of their loads without parasitics"
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers have no parasitics: [lrange $missing 0 9]"
  }

  # ==========================================================================
  # Figures
  # ==========================================================================

  set setup_wns [worst_slack -max]
  set hold_wns  [worst_slack -min]
  if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
    fail "no constrained path in $mode at $corner"
  }
  set setup_tns [total_negative_slack -max]
  set hold_tns  [total_negative_slack -min]

  # Setup slack of each clock, by capture clock
  set clock_slack {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      dict set clock_slack $clock [list "" "" [get_property [get_clocks $clock] period]]
      continue
    }
    set worst [lindex $ends 0]
    dict set clock_slack $clock [list [ps [$worst slack]] [get_full_name [$worst pin]] \
      [get_property [get_clocks $clock] period]]
  }

  # Register block: arrival of the AXI4-Lite clock at its registers, and of
  # the core clock at the registers on paths between the two clocks
  set axil_pins [all_registers -clock $axil_clock -clock_pins]
  set core_pins [all_registers -clock $core_clock -clock_pins]
  set clock_pin_of [dict create]
  foreach pin [concat $axil_pins $core_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
  }

  # Register pairs first, since a later timing query frees the path ends.
  # A path's pins run from the endpoint back through the launching register
  # into its clock tree.
  set pairs {}
  foreach {from to} [list $core_clock $axil_clock $axil_clock $core_clock] {
    foreach end [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                   -group_path_count 100000 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} continue
      set capture [get_full_name [get_cells -of_objects [$end pin]]]
      set launch  ""
      foreach pin [lrange [[$end path] pins] 1 end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [dict exists $clock_pin_of [get_full_name $cell]]} {
          set launch [get_full_name $cell]
          break
        }
      }
      if {$launch eq "" || ![dict exists $clock_pin_of $capture]} continue
      lappend pairs [expr {$from eq $core_clock ? [list $launch $capture] : [list $capture $launch]}]
    }
  }

  set crossing_pins [dict create]
  set pair_skews {}
  foreach pair $pairs {
    lassign $pair core_register axil_register
    dict set crossing_pins $core_register [dict get $clock_pin_of $core_register]
    set core_time [lindex [arrivals [list [dict get $clock_pin_of $core_register]]] 0]
    set axil_time [lindex [arrivals [list [dict get $clock_pin_of $axil_register]]] 0]
    if {$core_time ne "" && $axil_time ne ""} {
      lappend pair_skews [expr {$core_time - $axil_time}]
    }
  }
  set axil_stats [statistics [arrivals $axil_pins]]
  set core_stats [statistics [arrivals [dict values $crossing_pins]]]

  # Slices: arrival of the core clock at their registers
  set by_slice [dict create]
  foreach pin $core_pins {
    set name [get_full_name $pin]
    set owner top
    foreach slice $slices {
      if {[string first "$slice/" $name] == 0} {
        set owner $slice
        break
      }
    }
    dict lappend by_slice $owner $pin
  }
  set slice_stats [dict create]
  foreach owner [concat $slices top] {
    set pins [expr {[dict exists $by_slice $owner] ? [dict get $by_slice $owner] : {}}]
    dict set slice_stats $owner [statistics [arrivals $pins]]
  }
  foreach slice $slices {
    if {[lindex [dict get $slice_stats $slice] 0] == 0} {
      fail "no register of $slice is clocked by $core_clock"
    }
  }

  # ==========================================================================
  # Report
  # ==========================================================================

  file mkdir $report_dir
  set stem [file join $report_dir ${mode}_$corner]
  sta::redirect_file_begin $stem.rpt
  puts "Flat timing of $top_module, mode $mode, corner $corner ($role)"
  puts ""
  puts [format "%-16s %s" "Top netlist" $top_netlist]
  puts [format "%-16s %s" "Top SPEF" $top_spef]
  puts [format "%-16s %s" "Slice netlist" $slice_netlist]
  puts [format "%-16s %s (for each slice)" "Slice SPEF" $slice_spef]
  puts [format "%-16s %s" "SDC" [join $sdcs " "]]
  puts [format "%-16s %s" "Slices" [join $slices " "]]
  puts [format "%-16s %s" "End-of-life" $::grade_end_of_life]
  puts ""

  puts "Slack (ps)"
  puts ""
  puts [format "%-8s %10s %12s" Check WNS TNS]
  puts [string repeat - 32]
  puts [format "%-8s %10.1f %12.1f" setup $setup_wns $setup_tns]
  puts [format "%-8s %10.1f %12.1f" hold $hold_wns $hold_tns]
  puts ""

  puts "Setup slack by capture clock (ps)"
  puts ""
  puts [format "%-12s %10s %10s  %s" Clock Period Slack Endpoint]
  puts [string repeat - 60]
  dict for {clock entry} $clock_slack {
    lassign $entry slack endpoint period
    puts [format "%-12s %10.1f %10s  %s" $clock $period \
      [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $endpoint]
  }
  puts ""

  puts "Clock arrival at the register block (ps, latest rise)"
  puts ""
  puts [format "%-40s %8s %8s %8s %8s" Registers Count Min Mean Max]
  puts [string repeat - 76]
  foreach {label stats} [list "$axil_clock registers" $axil_stats "$core_clock registers on crossing paths" $core_stats] {
    lassign $stats count low average high
    if {$count} {
      puts [format "%-40s %8d %8.1f %8.1f %8.1f" $label $count $low $average $high]
    } else {
      puts [format "%-40s %8d" $label 0]
    }
  }
  set block_skew ""
  if {[lindex $axil_stats 0] && [lindex $core_stats 0]} {
    set block_skew [expr {[lindex $core_stats 2] - [lindex $axil_stats 2]}]
    puts ""
    puts [format "Mean $core_clock arrival less mean $axil_clock arrival: %.1f ps" $block_skew]
  }
  if {[llength $pair_skews]} {
    puts [format "Register pairs on crossing paths: %d, with $core_clock %.1f to %.1f ps after $axil_clock" \
      [llength $pair_skews] [tcl::mathfunc::min {*}$pair_skews] [tcl::mathfunc::max {*}$pair_skews]]
  } else {
    puts "No timed path between $core_clock and $axil_clock"
  }
  puts ""

  puts "Arrival of $core_clock at the registers of each slice (ps, latest rise)"
  puts ""
  puts [format "%-14s %8s %8s %8s %8s" Instance Count Min Mean Max]
  puts [string repeat - 50]
  foreach owner [concat $slices top] {
    lassign [dict get $slice_stats $owner] count low average high
    if {$count} {
      puts [format "%-14s %8d %8.1f %8.1f %8.1f" $owner $count $low $average $high]
    }
  }
  set means [lmap slice $slices {lindex [dict get $slice_stats $slice] 2}]
  set lows  [lmap slice $slices {lindex [dict get $slice_stats $slice] 1}]
  set highs [lmap slice $slices {lindex [dict get $slice_stats $slice] 3}]
  set mean_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set full_spread [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
  puts ""
  puts [format "Slice to slice: means %.1f ps apart, all registers within %.1f ps" $mean_spread $full_spread]
  puts ""

  puts "Ten worst setup paths"
  puts ""
  sta::report_path_ends [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9]
  puts ""
  puts "Ten worst hold paths"
  puts ""
  sta::report_path_ends [lrange [find_timing_paths -path_delay min -group_path_count 10 -sort_by_slack] 0 9]
  puts ""
  puts "Constraint checks"
  puts ""
  sta::redirect_file_end
  sta::redirect_string_begin
  check_setup -verbose
  set checks [string trim [sta::redirect_string_end]]
  set handle [open $stem.rpt a]
  puts $handle [expr {$checks eq "" ? "check_setup reports nothing." : $checks}]
  close $handle

  set handle [open $stem.result w]
  puts $handle [list mode $mode corner $corner role $role end_of_life $::grade_end_of_life \
    setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns \
    clocks $clock_slack block_skew $block_skew mean_spread $mean_spread full_spread $full_spread]
  close $handle
  puts "flat_timing: $mode at $corner written to $stem.rpt"
}

if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  if {[lsearch -exact $sessions [list $mode $corner]] < 0} {
    fail "FLAT_SESSION \"$::env(FLAT_SESSION)\" is not a mode and corner of $config"
  }
  session $mode $corner
  exit 0
}

# ============================================================================
# Sessions
# ============================================================================

file mkdir $report_dir
set timeout [setting FLAT_TIMEOUT 3600]
set threads [setting FLAT_THREADS 1]
set results [dict create]
set failures 0
foreach pair $sessions {
  lassign $pair mode corner
  set stem [file join $report_dir ${mode}_$corner]
  file delete -force $stem.result $stem.rpt
  set ::env(FLAT_SESSION) $pair
  set status [catch {exec timeout $timeout sta -no_init -no_splash -exit -threads $threads [info script] >& $stem.log} message]
  unset ::env(FLAT_SESSION)
  if {$status || ![file exists $stem.result]} {
    switch -glob -- $::errorCode {
      "CHILDSTATUS * 124" { set reason "timed out after $timeout s" }
      "CHILDKILLED *"     { set reason "crashed ([lindex $::errorCode 2])" }
      default             { set reason "failed" }
    }
    puts "FAIL  session $mode at $corner $reason, see $stem.log"
    if {[file exists $stem.log]} {
      set handle [open $stem.log]
      set tail [lrange [split [string trim [read $handle]] "\n"] end-4 end]
      close $handle
      if {[llength $tail]} {
        puts "      [join $tail "\n      "]"
      }
    }
    incr failures
    continue
  }
  set handle [open $stem.result]
  dict set results $pair [read $handle]
  close $handle
}

# ============================================================================
# Summary
# ============================================================================

set summary [open [file join $report_dir summary.rpt] w]
proc both {text} {
  global summary
  puts $text
  puts $summary $text
}

both "Flat timing of $top_module with its slices"
both ""
both [format "%-8s %-6s %10s %12s %10s %12s %12s %12s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Block skew" "Slice skew"]
both [string repeat - 90]
set negative 0
dict for {pair result} $results {
  lassign $pair mode corner
  set block_skew [dict get $result block_skew]
  both [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f %12s %12.1f" $mode $corner \
    [dict get $result setup_wns] [dict get $result setup_tns] \
    [dict get $result hold_wns] [dict get $result hold_tns] \
    [expr {$block_skew eq "" ? "none" : [format %.1f $block_skew]}] [dict get $result mean_spread]]
  if {[dict get $result setup_wns] < 0 || [dict get $result hold_wns] < 0} {
    incr negative
  }
}
both ""
both "Slack and skew are in ps. Block skew is the mean arrival of $core_clock at"
both "its registers on paths to and from $axil_clock, less the mean arrival of"
both "$axil_clock at its registers. Slice skew is the spread of the slices' mean"
both "arrival of $core_clock."
both ""

# End-of-life slack: setup at the slow corner, with the grade's derate on
set slow_sessions [dict filter $results script {pair result} {expr {[dict get $result role] eq "slow"}}]
set eol [open [file join $report_dir end_of_life.rpt] w]
puts $eol "End-of-life setup slack of $top_module by clock"
puts $eol ""
puts $eol [format "%-8s %-6s %-12s %10s %10s %10s  %s" Mode Corner Clock Period Derate Slack Endpoint]
puts $eol [string repeat - 90]
set eol_rows 0
dict for {pair result} $slow_sessions {
  lassign $pair mode corner
  if {[dict get $result end_of_life] <= 1.0} {
    puts "FAIL  the end-of-life derate is off in $mode at $corner ([dict get $result end_of_life])"
    incr failures
  }
  dict for {clock entry} [dict get $result clocks] {
    lassign $entry slack endpoint period
    puts $eol [format "%-8s %-6s %-12s %10.1f %10s %10s  %s" $mode $corner $clock $period \
      [dict get $result end_of_life] [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $endpoint]
    incr eol_rows
  }
}
puts $eol ""
puts $eol "Slack and period are in ps. The derate is the end-of-life factor of the"
puts $eol "grade, applied on top of the late cell derate."
close $eol
if {!$eol_rows} {
  puts "FAIL  no slow-corner session gave an end-of-life slack"
  incr failures
}

if {$negative} {
  both "FAIL  $negative mode and corner sessions have negative slack"
  incr failures
}
close $summary
if {$failures} {
  puts "flat_timing: $failures failed"
  exit 1
}
puts "flat_timing: all passed"
