# rows stop 2 um short of every SRAM edge; a cell row right at the edge leaves a p-well
# sliver under 1.8 um between the cells' and the SRAM's n-wells (rule NW.b1)
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
