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
# Spare flip-flops hold their scan inputs on tie cells and stay out of the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} { continue }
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
  if {[string match spare_* [$inst getName]]} { continue }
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

# spare cells against the plan
if {[info exists ::env(SPARE_PLAN)]} {
  source $::env(SPARE_PLAN)
} else {
  source [file join [file dirname [info script]] spare_plan.tcl]
}
spare_layout $block
set spare_kinds {flop inv nand2 nor2 mux2 aoi21 ao21}
set planned {}
set planned_counts {}
dict for {region centres} $spare_centres {
  set cells [concat {*}$spare_rows]
  set clock [dict get $spare_clocks $region]
  for {set cluster 0} {$cluster < [llength $centres]} {incr cluster} {
    set index {}
    foreach cell $cells {
      lassign $cell kind master
      dict incr index $kind
      set name spare_${region}_${cluster}_${kind}_[expr {[dict get $index $kind] - 1}]
      dict set planned $name [list $region $cluster $kind $master $clock]
      dict incr planned_counts "$region $kind"
    }
  }
}

set spares {}
set ties {}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} { continue }
  if {![regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> region cluster kind]} {
    expect 0 {$name does not follow the spare naming}
    continue
  }
  if {$kind in {tielo tiehi}} {
    dict lappend ties "$region $cluster $kind" $inst
  } elseif {![dict exists $planned $name]} {
    expect 0 {$name is not in the spare plan}
    continue
  } else {
    dict set spares $name $inst
  }
  dict lappend clusters "$region $cluster" $inst
}

# count and masters
# The kit update bans drive-1 inverters and buffers, delay cells and four-input and-or-invert
# gates, so no spare may be one of them.
set found_counts {}
dict for {name plan} $planned {
  lassign $plan region cluster kind master
  if {![dict exists $spares $name]} {
    expect 0 {$name is missing}
    continue
  }
  dict incr found_counts "$region $kind"
  set actual [[[dict get $spares $name] getMaster] getName]
  expect {$actual eq $master} {$name is $actual, not $master}
}
foreach inst [concat {*}[dict values $clusters]] {
  set master [[$inst getMaster] getName]
  expect {![regexp {^sg13g2_(inv_1|buf_1)$|^sg13g2_(dlygate|a22oi_)} $master]} \
    {[$inst getName] is $master, which the kit update bans}
}
dict for {region centres} $spare_centres {
  set since $failures
  set built 0
  for {set cluster 0} {$cluster < [llength $centres]} {incr cluster} {
    if {[dict exists $clusters "$region $cluster"]} { incr built }
  }
  set counts {}
  foreach kind $spare_kinds {
    set wanted [expr {[dict exists $planned_counts "$region $kind"] ? [dict get $planned_counts "$region $kind"] : 0}]
    set have [expr {[dict exists $found_counts "$region $kind"] ? [dict get $found_counts "$region $kind"] : 0}]
    expect {$have == $wanted} {$region holds $have spare $kind cells, not $wanted}
    lappend counts "$kind $have of $wanted"
  }
  set low 0
  set high 0
  for {set cluster 0} {$cluster < [llength $centres]} {incr cluster} {
    foreach {kind variable} {tielo low tiehi high} {
      set key "$region $cluster $kind"
      incr $variable [expr {[dict exists $ties $key] ? [llength [dict get $ties $key]] : 0}]
    }
    set key "$region $cluster tiehi"
    expect {[dict exists $ties $key] && [llength [dict get $ties $key]] == 1} \
      {spare cluster $region $cluster has [expr {[dict exists $ties $key] ? [llength [dict get $ties $key]] : 0}] high ties, not 1}
    expect {[dict exists $ties "$region $cluster tielo"]} {spare cluster $region $cluster has no low tie}
  }
  figure "spares in $region: $built of [llength $centres] clusters, [join $counts {, }], ties $low low and $high high" $since
}

