# ----------------------------------------------------------------------------
# post_cts.tcl  Slice work on the built tree, ahead of timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# SRAM clock gates
# ============================================================================

# Each SRAM has its own clock gate, whose gated clock drives the SRAM's clock
# pin alone. The tree builder leaves the gate at the size synthesis gave it,
# and ICGx1 drove the SRAM's 25 fF pin with 402 ps of slew at SS after routing
# (run 09, electrical). The gate takes the size of the largest plain ICG.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
  utl::error FLW 961 "ICGx5_ASAP7_75t_R is not in the libraries"
}
set resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} continue
  set drives_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro} continue
  if {[$master getName] ne [$gate_master getName]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
if {$resized == 0} {
  utl::error FLW 962 "no clock gate drives an SRAM"
}
utl::info FLW 963 "$resized SRAM clock gates resized to [$gate_master getName]"

# ============================================================================
# Hold margin at the SRAMs
# ============================================================================

# With 5 ps of margin in the flow, two SRAM data inputs missed hold by 2.4 ps
# at SS in sign-off after routing (run 09): the routed wires into the SRAMs'
# pin edge read later than the estimate. Raising the margin everywhere to
# 15 ps, or the hold uncertainty at the SRAMs' clock pins, put 7,000 scan paths
# into repair, so each SRAM input that has less than 15 ps of hold slack gets
# one buffer of its own ahead of the repair instead.
set sram_inputs {}
foreach pin [get_pins u_banks/u_sram_*/u_ram/*] {
  if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
    lappend sram_inputs $pin
  }
}
if {[llength $sram_inputs] == 0} {
  utl::error FLW 964 "no SRAM input pins found"
}
set short {}
foreach path [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max 15] {
  dict set short [get_full_name [get_property $path endpoint]] 1
}
foreach name [dict keys $short] {
  insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx2_ASAP7_75t_R
}
utl::info FLW 965 "[dict size $short] of [llength $sram_inputs] SRAM inputs buffered for hold"
