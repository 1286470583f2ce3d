# Every SRAM input, and every gate input that an SRAM output drives, gets a diode before global
# routing, which keeps the block's longest nets protected without a later repair round.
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

# capture register behind an SRAM output, with the buffers and inverters ahead of it
set ::capture_cells {}
proc hold_capture {inst} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set cell [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(sdf|buf_|inv_)} $cell]} { return }
    lappend ::capture_cells $inst
    if {[string match sg13g2_sdf* $cell]} { return }
    set output [$inst findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]]
    set loads [lmap iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $loads] != 1} { return }
    set inst [[lindex $loads 0] getInst]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $iterm sram_diode_[incr count]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend ::capture_cells [$driver getInst]
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          add_diode $block $diode $load sram_diode_[incr count]
          hold_capture [$load getInst]
        }
      }
    }
  }
}
puts "sram antenna: $count diodes"

# The capture registers, the buffers ahead of them and the tie cells of the SRAM inputs keep
# their place in the pin channel while the diodes are legalized. Otherwise the diodes push them
# hundreds of microns out of it, and the tie nets crowd the channel mouths.
global_connect
# The clock tree's cells stay too, as the tree's hold repair saw them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend ::capture_cells $inst }
  }
}
set ::capture_cells [lsort -unique $::capture_cells]
puts "sram antenna: [llength $::capture_cells] cells held while the diodes are legalized"
foreach inst $::capture_cells { $inst setPlacementStatus FIRM }
detailed_placement
foreach inst $::capture_cells { $inst setPlacementStatus PLACED }
check_placement -verbose
