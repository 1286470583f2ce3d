source [file dirname [info script]]/corner_libs.tcl
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
# mean clock arrival of the registers behind each clock gate, against the clock's mean
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}
set mean [mean_clock_arrival core_clk]
set block [ord::get_db_block]
set sums [dict create]
foreach inst [$block getInsts] {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  set iterm $clk
  set gate ungated
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { break }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq ""} { break }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} { set gate [$driver getName]; break }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { break }
  }
  set arrival [clock_arrival [$inst getName]/CLK]
  if {$arrival eq ""} { continue }
  dict lappend sums $gate [expr {$arrival - $mean}]
}
set rows {}
dict for {gate values} $sums {
  set total 0.0
  foreach v $values { set total [expr {$total + $v}] }
  lappend rows [list $gate [llength $values] [expr {$total / [llength $values]}]]
}
puts [format "clock branches %s: %d gates, mean register arrival %.4f ns" $corner [expr {[llength $rows] - 1}] $mean]
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts [format "branch %-70s %5d registers %+.4f ns" {*}$row]
}
