# spare cell plan, derived in the specification (Spare cells)

# region boxes in um, lower left and upper right
set spare_regions {
  registers {{20.16 1340 640 1504.44}}
  west      {{20.16 272.68 330 1340} {270.16 22.68 330 272.68}}
  middle    {{330 22.68 640 1340}}
  trigger   {{640 22.68 1108 1504.44}}
  readout   {{1108 22.68 1937.28 1504.44}}
}

# cluster centres in um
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

set spare_centres [dict create \
  registers [spare_grid 20.16 1340 640 1504.44 3 1] \
  west [spare_grid 20.16 272.68 330 1340 2 7] \
  middle [spare_grid 330 22.68 640 1340 2 9] \
  trigger [spare_grid 640 22.68 1108 1504.44 3 7] \
  readout [concat \
    [spare_grid 1112 259 1897 319 3 1] \
    [spare_grid 1112 732 1897 792 3 1] \
    [spare_grid 1112 1204 1897 1264 3 1] \
    [spare_grid 1897 22.68 1937.28 1504.44 1 5]]]

# cells of a cluster, by row, each with its clock for flip-flops
set spare_rows {
  {{flop sg13g2_sdfrbpq_2 core_clk} {inv sg13g2_inv_2} {inv sg13g2_inv_2}}
  {{nand2 sg13g2_nand2_2} {nand2 sg13g2_nand2_2} {nor2 sg13g2_nor2_2} {nor2 sg13g2_nor2_2}
   {mux2 sg13g2_mux2_2} {aoi21 sg13g2_a21oi_2} {ao21 sg13g2_a21o_2}}
}

# the register file side also serves the fabric clock domain
set spare_extra {registers {{flop sg13g2_sdfrbpq_2 fabric_clk}}}

# tie cells of a cluster: each low tie drives at most this many inputs
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8

# every register of the standard-cell area lies within this Manhattan distance of a cluster centre
set spare_reach 200
