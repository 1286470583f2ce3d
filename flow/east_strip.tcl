# east strip region for the output registers of the east edge
set block [ord::get_db_block]
set core [$block getCoreArea]
set stack_x1 [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set stack_x1 [expr {max($stack_x1, [[$inst getBBox] xMax])}]
  }
}
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set region [odb::dbRegion_create $block east_strip]
odb::dbBox_create $region [expr {$stack_x1 + $halo}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_outputs]

# registers behind each output port of the east edge, through any buffers of the netlist
set edge [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu 1]}]
set registers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
  set box [$bterm getBBox]
  if {[$box xMin] < $edge} { continue }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { break }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      if {[$driver getGroup] eq "NULL"} {
        $group addInst $driver
        incr registers
      }
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { break }
    set net [[$driver findITerm A] getNet]
  }
}
puts [format "east strip: %d output registers in x %.2f to %.2f um" $registers \
  [ord::dbu_to_microns [expr {$stack_x1 + $halo}]] [ord::dbu_to_microns [$core xMax]]]
