set folder $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# flat figures of the view session
set flat [dict create]
set means [dict create]
set stream [open $::env(ARRIVALS)]
foreach line [split [read $stream] \n] {
  if {$line eq ""} { continue }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    mean { dict set means [lindex $fields 1] [lindex $fields 2] }
    min - max { dict set flat [lindex $fields 1] [lindex $fields 0] [lrange $fields 2 3] }
    default { fail "$::env(ARRIVALS): unread line: $line" }
  }
}
close $stream
if {![dict size $flat] || ![dict size $means]} { fail "$::env(ARRIVALS) holds no arrivals" }

# the model as a chip sees it: one instance, its ports wired to the top's
set stream [open $folder/iguana_acf.v]
set netlist [read $stream]
close $stream
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?\w+\s*;} $netlist]
set names [lmap declaration $declarations { regsub {.*?(\w+)\s*;\s*$} $declaration {\1} }]
set top $::env(LOG_DIR)/model_top_$corner.v
set stream [open $top w]
puts $stream "module model_top ([join $names {, }]);"
foreach declaration $declarations { puts $stream [string trim $declaration] }
puts $stream "iguana_acf u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $stream endmodule
close $stream

read_liberty $::env(MODEL)
read_verilog $top
link_design model_top

# The clocks reach the block's pins with an ideal edge and the outputs carry the loads of the
# constraints, as when the model was written.
dict for {clock mean} $means {
  create_clock -name $clock -period 10 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set stream [open $::env(SDC)]
foreach line [split [read $stream] \n] {
  if {[string match "set_load *" $line]} { eval $line }
}
close $stream

# every output against the flat arrival
set compared 0
set largest 0
dict for {port sides} $flat {
  set_output_delay 0 -clock [lindex $sides 1 0] [get_ports $port]
}
dict for {port sides} $flat {
  dict for {side record} $sides {
    lassign $record clock expected
    set path [find_timing_paths -path_delay $side -to [get_ports $port]]
    if {![llength $path]} {
      fail "$corner $side $port: no path in the model"
      continue
    }
    set found [get_property $path arrival]
    set largest [expr {max($largest, abs($found - $expected))}]
    if {abs($found - $expected) > $tolerance} {
      fail [format "%s %s %s: the model gives %.4f ns, flat timing %.4f ns" $corner $side $port $found $expected]
    }
    incr compared
  }
}
puts [format "model check %s: %d clock-to-output arrivals compared, largest difference %.4f ns, allowed %s ns" \
  $corner $compared $largest $tolerance]

# scan outputs: the earliest change after the clock pin against the mean register arrival
foreach port [lsort -dictionary [dict keys $flat {scan_out*}]] {
  lassign [dict get $flat $port min] clock expected
  set path [find_timing_paths -path_delay min -to [get_ports $port]]
  puts [format "scan output %s %s: clock-to-output min %.3f ns, flat %.3f ns, mean register arrival of %s %.3f ns" \
    $corner $port [get_property $path arrival] $expected $clock [dict get $means $clock]]
}

if {$failures} {
  puts "model check $corner: $failures failures"
  exit 1
}
puts "model check $corner: passed"
