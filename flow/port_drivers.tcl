# input ramps on the output paths
# The block's timing views give each output the clock-to-output arc of flat timing, but the arc
# comes out a few ps late where a cell near the port has a slow input ramp: 5.9 ps in release
# 1.2's ECO view at a ramp of 0.9 ns, against 3.8 ps or less below 0.5 ns. A buffer beside the
# source of such a net takes over the port's long wire, and a second one the other loads if the
# source still ramps slowly.
proc input_ramp {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc net_source {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}

proc buffer_near {source cell loads name} {
  lassign [$source getLocation] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  $buffer setDoNotTouch 1
  return $buffer
}

proc buffer_port_drivers {limit prefix} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { continue }
      set ramp [input_ramp [get_pins [$driver getName]/A]]
      set source [net_source [$driver findITerm A]]
      if {$ramp <= $limit || $source eq ""} { continue }

      set port_buffer [buffer_near $source sg13g2_buf_4 [list [$driver getName]/A] ${prefix}_[incr count]]
      estimate_parasitics -placement
      set source_ramp [input_ramp [get_pins [$port_buffer getName]/A]]
      set buffer_input [get_pins [$port_buffer getName]/A]
      set others [lmap load [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == input"] {
        if {[get_full_name $load] eq [get_full_name $buffer_input]} { continue }
        set load
      }]
      if {$source_ramp > $limit && [llength $others]} {
        buffer_near $source sg13g2_buf_2 $others ${prefix}_[incr count]
        estimate_parasitics -placement
      }
      puts [format "port driver: %s had a %.3f ns input ramp, its source %.3f ns, %d other loads" \
        [$bterm getName] $ramp $source_ramp [llength $others]]
    }
  }
  puts "port drivers: $count buffers against input ramps over $limit ns"
}
