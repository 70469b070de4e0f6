# ----------------------------------------------------------------------------
# slvt_share.tcl  Standard cells by threshold voltage
# ----------------------------------------------------------------------------

# openroad -no_init -exit, with CHECK_ODB in the environment. Exit 1 when the
# SLVT share is over its limit or a cell cannot be sorted.

proc fail {text} {
  puts "FAIL  $text"
  puts "slvt_share: failed"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  fail "CHECK_ODB is not set"
}
if {![file readable $::env(CHECK_ODB)]} {
  fail "no database at $::env(CHECK_ODB)"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_ODB) holds no block"
}
set units [$block getDbUnitsPerMicron]

set slvt_limit 35.0

# ============================================================================
# Count
# ============================================================================

# Fill, tap and decap cells come first, since they carry a threshold suffix
# too. ASAP7 decaps are CORE SPACER, like the fillers, so they go by name.
set classes    {SLVT LVT RVT SRAM fill tap decap}
set suffixes   {_SL SLVT _L LVT _R RVT _SRAM SRAM}
set logic      {SLVT LVT RVT SRAM}
set count      [dict create]
set area       [dict create]
foreach class $classes {
  dict set count $class 0
  dict set area  $class 0.0
}
set macros     0
set unknown    {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {$type eq "BLOCK" || [string match PAD* $type]} {
    incr macros
    continue
  }
  if {[string match DECAP* $name]} {
    set class decap
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set class tap
  } elseif {$type eq "CORE_SPACER" || [string match FILL* $name]} {
    set class fill
  } else {
    set class ""
    foreach {suffix vt} $suffixes {
      if {[string match "*$suffix" $name]} {
        set class $vt
        break
      }
    }
    if {$class eq ""} {
      lappend unknown $name
      continue
    }
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# ============================================================================
# Report
# ============================================================================

set judged 0
set judged_area 0.0
foreach class $logic {
  incr judged [dict get $count $class]
  set judged_area [expr {$judged_area + [dict get $area $class]}]
}

puts "Database  $::env(CHECK_ODB)"
puts ""
puts [format "%-8s %10s %8s %12s %8s" Class Cells "Share %" "Area (um2)" "Share %"]
puts [string repeat - 50]
foreach class $classes {
  set cells [dict get $count $class]
  set cell_area [dict get $area $class]
  if {$class in $logic} {
    puts [format "%-8s %10d %8.1f %12.1f %8.1f" $class $cells \
      [expr {$judged ? 100.0 * $cells / $judged : 0}] $cell_area \
      [expr {$judged_area > 0 ? 100.0 * $cell_area / $judged_area : 0}]]
  } else {
    puts [format "%-8s %10d %8s %12.1f %8s" $class $cells "" $cell_area ""]
  }
}
puts [string repeat - 50]
puts [format "%-8s %10d" macros $macros]
puts ""
puts "The share counts the $judged standard cells that are neither fill, tap nor"
puts "decap cells (classes SLVT, LVT, RVT and SRAM above), by number of instances."
puts ""

# ============================================================================
# Verdict
# ============================================================================

if {[llength $unknown]} {
  fail "[llength $unknown] cells have no threshold suffix: [lrange [lsort -unique $unknown] 0 9]"
}
if {!$judged} {
  fail "no standard cell found"
}
set share [expr {100.0 * [dict get $count SLVT] / $judged}]
if {$share > $slvt_limit} {
  fail [format "SLVT %.1f%% of standard cells (at most %.0f%%)" $share $slvt_limit]
}
puts [format "pass  SLVT %.1f%% of standard cells (at most %.0f%%)" $share $slvt_limit]
puts "slvt_share: all passed"