# placement: inside the region and near the planned centre
set spare_offset 40
set since $failures
set worst_offset 0.0
set worst_cell none
set cluster_centres {}
dict for {key cells} $clusters {
  lassign $key region cluster
  set centres [dict get $spare_centres $region]
  if {$cluster >= [llength $centres]} {
    expect 0 {spare cluster $region $cluster is not in the plan}
    continue
  }
  lassign [lindex $centres $cluster] centre_x centre_y
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $cells {
    set name [$inst getName]
    if {![$inst isPlaced]} { expect 0 {$name is not placed}; continue }
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
    set inside 0
    foreach area [dict get $spare_regions $region] {
      lassign $area ax0 ay0 ax1 ay1
      if {$left >= $ax0 - 0.01 && $bottom >= $ay0 - 0.01 && $right <= $ax1 + 0.01 && $top <= $ay1 + 0.01} { set inside 1 }
    }
    expect {$inside} {$name lies outside the spare region $region at [format {%.2f %.2f} $left $bottom]}
    set offset [expr {abs(($left + $right) / 2 - $centre_x) + abs(($bottom + $top) / 2 - $centre_y)}]
    expect {$offset <= $spare_offset} {$name lies [format %.1f $offset] um from its planned centre}
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_cell $name
    }
    set x0 [expr {min($x0, $left)}]
    set y0 [expr {min($y0, $bottom)}]
    set x1 [expr {max($x1, $right)}]
    set y1 [expr {max($y1, $top)}]
  }
  if {$x1 >= $x0} { dict set cluster_centres $key [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] }
}
figure "spare placement [llength [concat {*}[dict values $clusters]]] cells in their regions,\
  worst [format %.1f $worst_offset] um from the planned centre ($worst_cell, $spare_offset um)" $since

# connections
# Every input but a flip-flop's clock and reset is held by a low tie of the cell's own cluster,
# and no output may drive anything until a patch connects it. The reset pin is a load of its
# domain's reset tree.
proc reset_mux {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} { return [$driver getName] }
    if {![string match sg13g2_buf_* $master]} { return "" }
    set iterm [$driver findITerm A]
  }
  return ""
}
set reset_muxes [dict create]
dict for {clock sync} $spare_resets {
  set net [$block findNet $sync.released]
  if {$net eq "NULL"} { expect 0 {no net $sync.released}; continue }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      dict set reset_muxes $clock [[$iterm getInst] getName]
    }
  }
}
proc open_output {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}
set since $failures
set tied 0
set clocked 0
set reset 0
dict for {name inst} $spares {
  lassign [dict get $planned $name] region cluster kind master clock
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {![open_output $iterm]} { expect 0 {$name $pin drives net [[$iterm getNet] getName]} }
      continue
    }
    if {![$iterm isInputSignal]} { continue }
    if {$kind eq "flop" && $pin eq "CLK"} {
      set root [clock_root $iterm]
      expect {$root eq $clock} {$name CLK is on '$root', not $clock}
      incr clocked
      continue
    }
    if {$kind eq "flop" && $pin eq "RESET_B"} {
      set mux [reset_mux $iterm]
      expect {[dict exists $reset_muxes $clock] && $mux eq [dict get $reset_muxes $clock]} \
        {$name RESET_B comes from '$mux', not the reset tree of $clock}
      incr reset
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} { expect 0 {$name $pin is unconnected}; continue }
    set drivers [lmap candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} { continue }
      [$candidate getInst] getName
    }]
    expect {[regexp "^spare_${region}_${cluster}_low_\[0-9\]+\$" [$net getName]] && [llength $drivers] == 1 \
      && [regexp "^spare_${region}_${cluster}_tielo_\[0-9\]+\$" [lindex $drivers 0]] \
      && [llength [$net getBTerms]] == 0} \
      {$name $pin is on [$net getName] ([join $drivers { }]), not a low tie of its cluster}
    incr tied
  }
}
dict for {key cells} $ties {
  lassign $key region cluster kind
  foreach inst $cells {
    set name [$inst getName]
    set master [expr {$kind eq "tielo" ? $spare_tie_low : $spare_tie_high}]
    expect {[[$inst getMaster] getName] eq $master} {$name is [[$inst getMaster] getName], not $master}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      if {$kind eq "tiehi"} {
        if {![open_output $iterm]} { expect 0 {$name drives net [[$iterm getNet] getName]} }
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} { expect 0 {$name drives nothing}; continue }
      set loads [lmap load [$net getITerms] {
        if {[$load isOutputSignal]} { continue }
        [$load getInst] getName
      }]
      expect {[llength $loads] <= $spare_tie_fanout} {$name drives [llength $loads] inputs, over $spare_tie_fanout}
      foreach load $loads {
        expect {[string match spare_${region}_${cluster}_* $load]} {$name also drives $load}
      }
      expect {[llength [$net getBTerms]] == 0} {$name drives a port}
    }
  }
}
figure "spare connections $tied inputs on low ties of their cluster, $clocked clocks, $reset resets\
  on their domain's tree, outputs open" $since

