set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_root.tcl]

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# The synchronizer wrappers name their first register stage, which must not end a chain.
proc synchronizer_first {inst} {
  regexp {(^|\.)stage(\[[0-9]+\])?(\$|$)} [$inst getName]
}

proc location {inst} {
  set bbox [$inst getBBox]
  list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
}

# serpentine order inside a band of rows: stripes of about 20 um, alternating direction
proc band_order {insts} {
  set stripe [ord::microns_to_dbu 20.0]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc stitch {block chain insts} {
  # keep a synchronizer's first stage off the chain's end
  set last [expr {[llength $insts] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![synchronizer_first [lindex $insts $index]]} { break }
  }
  if {$index < 0} { error "scan chain $chain holds only synchronizer stages" }
  if {$index != $last} {
    set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
  }
  dict set ::scan_chain_order $chain [lmap inst $insts {$inst getName}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set buffer [port_buffer $block $scan_in scan_in_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $net
  foreach inst $insts {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [output_net $block $inst]
  }

  # the port leaves its tie-off for the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} { remove_dangling $old }
  set buffer [port_buffer $block $scan_out scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm X] connect $net
  $scan_out connect $net
}

# Port buffers were added before the stitch, so every scan port gets its own here, placed in
# the core next to its pin.
proc port_buffer {block port name} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set inside [ord::microns_to_dbu 5.0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inside), [$core xMax] - $inside)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inside), [$core yMax] - $inside)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} { return }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dangling $input }
  }
}

set core_chains $::env(SCAN_CORE_CHAINS)
set domains [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "flop [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

# core flops: bands of equal count from south to north
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains core_clk] {
  list $inst [lindex [location $inst] 1]
}]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set band [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]
  stitch $block $chain [band_order $band]
  puts "scan chain $chain: core_clk, [llength $band] flops"
}
set fabric [dict get $domains fabric_clk]
stitch $block $core_chains [band_order $fabric]
puts "scan chain $core_chains: fabric_clk, [llength $fabric] flops"

# the new port buffers join the supply nets
global_connect

# chain list for the netlist scan simulation, in shift order from scan_in
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain names} $::scan_chain_order {
  foreach name $names { puts $chain_file "$chain $name" }
}
close $chain_file
