# The SRAM abstract has no antenna figures, so check_antennas cannot see its nets. A diode is
# placed beside every SRAM input and beside every gate input that an SRAM output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {block diode iterm name} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # the SRAM clock taps are dont_touch, which would refuse the diode
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $iterm sram_diode_[incr count]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          add_diode $block $diode $load sram_diode_[incr count]
        }
      }
    }
  }
}
puts "sram antenna: $count diodes"

global_connect
detailed_placement
check_placement -verbose
