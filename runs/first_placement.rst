First placement
===============

The first run of the layout flow took the design at ``KEYS`` = 32 through the floorplan,
the scan swap, global placement, the scan stitch and detailed placement, to try the
floorplan scripts on the full design. Timing was read at placement with estimated wires and
ideal clocks.

==========================  ============  ============
figure                      slow          fast
==========================  ============  ============
setup worst slack           +0.235 ns     +2.644 ns
setup TNS                   0             0
hold worst slack            -0.458 ns     -0.186 ns
hold TNS                    -31.4 ns      -12.2 ns
==========================  ============  ============

The netlist held 49,947 cells, 6,210 registers and 48 clock gates (690,748 um2 besides the
SRAMs). After placement there were 57,518 cells (835,161 um2), 54.7% of the core with the
SRAMs. The worst setup path ran from a readout capture register to the skid buffer through
a 1.66 ns ``nand3`` on a heavily loaded net. The hold misses were mostly SRAM inputs, which
the clock tree's early SRAM tap is meant to close.

Two faults of the first scripts were found and fixed before the run was kept: the power grid
script called the grid generator a second time (PDN-0179), and the macro placer kept cells
40 um off the SRAMs until the halo was set to 4 um.

This run decided the key count question: the cell count was far above the planned size,
which led to the trial synthesis at several key counts and to the smaller form of the vote.
