set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_TOOL_COMMANDS)
source [file dirname [info script]]/../flow/round.tcl
source [file dirname [info script]]/../flow/fill.tcl

# libraries, the frozen routed design and its constraints
open_routed $pdk/sg13g2_stdcell/lib $::env(ECO_START) $::env(ECO_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]

# raised wire capacitance
source $kit/setRC.tcl
set rules $kit/IHP_rcx_patterns.rules

# banned cells, with the flow's own bars
set stream [open $kit/banned.txt]
set banned [split [string trim [read $stream]] "\n"]
close $stream
set_dont_use [concat $banned sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold]

proc report_stage {stage} {
  puts "stage $stage"
  foreach corner {slow fast} {
    puts "corner $corner setup [format %.3f [worst_slack -corner $corner -max]] hold [format %.3f [worst_slack -corner $corner -min]]"
  }
  report_tns -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

proc count_banned {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::banned} { incr count }
  }
  return $count
}

extract_wires $rules
report_stage start
puts "banned instances at start: [count_banned]"

# Fill goes first and is placed again once the changes are routed. Each extraction in between
# sees the fill that the layout will carry.
remove_fillers
remove_metal_fill
set start [record]

global_route -start_incremental

# like-pinned replacements
# Delay cells were used as hold buffers: they become plain buffers and hold is repaired below.
set replacement {sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_dlygate4sd2_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_buf_2}
set replaced [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $replacement $name]} { continue }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster [dict get $replacement $name]]
  $inst setDoNotTouch $held
  dict incr replaced $name
}

# four-input and-or-invert gates
# Each becomes an sg13g2_a221oi_1 with C1 held low. A tie cell serves up to eight gates of one
# 20 um square, within the library's fanout limit.
set aoi [$db findMaster sg13g2_a221oi_1]
set tie [$db findMaster sg13g2_tielo]
set square [ord::microns_to_dbu 20]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_a22oi_1"} { continue }
  lassign [$inst getLocation] x y
  dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" [$inst getName]
}
set ties 0
dict for {key names} $groups {
  for {set first 0} {$first < [llength $names]} {incr first 8} {
    set members [lrange $names $first [expr {$first + 7}]]
    set tie_net [odb::dbNet_create $block eco_tie_lo_[incr ties]]
    set tie_inst [odb::dbInst_create $block $tie eco_tie_$ties]
    [$tie_inst findITerm L_LO] connect $tie_net
    foreach name $members {
      set old [$block findInst $name]
      set nets [dict create]
      foreach pin {A1 A2 B1 B2 Y} {
        dict set nets $pin [[$old findITerm $pin] getNet]
      }
      # the revision field's nets are dont_touch, which would refuse the swap
      set held {}
      dict for {pin net} $nets {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend held $net
        }
      }
      lassign [$old getLocation] x y
      set orient [$old getOrient]
      odb::dbInst_destroy $old
      set new [odb::dbInst_create $block $aoi $name]
      $new setOrient $orient
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      dict for {pin net} $nets {
        if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
      }
      [$new findITerm C1] connect $tie_net
      foreach net $held { $net setDoNotTouch 1 }
      dict incr replaced sg13g2_a22oi_1
    }
    $tie_inst setOrient [$new getOrient]
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus PLACED
  }
}
# input port buffers
# Setup repair takes out buffers on the paths that it rebuilds, which in one trial left ro_ready
# on logic with no buffer. The buffer behind each input port is kept.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
}

# output ports that logic drives directly
# The scan chains end on register outputs that also feed logic. Each such port gets a buffer of
# its own, placed at the core's edge beside its pin.
set buffer [$db findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^sg13g2_(buf_|tie)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  incr port_buffers
  set port_net [odb::dbNet_create $block port_net_$port_buffers]
  $bterm disconnect
  $bterm connect $port_net
  set inst [odb::dbInst_create $block $buffer port_buffer_$port_buffers]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $port_net
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "port buffer on [$bterm getName]"
}

global_connect
dict for {name count} $replaced {
  puts "replaced $name: $count"
}
puts "tie cells added: $ties"
puts "banned instances after replacement: [count_banned]"

# repair at the raised capacitance
# Setup repair also resizes and unbuffers paths that meet, so it runs only on a miss.
# Sign-off's slow corner adds 12% to the extracted capacitance, so repair keeps that share of
# each capacitance and slew limit in hand.
proc repair {} {
  repair_design -cap_margin $::env(ECO_LIMIT_MARGIN) -slew_margin $::env(ECO_LIMIT_MARGIN)
  if {[worst_slack -corner slow -max] < 0} {
    repair_setup_in_place
  }
  repair_hold_in_place $::env(ECO_HOLD_MARGIN)
}

proc failing {} {
  expr {[worst_slack -corner slow -max] < 0 || [worst_slack -corner slow -min] < 0 ||
    [worst_slack -corner fast -max] < 0 || [worst_slack -corner fast -min] < 0 ||
    [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0}
}

proc reroute {} {
  set count 0
  foreach net [changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "wires removed from $count nets"
  global_route -end_incremental
  detailed_route -output_drc $::out/eco_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::out/eco_drc.rpt -verbose 1
  }
}

estimate_parasitics -placement
report_stage replaced
source [file dirname [info script]]/../flow/port_drivers.tcl
buffer_port_drivers $::env(PORT_DRIVER_SLEW) eco_port_driver
repair
legalize
reroute

# a second round on extracted wires
with_metal_fill {extract_wires $rules}
report_stage routed
if {[failing]} {
  set start [record]
  global_route -start_incremental
  repair
  legalize
  reroute
  with_metal_fill {extract_wires $rules}
  report_stage rerouted
}

# fill and results
filler_placement $::env(ECO_FILL_CELLS)
global_connect
fill_metal
check_placement
extract_wires $rules
report_stage final
set left [count_banned]
puts "banned instances at end: $left"
if {$left > 0} {
  error "$left banned instances left: the kit's list holds a cell that has no replacement here"
}
write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog $out/7_eco.v
write_sdc $out/7_eco.sdc
