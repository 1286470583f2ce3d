set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# south-west keep-out, closed to cells and to every layer of the block
# TopVia2 and TopMetal2 belong to the chip, and an obstruction there would cover the whole
# block on TopMetal2 in the abstract.
set keepout $::env(KEEPOUT)
set keepout_x1 [expr {$core_x0 + $keepout}]
set keepout_y1 [expr {$core_y0 + $keepout}]
set box [lmap value [list $core_x0 $core_y0 $keepout_x1 $keepout_y1] {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$box
set top_number [[$tech findLayer $::env(BLOCK_TOP_LAYER)] getNumber]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] <= $top_number} {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

# The chip reaches its monitor across the ring margin on the lower layers, so those stay clear from
# the die corner to the keep-out's far corner.
set die [$block getDieArea]
set route_box [list [$die xMin] [$die yMin] {*}[lrange $box 2 3]]
foreach name $::env(KEEPOUT_ROUTE_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$route_box
}

# Rows start east of the keep-out, so no rail runs through it, and far enough east that no cell's
# n-well, which reaches 0.24 um past its side, lies in it.
set well_reach [ord::microns_to_dbu 0.24]
set keepout_x1_dbu [lindex $box 2]
set keepout_y1_dbu [lindex $box 3]
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[$bbox yMin] >= $keepout_y1_dbu || [$bbox xMin] >= $keepout_x1_dbu} { continue }
  set site [$row getSite]
  set site_width [$site getWidth]
  set skipped [expr {($keepout_x1_dbu + $well_reach - [$bbox xMin] + $site_width - 1) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {[$row getSiteCount] - $skipped}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $skipped * $site_width}] \
    [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}

# SRAM stack on the east side: facing pairs, pin edges toward the channel
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    regexp {u_sram_([0-9]+)} [$inst getName] -> layer
    lappend srams [list $layer $inst]
  }
}
if {[llength $srams] != 6} { error "expected six SRAMs, found [llength $srams]" }
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]

set master [[lindex $srams 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(SRAM_CHANNEL)
set gap $::env(SRAM_PAIR_GAP)
set pair_height [expr {2 * $height + $channel}]
set stack_height [expr {3 * $pair_height + 2 * $gap}]
if {$stack_height > $core_y1 - $core_y0} {
  error "SRAM stack ($stack_height um) is taller than the core"
}
set x [expr {$core_x1 - $::env(EAST_STRIP) - $width}]
set x [expr {$core_x0 + floor(($x - $core_x0) / 0.48) * 0.48}]
set y0 [expr {$core_y0 + ($core_y1 - $core_y0 - $stack_height) / 2.0}]
set y0 [expr {$core_y0 + round(($y0 - $core_y0) / 3.78) * 3.78}]

for {set pair 0} {$pair < 3} {incr pair} {
  set y [expr {$y0 + $pair * ($pair_height + $gap)}]
  set lower [lindex $srams [expr {2 * $pair}]]
  set upper [lindex $srams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX -exact
  place_macro -macro_name [$upper getName] -location [list $x [expr {$y + $height + $channel}]] \
    -orientation R0 -exact
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
  set bbox [$inst getBBox]
  puts [format "%s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox yMin]]]
}