# reach: the nearest cluster from every register of the standard-cell area
set since $failures
set worst_reach 0.0
set worst_register none
set within {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set nearest Inf
  set count 0
  foreach centre [dict values $cluster_centres] {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= $spare_reach} { incr count }
  }
  lappend within $count
  if {$nearest > $worst_reach} {
    set worst_reach $nearest
    set worst_register $name
  }
}
expect {[llength $within] > 0} {no registers found for the spare reach}
expect {$worst_reach <= $spare_reach} {$worst_register lies [format %.1f $worst_reach] um from the nearest spare cluster}
figure "spare reach [llength $within] registers, worst $worst_register at [format %.1f $worst_reach] um\
  from a cluster centre ($spare_reach um)" $since

# reach of a spare flip-flop on the register's own clock
set spare_flops {}
dict for {name inst} $spares {
  if {[lindex [dict get $planned $name] 2] ne "flop"} { continue }
  set box [$inst getBBox]
  dict lappend spare_flops [clock_root [$inst findITerm CLK]] \
    [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
}
foreach clock [lsort -unique [dict values $spare_clocks]] {
  set since $failures
  set worst 0.0
  set worst_name none
  set registers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    if {[string match spare_* $name] || $clock_pin eq "NULL" \
        || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [clock_root $clock_pin] ne $clock} { continue }
    incr registers
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set nearest Inf
    foreach point [expr {[dict exists $spare_flops $clock] ? [dict get $spare_flops $clock] : {}}] {
      set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  expect {$registers > 0} {no registers on $clock}
  expect {$worst <= $spare_reach} {$worst_name lies [format %.1f $worst] um from a spare flip-flop of $clock}
  figure "spare flip-flop reach on $clock: $registers registers, worst $worst_name at [format %.1f $worst] um\
    ($spare_reach um)" $since
}

# capacity
dict for {region centres} $spare_centres {
  set counts [lmap kind $spare_kinds {
    format "%d %s" [expr {[dict exists $found_counts "$region $kind"] ? [dict get $found_counts "$region $kind"] : 0}] $kind
  }]
  set built [llength [lsearch -all -index 0 [dict keys $cluster_centres] $region]]
  puts "spare capacity in $region: $built clusters, [join $counts {, }] (reported, no limit)"
}
if {[llength $within]} {
  set within [lsort -integer $within]
  set middle [expr {[llength $within] / 2}]
  if {[llength $within] % 2} {
    set median [lindex $within $middle]
  } else {
    set median [expr {([lindex $within [expr {$middle - 1}]] + [lindex $within $middle]) / 2.0}]
  }
  puts "spare clusters within $spare_reach um of a register: fewest [lindex $within 0], median $median (reported, no limit)"
}

# revision field: both tie polarities beside every bit, one of them driving the read logic
set since $failures
set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  set cells {}
  foreach polarity {high low} {
    set inst [$block findInst "u_registers.u_revision.g_bit\[$bit\].u_$polarity"]
    if {$inst eq "NULL"} { set inst [$block findInst "u_registers.u_revision.g_bit\\\[$bit\\\].u_$polarity"] }
    expect {$inst ne "NULL"} "revision bit $bit has no $polarity tie cell"
    if {$inst ne "NULL"} { lappend cells $inst }
  }
  if {[llength $cells] != 2} { continue }
  set driving 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { incr driving }
    }
  }
  expect {$driving == 1} "revision bit $bit drives the read logic from $driving tie cells"
  lassign [lmap inst $cells { $inst getBBox }] first second
  set gap [expr {max([$first xMin], [$second xMin]) - min([$first xMax], [$second xMax])}]
  expect {$gap <= 0 && [$first yMin] == [$second yMin]} "revision bit $bit has its tie cells apart"
  incr revision
}
figure "revision field $revision of 8 bits with both tie cells abutting, one driving" $since

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
