set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[string match *.def $::env(LAYOUT)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}
set block [ord::get_db_block]
proc um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# cells by kind
set kinds {cells 0 buffers 0 inverters 0 clock 0 hold 0 spares 0 ties 0 diodes 0 fill 0 taps 0}
set areas $kinds
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [um2 $master]
  if {[$master isBlock]} { set sram_area [expr {$sram_area + $area}]; continue }
  if {[string match spare_* [$inst getName]]} {
    dict incr kinds spares
    dict set areas spares [expr {[dict get $areas spares] + $area}]
    if {[string match sg13g2_tie* $name]} { dict incr kinds ties }
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)} $name]} { set kind fill } \
  elseif {[regexp {tap} $name]} { set kind taps } \
  elseif {$name eq "sg13g2_antennanp"} { set kind diodes } \
  else { set kind cells }
  dict incr kinds $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "cells" || ![regexp {^sg13g2_(buf_|dlygate|inv_)} $name]} { continue }
  set inst_name [$inst getName]
  if {[regexp {^hold[_0-9]} $inst_name]} { set group hold } \
  elseif {[regexp {^(clkbuf|clkload|sram_clock)} $inst_name]} { set group clock } \
  elseif {[string match sg13g2_inv_* $name]} { set group inverters } \
  else { set group buffers }
  dict incr kinds $group
  dict set areas $group [expr {[dict get $areas $group] + $area}]
}

# hold buffers on the SRAM inputs, followed back from each pin
set sram_hold 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    while 1 {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "" || ![regexp {^hold[_0-9]} [$driver getName]]} { break }
      incr sram_hold
      set net [[$driver findITerm A] getNet]
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set logic [dict get $areas cells]
puts [format "cells %d (%.0f um2), of them buffers %d (%.0f um2), inverters %d, clock buffers %d, hold buffers %d" \
  [dict get $kinds cells] $logic [dict get $kinds buffers] [dict get $areas buffers] [dict get $kinds inverters] \
  [dict get $kinds clock] [dict get $kinds hold]]
puts [format "spare cells %d (%.0f um2), of them tie cells %d, apart from cells" [dict get $kinds spares] \
  [dict get $areas spares] [dict get $kinds ties]]
puts [format "hold buffer area %.0f um2, %.2f %% of cell area without spares" [dict get $areas hold] \
  [expr {100.0 * [dict get $areas hold] / $logic}]]
puts "hold buffers on SRAM inputs $sram_hold"
puts [format "diodes %d, taps %d, fill %d" [dict get $kinds diodes] [dict get $kinds taps] [dict get $kinds fill]]
set placed [expr {$logic + [dict get $areas spares] + [dict get $areas diodes] + [dict get $areas taps] + $sram_area}]
puts [format "utilization %.1f %% (cells, spares, diodes, taps and SRAMs over the core)" [expr {100.0 * $placed / $core_area}]]

# against the keep-out and the hold-buffer limit, when asked
if {[info exists ::env(KEEPOUT)]} {
  set free [expr {$core_area - $::env(KEEPOUT) ** 2}]
  puts [format "final utilization %.1f %% of the core less the keep-out (reported, no limit)" \
    [expr {100.0 * $placed / $free}]]
}
if {[info exists ::env(HOLD_LIMIT)]} {
  set share [expr {100.0 * [dict get $areas hold] / $logic}]
  set met [expr {$share < $::env(HOLD_LIMIT)}]
  puts [format "hold buffer share %.2f %% of cell area without spares (below %s %%): %s" $share $::env(HOLD_LIMIT) \
    [expr {$met ? "met" : "missed"}]]
  if {!$met} { exit 1 }
}
