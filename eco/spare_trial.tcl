set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(TRIAL_OUT)
set ample $::env(TRIAL_AMPLE_SLACK)
set_thread_count $::env(TRIAL_THREADS)
source [file dirname [info script]]/../flow/round.tcl
source [file dirname [info script]]/../flow/fill.tcl
source [file dirname [info script]]/../flow/spare_plan.tcl

open_routed $pdk/sg13g2_stdcell/lib $::env(TRIAL_START) $::env(TRIAL_SDC)
set block [ord::get_db_block]
write_verilog $out/frozen.v

# Fill is taken out before the frozen timing, as sign-off's extraction leaves it out, and is
# placed again once the patch is routed.
remove_metal_fill
extract $out before

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts "corner $corner $stage: setup [format %.3f [worst_slack -corner $corner -max]] hold [format %.3f [worst_slack -corner $corner -min]]"
  }
}
report_corners before

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_slack {pin kind} {
  set slack [get_property [get_pins $pin] $kind]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return [format %.3f $slack]
}

# clusters and their free inverters
# An inverter is free while its input is on its cluster's tie net and its output is open.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> region number kind]} { continue }
  set key ${region}_$number
  set box [$inst getBBox]
  if {![dict exists $clusters $key]} {
    dict set clusters $key [dict create region $region box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] free {}]
  }
  lassign [dict get $clusters $key box] x0 y0 x1 y1
  dict set clusters $key box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  if {$kind ne "inv"} { continue }
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL" && [string match spare_*_low_* [$input getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    dict with clusters $key { lappend free $inst }
  }
}
dict for {key cluster} $clusters {
  lassign [dict get $cluster box] x0 y0 x1 y1
  dict set clusters $key centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
puts "spare clusters: [dict size $clusters]"

# registers within reach
# Each register's patch takes the cluster nearest the middle of its driver and its D pin, and
# the D pin must lie within the reach of that cluster.
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} { continue }
  set d [$inst findITerm D]
  set net [$d getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { continue }
  set pin [centre [$d getBBox]]
  lassign [centre [$driver getBBox]] x y
  set middle [list [expr {($x + [lindex $pin 0]) / 2}] [expr {($y + [lindex $pin 1]) / 2}]]
  set nearest ""
  dict for {key cluster} $clusters {
    if {[llength [dict get $cluster free]] < 2} { continue }
    set away [distance $middle [dict get $cluster centre]]
    if {$nearest eq "" || $away < [lindex $nearest 1]} { set nearest [list $key $away] }
  }
  if {$nearest eq ""} { continue }
  set key [lindex $nearest 0]
  set reach [distance $pin [dict get $clusters $key centre]]
  if {$reach > $spare_reach} { continue }
  set name [$inst getName]/D
  lappend candidates [list $name $key [dict get $clusters $key region] $reach [pin_slack $name slack_max]]
}
puts "registers within reach: [llength $candidates]"

# The least setup slack of all marks the tight patch. Every other region takes the register
# nearest its cluster among those with ample slack, or the one with the most slack where none
# has that much.
set picks [dict create]
set tight [lindex [lsort -real -index 4 $candidates] 0]
dict set picks [lindex $tight 2] [concat $tight tight]
foreach candidate [lsort -real -index 3 $candidates] {
  lassign $candidate name key region reach slack
  if {[dict exists $picks $region] || $slack < $ample} { continue }
  dict set picks $region [concat $candidate ample]
}
foreach region [lsort -unique [lmap candidate $candidates {lindex $candidate 2}]] {
  set members [lsearch -all -inline -index 2 $candidates $region]
  set most [lindex [lsort -real -decreasing -index 4 $members] 0]
  puts "region $region: [llength $members] registers within reach, most setup slack [lindex $most 4] ns"
  if {![dict exists $picks $region]} {
    dict set picks $region [concat $most most]
  }
}
dict for {region pick} $picks {
  dict lappend picks $region [pin_slack [lindex $pick 0] slack_min]
}

global_route -start_incremental

# patches
# Tie nets and spares are dont_touch, which refuses a reconnection, so the marks are cleared
# and set again around it.
set changed [dict create]
set patches {}
foreach region [lsort [dict keys $picks]] {
  lassign [dict get $picks $region] pin key region reach slack choice hold
  set d [$block findITerm $pin]
  set signal [$d getNet]
  lassign [lrange [dict get $clusters $key free] 0 1] first second
  dict set changed [$signal getName] $signal

  set ties {}
  foreach inst [list $first $second] {
    set tie [[$inst findITerm A] getNet]
    dict set changed [$tie getName] $tie
    lappend ties $tie
    $tie setDoNotTouch 0
    $inst setDoNotTouch 0
  }
  set middle [odb::dbNet_create $block spare_trial_${region}_inverted]
  set patched [odb::dbNet_create $block spare_trial_${region}_restored]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $signal
  [$first findITerm Y] connect $middle
  [$second findITerm A] disconnect
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $patched
  $d disconnect
  $d connect $patched
  foreach net $ties { $net setDoNotTouch 1 }
  foreach inst [list $first $second] { $inst setDoNotTouch 1 }

  lappend patches [list $region $choice $pin [$signal getName] $key [$first getName] [$second getName] $reach $slack $hold]
  puts "patch $region ($choice): [$signal getName] to $pin through [$first getName] and [$second getName],\
    [format %.1f $reach] um from the cluster"
}

# incremental route
set started [clock milliseconds]
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/trial_drc.rpt -verbose 1
puts "route time: [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
set stream [open $out/trial_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "detailed route violations: $violations"
check_antennas

# slack on each patched path
extract $out after
puts [format "%-10s %-6s %-52s %8s %8s %8s %8s" region choice register setup_before setup_after hold_before hold_after]
foreach patch $patches {
  lassign $patch region choice pin net key first second reach slack hold
  puts [format "%-10s %-6s %-52s %8.3f %8.3f %8.3f %8.3f" $region $choice $pin $slack \
    [pin_slack $pin slack_max] $hold [pin_slack $pin slack_min]]
}
report_corners after

# fill and results
fill_metal
write_db $out/spare_trial.odb
write_def $out/spare_trial.def
write_verilog $out/spare_trial.v
