# spare cell plan, derived in the specification (Spare cells)

# bands of the trigger band and the stack, boxes in um
set ::spare_bands {
  west    {{20.16 272.68 330 1504.44} {270.16 22.68 330 272.68}}
  middle  {{330 22.68 640 1504.44}}
  trigger {{640 22.68 1108 1504.44}}
  readout {{1108 22.68 1937.28 1504.44}}
}

# regions over the registers of a unit: instance prefix, clock of the spare flip-flops, grid, and
# the share of registers at each side left out of the region's box
# The slave's clusters hold the only spare flip-flops of fabric_clk, so its box takes every register
# and its grid keeps each corner of a cell within 200 um of the cell's centre.
set ::spare_units {
  registers {u_registers. core_clk 2 2 0.05}
  slave     {u_slave. fabric_clk 2 3 0.0}
}

# reset synchronizer of each clock's domain
set ::spare_resets {core_clk u_core_reset fabric_clk u_fabric_reset}

# cells of a cluster, by row
set ::spare_rows {
  {{flop sg13g2_sdfrbpq_2} {inv sg13g2_inv_2} {inv sg13g2_inv_2}}
  {{nand2 sg13g2_nand2_2} {nand2 sg13g2_nand2_2} {nor2 sg13g2_nor2_2} {nor2 sg13g2_nor2_2}
   {mux2 sg13g2_mux2_2} {aoi21 sg13g2_a21oi_2} {ao21 sg13g2_a21o_2}}
}

# tie cells of a cluster: each low tie drives at most this many inputs
set ::spare_tie_low sg13g2_tielo
set ::spare_tie_high sg13g2_tiehi
set ::spare_tie_fanout 8

# every register of the standard-cell area lies within this Manhattan distance of a cluster centre
set ::spare_reach 200

proc spare_grid {x0 y0 x1 y1 columns rows} {
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $centres
}

# box of a unit's registers in um, between the given shares of their centres from each side
proc spare_unit_box {block prefix trim} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] < 20} { error "spare plan: only [llength $xs] registers under $prefix" }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int([llength $xs] * $trim)}]
  set high [expr {[llength $xs] - 1 - $low}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# regions, cluster centres and the clock of each region's spare flip-flops on a placed block
proc spare_layout {block} {
  set ::spare_regions $::spare_bands
  set ::spare_clocks [dict create west core_clk middle core_clk trigger core_clk readout core_clk]
  set ::spare_centres [dict create \
    west [spare_grid 20.16 272.68 330 1504.44 2 7] \
    middle [spare_grid 330 22.68 640 1504.44 2 9] \
    trigger [spare_grid 640 22.68 1108 1504.44 3 7] \
    readout [concat \
      [spare_grid 1112 259 1897 319 3 1] \
      [spare_grid 1112 732 1897 792 3 1] \
      [spare_grid 1112 1204 1897 1264 3 1] \
      [lmap y {163 414 636 887 1108 1360} { list 1917 $y }]]]
  dict for {region unit} $::spare_units {
    lassign $unit prefix clock columns rows trim
    set box [spare_unit_box $block $prefix $trim]
    dict set ::spare_regions $region [list $box]
    dict set ::spare_clocks $region $clock
    dict set ::spare_centres $region [spare_grid {*}$box $columns $rows]
  }
}
