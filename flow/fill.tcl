# metal fill on the block's own layers
# The fill rules know nothing of the keep-out, so its fills are taken out again. The chip reaches
# its monitor across the margin on the route layers, so no fill lies there either, nor on a layer
# above the block's own.
proc fill_metal {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set keepout [ord::microns_to_dbu $::env(KEEPOUT)]
  set keepout_box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $keepout}] [expr {[$core yMin] + $keepout}]]
  set route_box [list [$die xMin] [$die yMin] {*}[lrange $keepout_box 2 3]]
  set top_number [[$tech findLayer $::env(BLOCK_TOP_LAYER)] getNumber]

  density_fill -rules $::env(METAL_FILL_RULES)

  set kept [dict create]
  set removed 0
  foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    set rect [$fill getRect]
    if {[$layer getNumber] > $top_number || [overlaps $rect $keepout_box]
        || ([$layer getName] in $::env(KEEPOUT_ROUTE_LAYERS) && [overlaps $rect $route_box])} {
      odb::dbFill_destroy $fill
      incr removed
      continue
    }
    dict incr kept [$layer getName]
  }
  if {![dict size $kept]} {
    error "metal fill placed nothing"
  }
  puts "metal fill: [join [lmap {layer count} $kept {list $layer $count}] {, }] shapes,\
    $removed above $::env(BLOCK_TOP_LAYER), in the keep-out or on the route to it removed"
}

proc overlaps {rect box} {
  lassign $box x0 y0 x1 y1
  expr {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0}
}

proc remove_metal_fill {} {
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
  }
}

# an extraction that sees the fill that the layout will carry, taken out again before cells move
# or nets are routed
proc with_metal_fill {script} {
  fill_metal
  uplevel 1 $script
  remove_metal_fill
}
