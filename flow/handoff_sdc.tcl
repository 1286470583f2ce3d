set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set source_sdc $::env(SDC)
set constraints [file dirname [file normalize $source_sdc]]

# the routed layout at all three corners, as sign-off loads it for the reference pins
define_corners slow typ fast
foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# recording
# Every constraint command is replaced by one that notes its evaluated words and the top-level
# line of the constraint files that led to it, and then runs the original. Object lists are
# written back as the query that made them, or else by name.
namespace eval handoff {
  variable active 0
  variable calls {}
  variable queries [dict create]
}

proc handoff::in_constraints {frame} {
  expr {[dict get $frame type] eq "source"
    && [file dirname [file normalize [dict get $frame file]]] eq $::constraints}
}

proc handoff::origin {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[in_constraints $frame] && ![dict exists $frame proc]} {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  error "constraint command outside the constraint files"
}

proc handoff::objects {words} {
  if {![llength $words]} { return 0 }
  foreach word $words {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word]} { return 0 }
  }
  return 1
}

proc handoff::braced {values} {
  foreach value $values {
    if {![regexp {^[^\s{}\\"]+$} $value]} { return [list $values] }
  }
  if {[llength $values] == 1} { return [list [lindex $values 0]] }
  return "{[join $values]}"
}

proc handoff::by_name {words} {
  set groups [dict create]
  foreach object $words {
    regexp {_p_([A-Za-z]+)$} $object -> type
    switch $type {
      Pin { dict lappend groups get_pins [get_full_name $object] }
      Port { dict lappend groups get_ports [get_full_name $object] }
      Instance { dict lappend groups get_cells [get_full_name $object] }
      Net { dict lappend groups get_nets [get_full_name $object] }
      Clock { dict lappend groups get_clocks [get_name $object] }
      default { error "no query for an object of type $type" }
    }
  }
  set parts [lmap {query names} $groups { string cat "\[$query " [braced $names] "\]" }]
  if {[llength $parts] == 1} { return [lindex $parts 0] }
  return "\[list [join $parts]\]"
}

proc handoff::word {value} {
  variable queries
  if {[dict exists $queries $value]} { return [dict get $queries $value] }
  if {[objects $value]} { return [by_name $value] }
  return [list $value]
}

proc handoff::record {command words} {
  variable calls
  variable active
  if {!$active} { return }
  set text $command
  foreach value $words { append text " " [word $value] }
  lappend calls [list {*}[origin] $text]
}

set handoff::commands {create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_uncertainty set_clock_transition set_propagated_clock set_clock_sense set_sense
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing set_timing_derate
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_port_fanout_number
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  group_path set_max_transition set_max_capacitance set_max_fanout set_max_time_borrow
  set_min_pulse_width set_clock_gating_check set_data_check set_ideal_network set_ideal_latency
  set_operating_conditions set_wire_load_model set_wire_load_mode set_units current_design
  unset_case_analysis unset_clock_latency unset_input_delay unset_output_delay
  unset_path_exceptions unset_propagated_clock reset_path}
foreach command $handoff::commands {
  if {[info commands ::$command] eq ""} { continue }
  rename ::$command ::handoff::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::handoff::record COMMAND $args
    uplevel 1 [list ::handoff::original_COMMAND {*}$args]
  }]
}

# A query from the constraint files that finds nothing stops the generator, because its
# constraint would be lost without a trace.
foreach query {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks
    all_registers} {
  rename ::$query ::handoff::original_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::handoff::original_QUERY {*}$args]]
    if {!$::handoff::active || ![::handoff::in_constraints [info frame -1]]} { return $found }
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args finds nothing"
    }
    if {[llength $found] && ![dict exists $::handoff::queries $found]} {
      set words [lmap value $args { ::handoff::braced $value }]
      dict set ::handoff::queries $found "\[[join [list QUERY {*}$words]]\]"
    }
    return $found
  }]
}

# constraints of the mode, with the port budgets of the built tree
set_mode original
set ::clock_tree_built 1
set handoff::active 1
source $source_sdc
set handoff::active 0

# flat file
# Each source paragraph gives its comment lines once, above the first command that it leads to.
# A paragraph of bare constants gives its comment too, because its values appear below.
proc paragraphs {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set found {}
  set start -1
  for {set index 0} {$index <= [llength $lines]} {incr index} {
    set blank [expr {[string trim [lindex $lines $index]] eq ""}]
    if {!$blank && $start < 0} { set start $index }
    if {$blank && $start >= 0} {
      lappend found [list [expr {$start + 1}] [lrange $lines $start [expr {$index - 1}]]]
      set start -1
    }
  }
  return $found
}

proc constants_only {body} {
  set comments [lsearch -all -regexp $body {^\s*#}]
  set code [lsearch -all -inline -not -regexp $body {^\s*#}]
  set constants [lsearch -all -regexp $code {^set \w+ [^][$;]+$}]
  expr {[llength $comments] && [llength $constants] == [llength $code]}
}

set out [open $::env(OUT) w]
puts $out "# generated by flow/handoff_sdc.tcl from $source_sdc on [file tail $::env(ODB)], do not edit"
set layout [dict create]
set shown [dict create]
foreach call $handoff::calls {
  lassign $call file line text
  if {![dict exists $layout $file]} { dict set layout $file [paragraphs $file] }
  foreach paragraph [dict get $layout $file] {
    lassign $paragraph start body
    set end [expr {$start + [llength $body] - 1}]
    set key [list $file $start]
    if {$start > $line} { break }
    if {$line > $end && ([dict exists $shown $key] || ![constants_only $body])} { continue }
    if {![dict exists $shown $key]} {
      puts $out ""
      dict set shown $key [expr {$start - 1}]
    }
    set last [expr {min($line, $end + 1)}]
    for {set number [expr {[dict get $shown $key] + 1}]} {$number < $last} {incr number} {
      set source_line [string trim [lindex $body [expr {$number - $start}]]]
      if {[string match "#*" $source_line]} { puts $out $source_line }
    }
    dict set shown $key [expr {$last - 1}]
  }
  puts $out $text
}
close $out

# The flat file must give the same constraints as its source, as the timer writes them out.
set record [file join $::env(LOG_DIR) [file rootname [file tail $::env(OUT)]]]
write_sdc $record.source.sdc
read_sdc -mode flat $::env(OUT)
write_sdc -mode flat $record.flat.sdc
foreach side {source flat} {
  set stream [open $record.$side.sdc]
  set written($side) [read $stream]
  close $stream
}
if {$written(source) ne $written(flat)} {
  puts "FAIL: [file tail $::env(OUT)] and $source_sdc give different constraints, see $record.source.sdc"
  exit 1
}
puts "[file tail $::env(OUT)]: [llength $handoff::calls] commands, the same constraints as $source_sdc"
