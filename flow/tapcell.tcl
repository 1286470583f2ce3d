# Rows stop 2 um short of the SRAMs' sides and 3 um short of their long edges. The SRAM's
# n-well reaches 0.23 um past its long edge and a cell's n-well 0.39 um past the row, so a row
# closer than 2.42 um leaves a p-well under the 1.8 um of rule NW.b1 between them.
cut_rows -halo_width_x 2.0 -halo_width_y 3.0
