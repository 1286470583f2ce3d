set block [ord::get_db_block]

# SRAM capture registers in the pin channel
# The placer pulls the capture registers of bits with wide fanout toward the readout logic, up
# to 300 um from their A_DOUT pins. That wire alone exceeds the pin's 64 fF limit once
# extracted, and the read path is the slowest in the core. Each register, and any buffer or
# inverter between it and its pin, is therefore moved into the channel beside the pin, with
# alternate bits in the first and second row so that the registers fit the pin pitch.
# the macro halo, whose variable the placement stage no longer sees
set halo 4.0
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set moved 0
set ::capture_registers {}
set skipped {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} { continue }
  set box [$sram getBBox]
  foreach pin [$sram getITerms] {
    if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$pin getMTerm] getName] -> bit]} { continue }

    # pin to register, through single-fanout buffers and inverters
    set chain {}
    set net [$pin getNet]
    set register ""
    while {$net ne "NULL" && [llength $chain] < 6} {
      set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
      }]
      if {[llength $loads] != 1} { break }
      set load [lindex $loads 0]
      set inst [$load getInst]
      set cell [[$inst getMaster] getName]
      lappend chain $inst
      if {[string match sg13g2_sdf* $cell]} {
        set register $inst
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_} $cell]} { break }
      set net [[$inst findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]] getNet]
    }
    if {$register eq ""} {
      lappend skipped "[$sram getName]/A_DOUT\[$bit\]"
      continue
    }

    # From the channel the register drives the long net west to the readout logic, which
    # extraction read at up to 367 fF against the 300 fF limit of the drive-1 flop. It takes
    # the drive-2 flop, and is kept from the resizer once the chains are stitched, because
    # the resizer sized it back down to drive 1.
    if {[[$register getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      $register swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    }
    lappend ::capture_registers $register

    lassign [$pin getAvgXY] found pin_x pin_y
    set offset [expr {$halo + ($bit % 2 + 0.5) * $row_height}]
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[ord::dbu_to_microns [$box yMax]] + $offset}]
    } else {
      set y [expr {[ord::dbu_to_microns [$box yMin]] - $offset - $row_height}]
    }
    foreach inst $chain {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$pin_x - $width / 2}] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "sram capture: $moved cells moved beside their A_DOUT pins"
if {[llength $skipped] > 0} {
  puts "sram capture: no single capture register behind [llength $skipped] pins: $skipped"
}
