set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)
set block [ord::get_db_block]

set failures 0
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL: [uplevel 1 [list subst $message]]"
    incr ::failures
  }
}
proc um {value} { ord::dbu_to_microns $value }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }
proc figure {text since} {
  puts "$text: [expr {$::failures > $since ? "missed" : "met"}]"
}
set routed [info exists ::env(ROUTED)]

# settings
set settings {}
foreach file [list $::env(CONFIG) $::env(OUTLINE)] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*\+?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $handle
}
foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 KEEPOUT 250
                      SRAM_CHANNEL 60 SRAM_PAIR_GAP 30 SCAN_CORE_CHAINS 8 CORNERS {slow fast}} {
  expect {[dict exists $settings $name] && [dict get $settings $name] eq $value} \
    "$name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], not $value"
}

# outline: 1.3 to 1, 53 % at the start with the keep-out added back
lassign [dict get $settings CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set since $failures
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
expect {[near [expr {$core_width / $core_height}] 1.3 0.01]} \
  "core aspect [format %.3f [expr {$core_width / $core_height}]]"
figure "aspect ratio [format %.3f [expr {$core_width / $core_height}]] (1.3)" $since
set since $failures
set start [expr {([dict get $settings SCAN_CELL_AREA] + 900614.0) / ($core_width * $core_height - 62500.0)}]
expect {[near $start 0.53 0.003]} "starting utilization [format %.4f $start]"
figure "starting utilization [format %.2f [expr {100 * $start}]] % of the core less the keep-out (53 %)" $since
expect {[um [$die xMin]] == 0 && [um [$die yMin]] == 0 && [near $die_x1 [expr {$core_x1 + $core_x0}] 0.01] \
  && [near $die_y1 [expr {$core_y1 + $core_y0}] 0.01]} "die does not frame the core evenly"
expect {$core_x0 >= 16.5 && $core_y0 >= 16.5} "no room for the ring"
foreach row [$block getRows] {
  set box [$row getBBox]
  expect {[um [$box xMin]] >= $core_x0 - 0.01 && [um [$box xMax]] <= $core_x1 + 0.01 \
    && [um [$box yMin]] >= $core_y0 - 0.01 && [um [$box yMax]] <= $core_y1 + 0.01} \
    "row [$row getName] outside the core"
}

# keep-out: blocked for cells and on every layer of the block, and open on the chip's layers
set keepout [dict get $settings KEEPOUT]
set keepout_x1 [expr {$core_x0 + $keepout}]
set keepout_y1 [expr {$core_y0 + $keepout}]
proc covers {box x0 y0 x1 y1} {
  expr {[um [$box xMin]] <= $x0 + 0.01 && [um [$box yMin]] <= $y0 + 0.01 \
    && [um [$box xMax]] >= $x1 - 0.01 && [um [$box yMax]] >= $y1 - 0.01}
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}
}
set since $failures
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox] $core_x0 $core_y0 $keepout_x1 $keepout_y1]} { set placement_blocked 1 }
}
expect {$placement_blocked} "keep-out has no placement blockage"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers $box $core_x0 $core_y0 $keepout_x1 $keepout_y1]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
# The routed DEF no longer carries the routing obstructions, so there the wires themselves are checked.
if {!$routed} {
  set tech [[ord::get_db] getTech]
  set top_number [[$tech findLayer [dict get $settings BLOCK_TOP_LAYER]] getNumber]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} { continue }
    set blocked [expr {[lsearch $blocked_layers [$layer getName]] >= 0}]
    if {[$layer getNumber] <= $top_number} {
      expect {$blocked} "keep-out open on [$layer getName]"
    } else {
      expect {!$blocked} "keep-out blocks [$layer getName], a layer of the chip"
    }
  }
}
set intruders {cells 0 rows 0 supply 0 fills 0 wires 0 pins 0}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $core_x0 $core_y0 $keepout_x1 $keepout_y1]} {
    expect 0 "[$inst getName] lies in the keep-out"
    dict incr intruders cells
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $core_x0 $core_y0 $keepout_x1 $keepout_y1]} {
    expect 0 "row [$row getName] runs through the keep-out"
    dict incr intruders rows
  }
}
# The chip routes to the keep-out on the lower layers across the strip between the keep-out and
# the die edge, where only the ring runs, on Metal5 and TopMetal1.
set route_layers {}
if {$routed} {
  expect {[info exists ::env(KEEPOUT_ROUTE_LAYERS)]} "no route layers given for the strip beside the keep-out"
  if {[info exists ::env(KEEPOUT_ROUTE_LAYERS)]} { set route_layers $::env(KEEPOUT_ROUTE_LAYERS) }
}
proc box_layers {box} {
  if {[$box getTechLayer] ne "NULL"} { return [[$box getTechLayer] getName] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  if {$via eq "NULL"} { return {} }
  lsort -unique [lmap cut [$via getBoxes] { [$cut getTechLayer] getName }]
}
proc on_route_layers {layers} {
  foreach layer $layers {
    if {$layer in $::route_layers} { return 1 }
  }
  return 0
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers [box_layers $box]
      if {[overlaps $box $core_x0 $core_y0 $keepout_x1 $keepout_y1]} {
        expect 0 "[$net getName] runs into the keep-out on [join $layers /]"
        dict incr intruders supply
      } elseif {[on_route_layers $layers] && [overlaps $box 0 0 $keepout_x1 $keepout_y1]} {
        expect 0 "[$net getName] runs beside the keep-out on [join $layers /]"
        dict incr intruders supply
      }
    }
  }
}

