set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set stack_x0 [expr {$core_x1 - $::env(EAST_STRIP) - [ord::dbu_to_microns [$sram getWidth]]}]

proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} { return [list $name] }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc put_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# west: hit bus, one slot for each wire group from the keep-out up
set hit_data [bus_bits $block hit_data]
set groups [expr {[llength $hit_data] / 8}]
set west_y0 [expr {$core_y0 + $::env(KEEPOUT) + 10.0}]
set slot [expr {($core_y1 - 10.0 - $west_y0) / ($groups + 1)}]
for {set group 0} {$group < $groups} {incr group} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set y [expr {$west_y0 + $group * $slot + $bit * 0.84}]
    put_pin [lindex $hit_data [expr {8 * $group + $bit}]] Metal3 0 $y
  }
}
put_pin hit_valid Metal3 0 [expr {$west_y0 + $groups * $slot}]
put_pin hit_first Metal3 0 [expr {$west_y0 + $groups * $slot + 1.68}]

# east: candidates in the middle, readout around them
set readout_low [lrange [bus_bits $block ro_data] 0 31]
set readout_high [lrange [bus_bits $block ro_data] 32 end]
set east [concat $readout_low ro_valid ro_last ro_ready cand_valid \
  [bus_bits $block cand_first] [bus_bits $block cand_second] $readout_high]
set east_y0 [expr {$core_y0 + 0.1 * ($core_y1 - $core_y0)}]
set east_pitch [expr {0.8 * ($core_y1 - $core_y0) / [llength $east]}]
set index 0
foreach name $east {
  put_pin $name Metal3 $die_x1 [expr {$east_y0 + $index * $east_pitch}]
  incr index
}

# north: bus and fabric side at the west end, core clock over the trigger band
set north {}
foreach name {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata ahb_hready
              ahb_hreadyout ahb_hresp ahb_hrdata fabric_clk fabric_rst_n
              test_mode scan_en scan_in scan_out} {
  lappend north {*}[bus_bits $block $name]
}
set index 0
foreach name $north {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  put_pin $name $layer [expr {$core_x0 + 20.0 + $index * 1.92}] $die_y1
  incr index
}
set band_middle [expr {($core_x0 + $stack_x0) / 2.0}]
put_pin core_clk Metal4 $band_middle $die_y1
put_pin core_rst_n Metal2 [expr {$band_middle + 5.76}] $die_y1
put_pin l1a Metal2 [expr {$stack_x0 - 20.0}] $die_y1

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}
