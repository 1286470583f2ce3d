set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(REPAIR_DIR)
set margin $::env(REPAIR_MARGIN)
file mkdir $out
set_thread_count $::env(REPAIR_THREADS)
source $::env(REPAIR_TOOL_COMMANDS)
source [file dirname [info script]]/round.tcl
source [file dirname [info script]]/fill.tcl

# sign-off's corners
# the platform's SRAM views give the read-data limit as a quoted value in farads, which the timer
# reads as a limit of 0, so the kit's own views are read
open_routed $platform/lib $::env(REPAIR_IN) $::env(SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# scan enable
# The tree from scan_en is kept from the flow's repairs after placement, but it switches
# between the modes, so its limits are judged and repaired here with the enable left free.
unset_case_analysis [get_ports scan_en]
set scan_tree {}
set scan_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $scan_nets]} {
  set scan_nets [lassign $scan_nets net]
  lappend scan_tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { continue }
    lappend scan_tree $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend scan_nets [$output getNet] }
    }
  }
}
foreach object $scan_tree {
  $object setDoNotTouch 0
}

source $platform/setRC.tcl
source [file dirname [info script]]/fastroute.tcl
set_cmd_units -capacitance fF

proc report_stage {stage} {
  puts "stage $stage"
  foreach corner {slow fast} {
    puts "corner $corner setup [format %.3f [worst_slack -corner $corner -max]] hold [format %.3f [worst_slack -corner $corner -min]]"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  puts [format "limits %s: over slew %d capacitance %d fanout %d, least share of limit in hand slew %.3f capacitance %.3f" \
    $stage [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
    [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]]
}

# fanout is a count that extraction does not move, so it gets no margin
proc failing {} {
  set share [expr {$::margin / 100.0}]
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0 ||
    [sta::max_slew_check_slack_limit] < $share || [sta::max_capacitance_check_slack_limit] < $share}
}

proc drc_count {report} {
  if {![file exists $report]} {
    error "detailed routing wrote no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# only nets on changed cells lose their wires and are routed again
proc reroute {round} {
  set nets [changed_nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {![llength $nets]} {
    puts "round $round: no cell changed"
    return 0
  }
  puts "round $round: [llength $nets] nets routed again"
  set report $::out/drc_round$round.rpt
  detailed_route -output_drc $report -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $report -verbose 1
  }
  set ::drc [drc_count $report]
  set ::antennas [check_antennas]
  puts "round $round: $::drc routing violations, $::antennas antenna violations"
  return 1
}

# Fill adds about 3% of wire capacitance, so each extraction sees it.
with_metal_fill {extract $out start}
report_stage start
set first [record]
set timing [dict create]
foreach corner {slow fast} {
  dict set timing $corner [list [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# repair rounds on extracted wires
set rounds 3
set round 0
set routed 0
set drc 0
set antennas 0
while {[failing] && $round < $rounds} {
  incr round
  set start [record]
  global_route -start_incremental
  repair_limits $margin
  legalize
  if {![reroute $round]} {
    break
  }
  incr routed
  with_metal_fill {extract $out round$round}
  report_stage "round $round"
}

# changed cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $first $name]} {
    incr added
    puts "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $first $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts "resized $name $master -> [[$inst getMaster] getName]"
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts "moved $name"
  }
}
puts "route repair: $routed rounds routed, $added cells added, $resized resized, $moved moved"
dict for {corner slacks} $timing {
  puts [format "timing %s: setup %.3f to %.3f, hold %.3f to %.3f" $corner [lindex $slacks 0] \
    [worst_slack -corner $corner -max] [lindex $slacks 1] [worst_slack -corner $corner -min]]
}

set faults {}
if {[failing]} {
  lappend faults "limits within $margin% are still broken"
}
if {$drc > 0 || $antennas > 0} {
  lappend faults "$drc routing and $antennas antenna violations are left"
}
foreach corner {slow fast} {
  if {[worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < 0} {
    lappend faults "timing fails at the $corner corner"
  }
}
if {[llength $faults]} {
  error "route repair failed: [join $faults {, }]"
}
foreach object $scan_tree {
  $object setDoNotTouch 1
}
write_db $::env(REPAIR_OUT)
puts "route repair passed"
