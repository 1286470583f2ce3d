set block [ord::get_db_block]

# spare flip-flops join the other spares once they are sinks of the tree
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# port budgets from the tree
# The flow has dropped SDC_FILE by now, so the constraints come under a name of their own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Scan enable is left free, so that hold is repaired on the shift paths too. Its buffer tree
# from placement stays as it is.
unset_case_analysis [get_ports scan_en]
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_buffers 0
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  set net [lindex $scan_nets $index]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { continue }
    $inst setDoNotTouch 1
    incr scan_buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend scan_nets [$output getNet] }
    }
  }
}
puts "scan enable: $scan_buffers buffers kept"

proc clock_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# port drivers, then setup on the tree as built
source [file dirname [info script]]/port_drivers.tcl
estimate_parasitics -placement
buffer_port_drivers $::env(PORT_DRIVER_SLEW) port_driver
repair_timing_helper -setup

# SRAM clock taps
# The SRAMs get branches of their own from the clock pin, so the register tree keeps its load.
# Each facing pair has a buffer in its channel, fed by repeaters about every 800 um, so that
# most of the branch delay lies in cells, as in the tree.
estimate_parasitics -placement
set advance $::env(SRAM_CLOCK_ADVANCE)
set tolerance 0.03
set root [[$block findBTerm core_clk] getNet]
set root_driver ""
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} { set root_driver [$iterm getInst] }
}
lassign [pin_center [$root_driver findITerm A]] root_x root_y
set root_x [ord::dbu_to_microns $root_x]
set root_y [ord::dbu_to_microns $root_y]
set names [lmap inst $::sram_clock_insts {string cat $inst /A_CLK}]
foreach name $names {
  [[$block findInst [file dirname $name]] findITerm A_CLK] connect $root
}

set kept {}
set taps {}
for {set pair 0} {$pair < [llength $names] / 2} {incr pair} {
  set pins [lrange $names [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set points [lmap name $pins {
    pin_center [[$block findInst [file dirname $name]] findITerm A_CLK]
  }]
  set x [ord::dbu_to_microns [expr {([lindex $points 0 0] + [lindex $points 1 0]) / 2}]]
  set y [ord::dbu_to_microns [expr {([lindex $points 0 1] + [lindex $points 1 1]) / 2}]]
  set location [list $x $y]
  set tap [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name sram_clock_tap_$pair -net_name sram_clock_$pair]
  set tap [$block findInst [get_full_name $tap]]
  lappend kept $tap
  lappend taps [list $pair $tap $location [lindex $pins 0]]

  # repeaters back to the root, down the trigger band and then east into the channel, clear of the SRAMs
  set down [expr {abs($y - $root_y)}]
  set length [expr {$down + abs($x - $root_x)}]
  set stages [expr {int(ceil($length / 800.0))}]
  set driven $tap
  for {set stage 1} {$stage < $stages} {incr stage} {
    set way [expr {$length * (1.0 - double($stage) / $stages)}]
    if {$way <= $down} {
      set point [list $root_x [expr {$root_y + ($y > $root_y ? $way : -$way)}]]
    } else {
      set point [list [expr {$root_x + ($x > $root_x ? 1 : -1) * ($way - $down)}] $y]
    }
    set repeater [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [$driven getName]/A] \
      -location $point -buffer_name sram_clock_repeater_${pair}_$stage \
      -net_name sram_clock_repeater_${pair}_$stage]
    set driven [$block findInst [get_full_name $repeater]]
    lappend kept $driven
  }
  puts [format "sram clock: pair %d, %.0f um from the root, %d repeaters" $pair $length [expr {$stages - 1}]]
}
estimate_parasitics -placement

# Delay buffers are added one at a time while each brings a pair closer to the slow-corner
# advance. The branch slows less than the tree at the fast corner, so a buffer that would leave
# less than the least fast-corner advance is taken back.
set least_fast $::env(SRAM_CLOCK_ADVANCE_FAST)
set mean_slow [mean_clock_arrival core_clk slow]
set mean_fast [mean_clock_arrival core_clk fast]
foreach entry $taps {
  lassign $entry pair tap location pin
  set reached [expr {$mean_slow - [clock_arrival $pin slow]}]
  set reached_fast [expr {$mean_fast - [clock_arrival $pin fast]}]
  set step 0
  while {$reached > $advance + $tolerance && $step < 8} {
    set delay [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [$tap getName]/A] \
      -location $location -buffer_name sram_clock_delay_${pair}_$step \
      -net_name sram_clock_delay_${pair}_$step]
    set delay [$block findInst [get_full_name $delay]]
    estimate_parasitics -placement
    set later [expr {$mean_slow - [clock_arrival $pin slow]}]
    set later_fast [expr {$mean_fast - [clock_arrival $pin fast]}]
    if {abs($later - $advance) >= abs($reached - $advance) || $later_fast < $least_fast} {
      remove_buffers [list [$delay getName]]
      estimate_parasitics -placement
      break
    }
    set reached $later
    set reached_fast $later_fast
    set tap $delay
    lappend kept $delay
    incr step
  }
  puts [format "sram clock: pair %d with %d delay buffers, advance %.3f ns slow, %.3f ns fast" \
    $pair $step $reached $reached_fast]
}
foreach inst $kept {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}

# hold, with the SRAMs on their taps
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM clock advance and port registers against the register mean
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  foreach name $names {
    puts [format "sram clock: %s %s advance %.3f ns" $corner $name [expr {$mean - [clock_arrival $name $corner]}]]
  }
}

# port registers on the three edges
set inputs [get_ports {hit_* l1a ro_ready ahb_h*}]
set outputs [get_ports {cand_* ro_valid ro_data* ro_last ahb_h*}]
set registers [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to $outputs -startpoints_only -only_cells]]
foreach clock {core_clk fabric_clk} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    set worst 0.0
    set count 0
    foreach cell [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
      if {$cell eq "" || [get_pins -quiet $cell/CLK] eq ""} { continue }
      if {[catch {clock_arrival $cell/CLK $corner $clock} arrival]} { continue }
      set worst [expr {max($worst, abs($arrival - $mean))}]
      incr count
    }
    puts [format "port registers: %s %s %d, worst %.3f ns from the mean" $clock $corner $count $worst]
  }
}
