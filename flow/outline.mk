# frozen at RTL freeze (KEYS = 29) from the scan netlist by flow/floorplan.tcl; later netlists do not move it
export SCAN_CELL_AREA = 571719.3
export CORE_AREA = 20.16 22.68 1937.28 1504.44
export DIE_AREA = 0 0 1957.44 1527.12
# flops 5127, netlist cells 497299.8 um2, scan increase 74419.4 um2
# core 1917.12 x 1481.76 um (2840712 um2), starting utilization 0.5300