foreach fill [$block getFills] {
  set box [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  if {[overlaps $box $core_x0 $core_y0 $keepout_x1 $keepout_y1]} {
    set area "in the keep-out"
  } elseif {$layer in $route_layers && [overlaps $box 0 0 $keepout_x1 $keepout_y1]} {
    set area "beside the keep-out"
  } else {
    continue
  }
  set points [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %g [um $value] }]
  expect 0 "fill on $layer $area at [join $points]"
  dict incr intruders fills
}

# Signal wires and pins are kept from the whole strip, on every layer.
set shape [odb::dbShape]
set wire_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  set wire [$net getWire]
  if {![overlaps [$wire getBBox] 0 0 $keepout_x1 $keepout_y1]} { continue }
  $wire_iterator begin $wire
  while {[$wire_iterator next $shape]} {
    if {[overlaps $shape 0 0 $keepout_x1 $keepout_y1]} {
      expect 0 "net [$net getName] is wired through the keep-out"
      dict incr intruders wires
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set strip [expr {!$supply || [on_route_layers [box_layers $box]]}]
      set x0 [expr {$strip ? 0 : $core_x0}]
      set y0 [expr {$strip ? 0 : $core_y0}]
      if {[overlaps $box $x0 $y0 $keepout_x1 $keepout_y1]} {
        expect 0 "pin [$bterm getName] lies in the keep-out"
        dict incr intruders pins
      }
    }
  }
}
if {$routed} {
  set wire_count "[dict get $intruders wires] signal wires, "
} else {
  set wire_count ""
}
figure "keep-out clearance [dict get $intruders cells] cells, [dict get $intruders rows] rows,\
  [dict get $intruders supply] supply wires, [dict get $intruders fills] fills, ${wire_count}[dict get $intruders pins] pins\
  inside" $since

# SRAM stack: facing pairs from south to north on the east side
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    regexp {u_sram_([0-9]+)} [$inst getName] -> index
    lappend srams [list $index $inst]
  }
}
expect {[llength $srams] == 6} "[llength $srams] SRAMs"
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
set since $failures
set orientations {}
set stack_x0 [um [[[lindex $srams 0] getBBox] xMin]]
set previous_top ""
set index 0
foreach inst $srams {
  set box [$inst getBBox]
  set orient [expr {$index % 2 ? "R0" : "MX"}]
  expect {[$inst getOrient] eq $orient} "[$inst getName] is [$inst getOrient], not $orient"
  lappend orientations [$inst getOrient]
  expect {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} "[$inst getName] is not fixed"
  expect {[near [um [$box xMin]] $stack_x0 0.01]} "[$inst getName] out of the stack column"
  expect {$core_x1 - [um [$box xMax]] >= 20.0 && $core_x1 - [um [$box xMax]] <= 100.0} \
    "[$inst getName] leaves no east strip"
  if {$previous_top ne ""} {
    set space [expr {[um [$box yMin]] - $previous_top}]
    set wanted [dict get $settings [expr {$index % 2 ? "SRAM_CHANNEL" : "SRAM_PAIR_GAP"}]]
    expect {[near $space $wanted 0.5]} "[$inst getName] stands [format %.2f $space] um above its neighbour, not $wanted"
  }
  set previous_top [um [$box yMax]]
  incr index
}
figure "SRAM orientations [join $orientations { }] from south to north" $since

# pins: side, layer and order
proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] \
    [[$box getTechLayer] getName]
}
set hit_y {}
set since $failures
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} { expect 0 "pin $name is not placed"; continue }
  lassign $place x y layer
  if {$x <= 1.0} { set side west } elseif {$x >= $die_x1 - 1.0} { set side east } \
    elseif {$y >= $die_y1 - 1.0} { set side north } else { set side south }
  dict incr sides $side
  if {[regexp {^hit_} $name]} {
    expect {$side eq "west" && $layer eq "Metal3"} "$name on $side $layer"
    expect {$y > $keepout_y1} "$name beside the keep-out"
    if {[regexp {^hit_data\[([0-9]+)\]$} $name -> bit]} { lappend hit_y [list $bit $y] }
  } elseif {[regexp {^(cand_|ro_)} $name]} {
    expect {$side eq "east" && $layer eq "Metal3"} "$name on $side $layer"
  } else {
    expect {$side eq "north" && $layer in {Metal2 Metal4}} "$name on $side $layer"
  }
  if {$name eq "core_clk"} {
    set band_middle [expr {($core_x0 + $stack_x0) / 2.0}]
    expect {[near $x $band_middle [expr {0.05 * ($stack_x0 - $core_x0)}]]} \
      "core_clk at x $x, not over the trigger band's middle ($band_middle)"
  }
}
set hit_y [lsort -integer -index 0 $hit_y]
for {set bit 1} {$bit < [llength $hit_y]} {incr bit} {
  expect {[lindex $hit_y $bit 1] > [lindex $hit_y [expr {$bit - 1}] 1]} "hit_data\[$bit\] out of order"
}
for {set group 0} {$group < [llength $hit_y] / 8} {incr group} {
  set span [expr {[lindex $hit_y [expr {8 * $group + 7}] 1] - [lindex $hit_y [expr {8 * $group}] 1]}]
  expect {$span < 10.0} "wire group $group spread over $span um"
}
figure "pin sides [join [lmap side {west east north south} {format "%d %s" [expr {[dict exists $sides $side] ? [dict get $sides $side] : 0}] $side}] {, }]" $since

# scan chains, followed from scan_in through buffers to scan_out
source [file join [file dirname [info script]] clock_root.tcl]
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        expect {!$inverted} "scan data arrives inverted at [$bterm getName]"
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        expect {!$inverted} "scan data arrives inverted at [$inst getName]"
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        set odd [string match sg13g2_inv* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ $odd}]]
          }
        }
      }
    }
  }
  return $found
}
set chained {}
set core_sizes {}
set chains [expr {[dict get $settings SCAN_CORE_CHAINS] + 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain < $chains - 1 ? "core_clk" : "fabric_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      expect 0 "scan chain $chain forks or stops after $length flops ([llength $loads] loads)"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} { break }
    if {[string match scan_out* $load]} { expect 0 "scan chain $chain ends on $load"; break }
    if {[dict exists $chained [$load getName]]} { expect 0 "scan chain $chain loops"; break }
    dict set chained [$load getName] $chain
    set root [clock_root [$load findITerm CLK]]
    expect {$root eq $clock} "scan chain $chain holds [$load getName] on '$root'"
    set last $load
    incr length
    set net [[$load findITerm Q] getNet]
  }
  if {$last ne ""} {
    expect {![regexp {(^|\.)stage(\[[0-9]+\])?(\$|$)} [$last getName]]} \
      "scan chain $chain ends on synchronizer stage [$last getName]"
  }
  if {$clock eq "core_clk"} { lappend core_sizes $length }
  puts "scan chain $chain: $clock, $length flops"
}
set longest [tcl::mathfunc::max {*}$core_sizes]
set shortest [tcl::mathfunc::min {*}$core_sizes]
expect {$shortest > 0 && $longest <= 1.05 * $shortest} "core chains range from $shortest to $longest flops"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    expect {[string match sg13g2_sdf* $master]} "[$inst getName] is a plain $master"
    expect {[dict exists $chained [$inst getName]]} "[$inst getName] is in no chain"
  }
}

# scan enable: a buffer tree within the fanout limit reaches every SCE pin uninverted
set enabled 0
set widest 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      expect {!$inverted} "scan_en arrives inverted at [$inst getName]"
      incr enabled
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(sdf|slgcp)} [[$inst getMaster] getName]]} { incr scan_cells }
}
expect {$enabled == $scan_cells} "scan_en reaches $enabled of $scan_cells scan enables"
expect {$widest <= 8} "a scan_en net drives $widest pins"

# power grid: supply pins on TopMetal1, nothing on TopMetal2
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        expect {[$layer getName] ne "TopMetal2"} "[$net getName] has a wire on TopMetal2"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set place [pin_place $bterm]
    expect {[lindex $place 2] eq "TopMetal1"} "supply pin [$bterm getName] on [lindex $place 2]"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
